# STAGE REPORT
# Writes REPORTS_DIR/STAGE.rpt, one figure a line, with the figures that the caller adds, and
# the worst paths of both corners to REPORTS_DIR/STAGE_timing.rpt.
proc stage_report {stage {figures {}}} {
  set reports $::env(REPORTS_DIR)
  set lines {}
  lappend lines [list setup_wns_ps [worst_slack -max -scene slow]]
  lappend lines [list setup_tns_ps [total_negative_slack -max -scene slow]]
  lappend lines [list setup_wns_fast_ps [worst_slack -max -scene fast]]
  lappend lines [list hold_wns_ps [worst_slack -min -scene fast]]
  lappend lines [list hold_tns_ps [total_negative_slack -min -scene fast]]
  lappend lines [list hold_wns_slow_ps [worst_slack -min -scene slow]]

  # Limits, counted from the list of violators.
  with_test_ports_free {
    foreach check {max_slew max_capacitance max_fanout} {
      with_output_to_variable text {report_check_types -$check -violators}
      lappend lines [list ${check}_violations [regexp -all -line {VIOLATED\s*$} $text]]
    }
  }

  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  lappend lines [list cells $cells]
  lappend lines [list cell_area_um2 [format %.1f $area]]
  foreach {key value} $figures {
    lappend lines [list $key $value]
  }

  set summary [open $reports/$stage.rpt w]
  foreach line $lines {
    lassign $line key value
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
      set value [format %.1f $value]
    }
    puts $summary [format "%-24s %s" $key $value]
    puts [format "%s %-24s %s" $stage $key $value]
  }
  close $summary

  set paths $reports/${stage}_timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $paths
  report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 1 >> $paths
  report_checks -path_delay min -scenes slow -group_path_count 2 -sort_by_slack -digits 1 >> $paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
}

# CLOCK FIGURES
# Insertion delay at the slow corner to every sink of each clock, macros included: the latest
# late arrival, the earliest early one, and the spread of the midpoints, which is the skew.
proc clock_figures {} {
  set figures {}
  foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    set head "($clock ^) r "
    set earliest ""
    set latest ""
    set macro_latest ""
    set mid_low ""
    set mid_high ""
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        continue
      }
      set mid [expr {($early + $late) / 2.0}]
      if {$earliest eq "" || $early < $earliest} { set earliest $early }
      if {$latest eq "" || $late > $latest} { set latest $late }
      set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        if {$macro_latest eq "" || $late > $macro_latest} { set macro_latest $late }
        continue
      }
      if {$mid_low eq "" || $mid < $mid_low} { set mid_low $mid }
      if {$mid_high eq "" || $mid > $mid_high} { set mid_high $mid }
    }
    lappend figures ${clock}_insertion_max_ps $latest ${clock}_insertion_min_ps $earliest
    if {$macro_latest ne ""} {
      lappend figures ${clock}_sram_insertion_max_ps $macro_latest
    }
    lappend figures ${clock}_skew_ps [expr {$mid_high - $mid_low}]
  }
  return $figures
}
