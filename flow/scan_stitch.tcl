source $::env(SCRIPTS_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/5_1_global_place.odb
source $::env(SCRIPTS_DIR)/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# CLOCK DOMAINS
# A register's domain is the clock port that its clock pin traces back to, through clock
# gates, buffers and inverters.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return [list none {}]
}

proc input_pins {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "cell"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [input_pins $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# The flip-flop or latch that drives a net, through buffers and inverters, or "".
proc source_register {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    lassign [driver_of $net] kind driver
    if {$kind ne "cell"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} {
        return ""
      }
      return $inst
    }
    set inputs [input_pins $inst]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    error "no clock port found for [$inst getName]"
  }
  dict set domain $inst $port
  lappend flops $inst
}

# The first stage of a synchronizer is a register fed by a register of another domain, or one
# named as such.
set first_stage [dict create]
foreach inst $flops {
  if {[string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} {
    dict set first_stage $inst 1
    continue
  }
  set source [source_register [[$inst findITerm D] getNet]]
  if {$source eq ""} continue
  set source_port [clock_port [[$source findITerm CLK] getNet]]
  if {$source_port ne "" && $source_port ne [dict get $domain $inst]} {
    dict set first_stage $inst 1
  }
}

# ORDER BY LOCATION
# Each domain is laid out in a serpentine over horizontal bands, and the sequence of the
# largest domain is cut into chains whose lengths differ by one flop at most. Each smaller
# domain goes into the chain that passes nearest to it, away from both ends, so that every
# scan port stays in the largest domain and only that chain needs lockup latches.
set core [$block getCoreArea]
set band_height [expr {double([$core dy]) / $::env(SCAN_BANDS)}]
proc serpentine {insts core band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int(($y - [$core yMin]) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}
set by_domain [dict create]
foreach inst $flops {
  dict lappend by_domain [dict get $domain $inst] $inst
}
set ports [lsort [dict keys $by_domain]]
set ports [lsort -integer -decreasing -command {apply {{a b} {
  upvar by_domain by_domain
  expr {[llength [dict get $by_domain $a]] - [llength [dict get $by_domain $b]]}
}}} $ports]
set total [llength $flops]
set starts {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend starts $start
  incr start [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}
lappend starts $total

set sequence [serpentine [dict get $by_domain [lindex $ports 0]] $core $band_height]
foreach port [lrange $ports 1 end] {
  set members [serpentine [dict get $by_domain $port] $core $band_height]
  set x_sum 0.0
  set y_sum 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set x_mean [expr {$x_sum / [llength $members]}]
  set y_mean [expr {$y_sum / [llength $members]}]
  set nearest 0
  set best -1
  set index 0
  foreach inst $sequence {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x_mean) + abs($y - $y_mean)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  for {set chain 0} {[lindex $starts [expr {$chain + 1}]] <= $nearest} {incr chain} {}
  set first [expr {[lindex $starts $chain] + 1}]
  set last [expr {[lindex $starts [expr {$chain + 1}]] - 1 - [llength $members]}]
  set at [expr {$last < $first ? $first : min(max($nearest, $first), $last)}]
  set sequence [concat [lrange $sequence 0 [expr {$at - 1}]] $members [lrange $sequence $at end]]
}
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend chain_flops [lrange $sequence [lindex $starts $chain] [expr {[lindex $starts [expr {$chain + 1}]] - 1}]]
}

# A chain never ends on a synchronizer's first stage, nor on a register that already drives
# a port, so the last register is swapped with the nearest one before it that does neither.
proc drives_port {inst} {
  set net [[$inst findITerm QN] getNet]
  expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}
}
set ended {}
foreach members $chain_flops {
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set inst [lindex $members $index]
    if {![dict exists $first_stage $inst] && ![drives_port $inst]} break
  }
  if {$index < 0} {
    error "every register of a chain is a synchronizer's first stage or drives a port"
  }
  set members [lreplace $members $index $index]
  lappend members $inst
  lappend ended $members
}
set chain_flops $ended

# STITCHING
proc output_net {inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# The scan outputs are tied low until now; their tie cells go with their nets.
proc free_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0
set chain 0
foreach members $chain_flops {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  puts $order "chain $chain $scan_in $scan_out flops [llength $members]"
  set previous_net [port_net $scan_in]
  set previous ""
  set index 0
  foreach inst $members {
    if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
      # Lockup latch: open while the launching clock is low, so the next domain's edge
      # sees the bit held for half a period.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$index"]
      lassign [$previous getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
      [$latch findITerm Q] connect $previous_net
      puts $order "  lockup [$latch getName] [dict get $domain $previous]"
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst "scan_net_${chain}_$index"]
    set mark [expr {[dict exists $first_stage $inst] ? "sync" : ""}]
    puts $order [string trimright "  [string map {\\ {}} [$inst getName]] [dict get $domain $inst] $mark"]
    set previous $inst
    incr index
  }
  free_output $scan_out
  [$block findBTerm $scan_out] connect $previous_net
  incr chain
}
close $order
global_connect

# REPORT
set lengths [lmap members $chain_flops {llength $members}]
set report [open $::env(REPORTS_DIR)/5_2_scan_stitch.rpt w]
puts $report "flops $total"
puts $report "chains $chains"
puts $report "length [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts $report "lockup_latches $lockups"
puts $report "synchronizer_first_stages [dict size $first_stage]"
dict for {port members} $by_domain {
  puts $report "domain $port [llength $members]"
}
close $report
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "chains are not balanced within one flop"
}

# Cells are not on their rows yet, so the grid is checked as at the floorplan.
set grid_check_options -floorplanning
source $::env(SCRIPTS_DIR)/checks.tcl

write_db $::env(RESULTS_DIR)/5_2_scan_stitch.odb
write_def $::env(RESULTS_DIR)/5_2_scan_stitch.def
write_verilog $::env(RESULTS_DIR)/5_2_scan_stitch.v
