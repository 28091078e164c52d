source $::env(SCRIPTS_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/7_cts.odb
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/constraints.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE_CELLS)
source $::env(SCRIPTS_DIR)/report.tcl

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CTS_TRUNK_LAYERS)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# Without -allow_congestion the router stops with an error where tracks run out. Edges over
# the adjusted capacity, which it accepts, are kept as markers and fail the stage below.
set reports $::env(REPORTS_DIR)
file delete $reports/8_congestion_first.rpt $reports/8_congestion.rpt
global_route -congestion_report_file $reports/8_congestion_first.rpt -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -verbose
estimate_parasitics -global_routing
stage_report 8_global_route_before_repair

# REPAIR
with_test_ports_free repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# The repaired design is routed again from scratch, which costs seconds and leaves no overflow
# that an incremental update would carry. The markers of the first route are removed, since
# the router would otherwise report them again as its own.
set block [ord::get_db_block]
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
global_route -congestion_report_file $reports/8_congestion.rpt -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) -verbose
set overflow_edges 0
set overflow_tracks 0
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL" && [$category getMarkerCount] > 0} {
  set overflow_edges [$category getMarkerCount]
  set file [open $reports/8_congestion.rpt]
  foreach {-> tracks} [regexp -all -inline {congestion:(\d+)} [read $file]] {
    incr overflow_tracks $tracks
  }
  close $file
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check has nothing to find and no
# repair is run. It stays as a guard against a LEF that brings some.
set antenna_violations [check_antennas -report_file $reports/8_antenna.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations on the global routes"
}

# REPORT
estimate_parasitics -global_routing
stage_report 8_global_route [concat [clock_figures] \
  [list overflow_edges $overflow_edges overflow_tracks $overflow_tracks antenna_violations $antenna_violations]]
if {$overflow_edges > 0} {
  error "$overflow_edges gcell edges over capacity by $overflow_tracks tracks, see $reports/8_congestion.rpt"
}

write_db $::env(RESULTS_DIR)/8_global_route.odb
