set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_THREADS)

# LIBRARIES
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef -library $lef
}
set_dont_use $::env(DONT_USE_CELLS)
set_reset_inputs {rst_n cfg_rst_n}

# DESIGN
read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)

# Registers are kept by name and store the source's value, so the equivalence check and the
# sign-off's RTL comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each scan output gets a tie cell of its own, which the scan stitching removes.
set_tie_cells -per_port
link_design $::env(DESIGN_NAME)

# The clock gates are instantiated behind fb_clock_gate. gatesyn keeps each one that drives a
# register, and drops one whose gated clock nothing reads, such as the band sweep's gates where
# the stream sweep serves the lanes. They are not set dont_touch, which would keep those too.

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# SYNTHESIS
# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $results/1_synth_stages
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_checks -path_count 10 > $reports/synth_timing.rpt
write_netlist $results/1_synth.v

# CELL COUNTS
set counts [dict create cells 0 area 0.0 macros 0 macro_area 0.0 registers 0 clock_gates 0 LVT 0 RVT 0 SLVT 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict incr counts macros
    dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    continue
  }
  dict incr counts cells
  dict set counts area [expr {[dict get $counts area] + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavour]
  }
  if {[string match DFF* $master] || [string match SDF* $master]} {
    dict incr counts registers
  }
  if {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
}
set slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts cells])}]
set summary [open $reports/synth_summary.rpt w]
dict for {key value} $counts {
  puts $summary [format "%-12s %s" $key $value]
}
puts $summary [format "%-12s %.1f" slvt_pct $slvt_share]
close $summary

# The specification caps SLVT at 35% of the standard cells.
if {$slvt_share > 35.0} {
  error [format "SLVT is %.1f%% of the cells, above 35%%" $slvt_share]
}
