include = "signoff/flameback_hdr.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# MACROS
# The Liberty copies keep the kit's timing and drop its power groups, so that only the stated macro power is counted.
[[macro]]
name = "fakeram7_256x256"
lib = { slow = "$flow/lib/fakeram7_256x256.lib", typical = "$flow/lib/fakeram7_256x256.lib", fast = "$flow/lib/fakeram7_256x256.lib" }

[[macro]]
name = "fakeram_256x128"
lib = { slow = "$flow/lib/fakeram_256x128.lib", typical = "$flow/lib/fakeram_256x128.lib", fast = "$flow/lib/fakeram_256x128.lib" }

[[macro]]
name = "fakeram_256x64"
lib = { slow = "$flow/lib/fakeram_256x64.lib", typical = "$flow/lib/fakeram_256x64.lib", fast = "$flow/lib/fakeram_256x64.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/flameback_hdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flameback_hdr_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
to = ["pyr_tready", "mos_tready", "flow_in_tready", "flow_out_tvalid", "bayer_tvalid", "cfg_ack"]
modes = ["func"]
reason = "the raw reset forces each handshake output low as it asserts, and on release the output stays low until the synchronized reset lets its register drive it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each domain's reset asserts asynchronously and is released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_*"]
to = ["u_cfg_cdc.*stage1"]
reason = "request and acknowledge of the configuration and status handshakes, each through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_*"]
reason = "the configuration and status hold registers are stable while the acknowledge is high and are copied only on the synchronized acknowledge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement after global placement"
