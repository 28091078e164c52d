# One corner a session. With both loaded, the fast model would take the slow clock-to-output
# and hide hold misses at the top level.
set corner $::env(VIEW_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set libraries [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(LIB_FILES)}]
foreach lib [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
set_thread_count $::env(NUM_THREADS)
read_db $::env(RESULTS_DIR)/$::env(FINAL_STAGE).odb

# The constraints are read without set_driving_cell, which the model would otherwise count
# into every arc from an input.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(FINAL_STAGE).spef

# VIEWS
set views $::env(VIEWS_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  # The abstract as drawn, whose signal layers are closed over the die afterwards.
  write_abstract_lef $::env(RESULTS_DIR)/11_abstract.lef
  write_verilog -remove_cells $::env(FILL_CELLS) $views/$::env(DESIGN_NAME).v
  file copy -force $::env(RESULTS_DIR)/$::env(FINAL_STAGE).spef $views/$::env(DESIGN_NAME).spef
}
