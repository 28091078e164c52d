read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# CORNERS
# Setup is repaired at the slow corner and hold at both. The fakeram copies have one view,
# which stands in at both corners under the constraints' derate.
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}

# The fast RVT views of XOR2 and XNOR2 carry a non-unate arc that the slow views lack. The
# timer passes it by and keeps both unate arcs, so its warning is silenced.
suppress_message STA 1122

set_thread_count $::env(NUM_THREADS)
