include = "signoff/flameback_hdr.limits.toml"
name = "flameback_hdr-lanes$lanes"

# The design file names a copy of the top whose LANES default is the count, and adds +lanes to
# every run. make lanes_signoff writes it for each count before the run, and only the function
# checks have inputs here.
design = "build/lanes_signoff/$lanes/design.json"

[vars]
lanes = "6"

# MACROS
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"
