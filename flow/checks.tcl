set block [ord::get_db_block]
set faults {}

# CONSTRAINED ENDPOINTS
# Inputs without a delay are only listed, since the asynchronous resets are bounded by
# set_max_delay instead. Every other finding of check_setup is a fault.
check_setup -verbose -no_input_delay
with_output_to_variable setup_messages {
  check_setup -verbose -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks
}
puts -nonewline $setup_messages
if {[regexp -nocase {warning} $setup_messages]} {
  lappend faults "check_setup finds unconstrained or unclocked timing"
}

# MACROS
# Macros are mirrored at most, lie inside the core on the row and site grid, overlap nothing,
# and face either another macro's pin edge across a channel or open rows.
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc pin_side {inst} {
  expr {[$inst getOrient] eq "MY" ? "east" : "west"}
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend faults "$name is off the site grid"
  }
  set side [pin_side $inst]
  set pin_x [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
  set gap [expr {$side eq "west" ? $pin_x - [$core xMin] : [$core xMax] - $pin_x}]
  set facing ""
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] \
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend faults "$name overlaps [$other getName]"
    }
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {$side eq "west" && [$other_box xMax] <= $pin_x && $pin_x - [$other_box xMax] < $gap} {
      set gap [expr {$pin_x - [$other_box xMax]}]
      set facing $other
    }
    if {$side eq "east" && [$other_box xMin] >= $pin_x && [$other_box xMin] - $pin_x < $gap} {
      set gap [expr {[$other_box xMin] - $pin_x}]
      set facing $other
    }
  }
  if {$gap < $channel} {
    lappend faults "$name has [ord::dbu_to_microns $gap] um before its pin edge"
  }
  if {$facing ne "" && [pin_side $facing] eq $side} {
    lappend faults "$name faces the back of [$facing getName]"
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
if {![info exists grid_check_options]} {
  set grid_check_options {}
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_check_options} message]} {
    lappend faults "$net: $message"
  }
}

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 49] {
    puts "FAULT $fault"
  }
  error "[llength $faults] faults in the checks"
}
