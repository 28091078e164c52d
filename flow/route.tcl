source $::env(SCRIPTS_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/8_global_route.odb
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(SCRIPTS_DIR)/report.tcl
set reports $::env(REPORTS_DIR)

# DETAILED ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
detailed_route -output_drc $reports/9_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
set route_violations [detailed_route_num_drvs]

# FILL
# Fillers go in after routing. They carry only the rails, so they cannot meet a signal wire.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/9_route.odb
write_def $::env(RESULTS_DIR)/final.def

# FINAL TIMING
# ASAP7 has one set of extraction rules. The result is read into each corner on its own.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/9_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/9_route.spef
}
stage_report 9_route [concat [clock_figures] [list router_violations $route_violations]]
