source $::env(SCRIPTS_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/9_route.odb
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE_CELLS)
source $::env(SCRIPTS_DIR)/report.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc limit_violations {} {
  set count 0
  with_test_ports_free {
    foreach check {max_slew max_capacitance max_fanout} {
      with_output_to_variable text {report_check_types -$check -violators}
      incr count [regexp -all -line {VIOLATED\s*$} $text]
    }
  }
  return $count
}

# What each net connects, and where, so that the nets an edit touches can be found.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getOrigin] [$inst getOrient] [[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# MISSES
extract $results/10_eco_before.spef
set setup_slack [worst_slack -max -scene slow]
set hold_slack [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
set limits [limit_violations]
puts [format "routed design: setup %.1f ps, hold %.1f ps, %d limit violations" $setup_slack $hold_slack $limits]
stage_report 10_eco_before

# REPAIR
# Nothing is touched when the routed design meets setup, the limits and hold with its margin,
# and the stage then writes the routed design again as it is. The margin covers the few
# picoseconds by which the sign-off's own extraction has read hold worse than this one.
set edited_nets 0
set file [open $reports/9_route.rpt]
regexp -line {^router_violations\s+(\d+)} [read $file] -> route_violations
close $file
if {$setup_slack < 0 || $hold_slack < $::env(ECO_HOLD_SLACK_MARGIN) || $limits > 0} {
  set before [net_signatures]
  remove_fillers
  global_route -start_incremental
  if {$limits > 0} {
    with_test_ports_free repair_design
  }

  # A round of setup repair on a routed design stops once its moves stall, so it runs again
  # while the worst slack still improves.
  for {set round 0} {$round < $::env(ECO_SETUP_ROUNDS) && [worst_slack -max -scene slow] < 0} {incr round} {
    set start [worst_slack -max -scene slow]
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
    if {[worst_slack -max -scene slow] <= $start} break
  }

  # Hold repair runs only where the margin is missed, since it would otherwise pad ends that
  # already meet it.
  if {[worst_slack -min] < $::env(ECO_HOLD_SLACK_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
  }

  # Endpoints that hold repair leaves get one buffer each in front of the pin.
  with_output_to_variable text {
    report_checks -path_delay min -slack_max 0 -format end -group_path_count 200 -endpoint_path_count 1
  }
  set added 0
  foreach line [split $text \n] {
    if {[regexp {^(\S+/\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+-?[0-9.]+} $line -> pin]} {
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [list [string map {[ \\[ ] \\]} $pin]] \
        -buffer_name eco_hold_buf -net_name eco_hold_net
      incr added
    }
  }
  puts "hold buffers inserted by hand: $added"

  # Cells that the repair left alone are locked, so that only new and resized cells move.
  set after_repair [net_signatures]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach net [dict keys $after_repair] {
    if {![dict exists $before $net] || [dict get $before $net] ne [dict get $after_repair $net]} {
      foreach iterm [[$block findNet $net] getITerms] {
        if {[[$iterm getInst] getPlacementStatus] eq "LOCKED"} {
          [$iterm getInst] setPlacementStatus PLACED
        }
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  # The wires of every net whose pins changed or moved are taken off and routed again.
  set after [net_signatures]
  foreach net [dict keys $after] {
    if {![dict exists $before $net] || [dict get $before $net] ne [dict get $after $net]} {
      set wire [[$block findNet $net] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr edited_nets
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/10_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set route_violations [detailed_route_num_drvs]
}
puts "nets routed again: $edited_nets"

write_db $results/10_eco.odb
write_def $results/final.def

# FINAL TIMING
if {$edited_nets > 0} {
  extract $results/10_eco.spef
} else {
  file copy -force $results/10_eco_before.spef $results/10_eco.spef
}
stage_report 10_eco [concat [clock_figures] [list router_violations $route_violations edited_nets $edited_nets]]
