source $::env(SCRIPTS_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/5_2_scan_stitch.odb
source $::env(SCRIPTS_DIR)/constraints.tcl
set_dont_use $::env(PLACE_DONT_USE_CELLS)

# REPAIR AND LEGALIZE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# The scan enable reaches every scan flop from one port and gets its buffer tree here.
estimate_parasitics -placement
with_test_ports_free repair_design
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# TIMING
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/6_timing.rpt
report_tns -digits 1 >> $reports/6_timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $reports/6_timing.rpt
report_checks -path_delay min -digits 1 >> $reports/6_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_timing.rpt

source $::env(SCRIPTS_DIR)/checks.tcl

# CELL COUNTS
set block [ord::get_db_block]
set counts [dict create cells 0 area 0.0 flavour_L 0 flavour_R 0 flavour_SL 0 scan_flops 0 lockup_latches 0 taps 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts flavour_$flavour
  }
  if {[string match SDFH* [$master getName]]} {
    dict incr counts scan_flops
  }
  if {[string match scan_lockup_* [$inst getName]]} {
    dict incr counts lockup_latches
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set summary [open $reports/6_detail_place.rpt w]
dict for {key value} $counts {
  puts $summary [format "%-16s %s" $key $value]
}
puts $summary [format "%-16s %.1f" slvt_pct [expr {100.0 * [dict get $counts flavour_SL] / [dict get $counts cells]}]]
puts $summary [format "%-16s %.2f" utilization_pct [expr {100.0 * $used / $core_area}]]
puts $summary [format "%-16s %.1f" wns_ps [worst_slack -max]]
puts $summary [format "%-16s %.1f" tns_ps [total_negative_slack -max]]
close $summary

write_db $::env(RESULTS_DIR)/6_detail_place.odb
write_def $::env(RESULTS_DIR)/6_detail_place.def
write_verilog $::env(RESULTS_DIR)/6_detail_place.v
