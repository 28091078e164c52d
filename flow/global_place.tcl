source $::env(SCRIPTS_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/4_scan_swap.odb
source $::env(SCRIPTS_DIR)/constraints.tcl
set_dont_use $::env(PLACE_DONT_USE_CELLS)

# GLOBAL PLACEMENT
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)

# REPORT
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $::env(REPORTS_DIR)/5_1_global_place.rpt
report_tns -digits 1 >> $::env(REPORTS_DIR)/5_1_global_place.rpt

write_db $::env(RESULTS_DIR)/5_1_global_place.odb
