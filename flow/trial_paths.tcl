source $::env(SCRIPTS_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/6_detail_place.odb
source $::env(SCRIPTS_DIR)/constraints.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

# WORST PATHS
# One path for each endpoint, so that a wide multiplier output does not fill the list alone.
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -sort_by_slack -fields {fanout} -digits 1 > $reports/6_trial_paths.rpt

# FAILING ENDPOINTS BY UNIT
# Lane and bit indices are folded, so all lanes of a unit count together.
set units [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
  set slack [get_property $path_end slack]
  set name [get_full_name [get_property $path_end endpoint]]
  set unit [regsub -all {\[[0-9]+\]} [join [lrange [split $name .] 0 end-1] .] {[*]}]
  if {$unit eq ""} {
    set unit (ports)
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 $slack]
  }
  lassign [dict get $units $unit] count worst
  dict set units $unit [list [expr {$count + 1}] [expr {min($worst, $slack)}]]
}
set summary [open $reports/6_trial_units.rpt w]
foreach {unit figures} [lsort -stride 2 -real -index {1 1} $units] {
  lassign $figures count worst
  puts $summary [format "%-48s %6d endpoints, worst %7.1f ps" $unit $count $worst]
}
close $summary
