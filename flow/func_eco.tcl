source $::env(SCRIPTS_DIR)/corners.tcl
read_db $::env(RELEASE_DB)
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/constraints.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(PLACE_DONT_USE_CELLS)
source $::env(SCRIPTS_DIR)/report.tcl
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(ECO_PATCH)

proc um {value} { ord::dbu_to_microns $value }

proc is_tree_cell {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Register clock pins on a net, gates and tree cells aside.
proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} { incr count }
  }
  return $count
}

# Leaf nets of the clock tree below a net: those that reach registers directly, the root aside.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$current ne $net && [sinks $current] > 0} { lappend leaves $current }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_cell $inst]} {
        set child [output_net $inst]
        if {$child ne "NULL"} { lappend pending $child }
      }
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {0 0}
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

proc patch_net {label} {
  lassign $label kind name
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    if {$kind eq "routed"} { error "net $name of the patch is not in the routed database" }
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

set before [net_signatures]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental

# NEW CELLS
# Each new cell is placed at the mean location of the cells it connects, and legalized later.
set added {}
foreach entry [concat $eco_cells $eco_registers] {
  lassign $entry master_name name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "no cell $master_name for $name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach pin $pins {
    lassign $pin pin_name label
    [$inst findITerm $pin_name] connect [patch_net $label]
  }
  lappend added $inst
}
foreach inst $added {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      if {[[$other getInst] getName] ne [$inst getName] && [[$other getInst] isPlaced]} {
        lassign [[$other getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} { error "new cell [$inst getName] connects to no placed cell" }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

# CONNECTIONS
# A clock pin that the patch puts on the root of a gated branch goes to the nearest leaf of
# that branch whose load stays within the largest leaf load of the branch in the start design.
set moved_clock_pins 0
set eco_listing {}
set branch_leaves [dict create]
set old_clock_nets {}
foreach entry $eco_connections {
  lassign $entry inst_name pin_name label
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "cell $inst_name of the patch is not in the routed database" }
  set iterm [$inst findITerm $pin_name]
  set net [patch_net $label]
  set old [$iterm getNet]
  set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]

  # A macro keeps the clock buffer that drives it alone, and that buffer's input moves instead. A
  # leaf buffer of the branch cannot drive the macro's pin within the clock slew limit.
  if {$clock_pin && [[$inst getMaster] getType] eq "BLOCK" && $old ne "NULL" && [llength [$old getITerms]] == 2} {
    foreach other [$old getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set inst $driver
        set inst_name [$driver getName]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set iterm $input }
        }
        set old [$iterm getNet]
      }
    }
  }
  if {$clock_pin && [llength [tree_leaves $net]] > 0} {
    if {![dict exists $branch_leaves [$net getName]]} {
      set leaves [tree_leaves $net]
      set limit 0
      foreach leaf $leaves { set limit [expr {max($limit, [sinks $leaf])}] }
      dict set branch_leaves [$net getName] [list $leaves $limit]
    }
    lassign [dict get $branch_leaves [$net getName]] leaves limit
    lassign [$inst getLocation] x y
    set best NULL
    foreach leaf $leaves {
      if {[sinks $leaf] >= $limit} continue
      lassign [driver_location $leaf] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} { error "no leaf of [$net getName] has room for $inst_name/$pin_name" }
    set net $best
    incr moved_clock_pins
    lappend eco_listing [list clock_sink $inst_name [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  if {$old ne "NULL" && $clock_pin} {
    lappend old_clock_nets $old
  }
  $iterm disconnect
  $iterm connect $net
}
puts "clock pins moved: $moved_clock_pins"

# Buffers left driving nothing are removed, up the tree, together with their nets.
set removed_cells 0
set pending [lsort -unique $old_clock_nets]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} continue
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![is_tree_cell $inst]} continue
  set input_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input_net [$iterm getNet] }
  }
  lappend eco_listing [list removed [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed_cells
  if {$input_net ne "NULL"} { lappend pending $input_net }
}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    odb::dbInst_destroy $inst
    incr removed_cells
  }
}
puts "cells added: [llength $added], cells removed: $removed_cells"

# PLACEMENT
# Start cells are locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $added] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The wires of every net whose pins changed or moved are taken off and routed again.
proc route_changes {before stage} {
  set block [ord::get_db_block]
  set after [net_signatures]
  set count 0
  foreach net [dict keys $after] {
    if {![dict exists $before $net] || [dict get $before $net] ne [dict get $after $net]} {
      set wire [[$block findNet $net] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr count
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  return $count
}

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

set rerouted [route_changes $before $::env(ECO_STAGE)]
puts "nets routed again: $rerouted"
extract $results/$::env(ECO_STAGE).spef
set setup_slack [worst_slack -max -scene slow]
set hold_slack [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
puts [format "after the patch: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]

# REPAIR
# Moved clock pins change arrivals. Hold is repaired with the margin of the release's ECO, and
# setup once, with the start cells locked so that only new and resized cells move.
if {$setup_slack < 0 || $hold_slack < $::env(ECO_HOLD_SLACK_MARGIN)} {
  set before_repair [net_signatures]
  remove_fillers
  global_route -start_incremental
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
  }
  if {[worst_slack -min] < $::env(ECO_HOLD_SLACK_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
  }
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      lappend added $inst
    }
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  incr rerouted [route_changes $before_repair $::env(ECO_STAGE)_repair]
  extract $results/$::env(ECO_STAGE).spef
}
set route_violations [detailed_route_num_drvs]
set added [lsort -unique $added]

# LEAKAGE
# A logic cell or register off the clock tree whose pins all keep ECO_VT_SLACK of setup slack at
# the slow corner takes the next higher threshold of the same cell, which has the same footprint
# and pins, so no wire changes and the extracted parasitics stay valid. Cells on the paths that
# then fall below the target go back, until none does.
proc pin_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
  }
  return $worst
}

set swapped [dict create]
if {$::env(ECO_VT_SLACK) > 0} {
  set target [expr {min([worst_slack -max -scene slow], $::env(ECO_VT_TARGET))}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP|ICG)} $base]} continue
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} { set on_clock 1 }
    }
    if {$on_clock} continue
    set slack [pin_slack $inst]
    if {$slack eq "" || $slack < $::env(ECO_VT_SLACK)} continue
    set higher [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get {SL L L R} $flavour]]
    if {$higher eq "NULL"} continue
    dict set swapped [$inst getName] $master
    $inst swapMaster $higher
  }
  puts "threshold swaps: [dict size $swapped], setup [format %.1f [worst_slack -max -scene slow]] ps against $target ps"
  for {set round 0} {$round < 20 && [worst_slack -max -scene slow] < $target} {incr round} {
    set reverted 0
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -slack_max $target] {
      foreach pin [[$path_end path] pins] {
        set name [get_full_name [$pin instance]]
        if {[dict exists $swapped $name]} {
          [$block findInst $name] swapMaster [[ord::get_db] findMaster [dict get $swapped $name]]
          dict unset swapped $name
          incr reverted
        }
      }
    }
    puts "round $round: $reverted swaps reverted, setup [format %.1f [worst_slack -max -scene slow]] ps"
    if {$reverted == 0} break
  }
}

# Start cells that moved, which must be none.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [$inst getLocation]} {
    incr moved
  }
}

write_db $results/$::env(ECO_STAGE).odb
write_def $results/final.def

# The cells that the ECO added, moved a clock pin of, removed or gave another threshold, with
# their places in um, for the picture and the record.
foreach inst $added {
  lappend eco_listing [list added [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
foreach name [dict keys $swapped] {
  set inst [$block findInst $name]
  lappend eco_listing [list threshold $name [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set listing [open $results/$::env(ECO_STAGE)_cells.txt w]
foreach entry $eco_listing {
  lassign $entry kind name master x y
  puts $listing [format "%-12s %-60s %-28s %.3f %.3f" $kind $name $master [um $x] [um $y]]
}
close $listing
stage_report $::env(ECO_STAGE) [concat [clock_figures] [list router_violations $route_violations \
  clock_pins_moved $moved_clock_pins cells_added [llength $added] cells_removed $removed_cells \
  start_cells_moved $moved nets_rerouted $rerouted threshold_swaps [dict size $swapped]]]
