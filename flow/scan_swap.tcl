source $::env(SCRIPTS_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/3_power_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and flavour under the same name, so the
# netlist keeps its register names. The reset synchronizers are the only flops with an
# asynchronous reset (DFFASRHQN), which has no scan twin, and they stay as they are.
set swapped [dict create]
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match DFFASRHQN* $master_name]} {
    lappend unscanned [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
      error "no scan twin for [$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set pins [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  dict incr swapped "$master_name -> [$twin getName]"
}
global_connect

# REPORT
set report [open $::env(REPORTS_DIR)/4_scan_swap.rpt w]
dict for {pair count} $swapped {
  puts $report [format "%-48s %6d" $pair $count]
}
puts $report "unscanned [llength $unscanned]"
foreach name [lsort $unscanned] {
  puts $report "  $name"
}
close $report

write_db $::env(RESULTS_DIR)/4_scan_swap.odb
