source $::env(SCRIPTS_DIR)/libraries.tcl
read_verilog $::env(RESULTS_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)
source $::env(SCRIPTS_DIR)/constraints.tcl

set block [ord::get_db_block]
set db [ord::get_db]
proc um {value} { ord::dbu_to_microns $value }

# AREA
# Each flip-flop is later swapped for its scan twin, so the outline counts the twin's area.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}

# OUTLINE
# The core holds the cells with scan, the buffers that placement adds, the taps and the macros
# at the target utilization, as a 3:2 die.
set site [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set margin $::env(CORE_MARGIN)
set placed_cells [expr {($cell_area + $scan_growth) * (1.0 + $::env(PLACE_GROWTH) / 100.0)}]
set needed [expr {($placed_cells + $macro_area) / (($::env(CORE_UTILIZATION) - $::env(TAP_SHARE)) / 100.0)}]
set die_height [expr {(5.0 * $margin + sqrt(25.0 * $margin * $margin - 6.0 * (4.0 * $margin * $margin - $needed))) / 3.0}]

# The outline is fixed at RTL freeze. From then on DIE_HEIGHT gives it, and the estimate above
# only reports how far the netlist has moved from it.
if {$::env(DIE_HEIGHT) ne ""} {
  puts [format "outline estimate %.2f um high, fixed outline %.2f um" $die_height $::env(DIE_HEIGHT)]
  set die_height $::env(DIE_HEIGHT)
}
set core_width [expr {round((1.5 * $die_height - 2.0 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# MACROS
# Each fakeram has all its pins on its west edge. A mirrored macro (MY) faces east, so the two
# macros of a pair face each other across one channel and turn their backs to their neighbours.
proc find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] \
        && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap_up {value origin step} {
  expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}
}
proc snap_down {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}
}

# The fakeram M4 pins land on the M4 tracks only when the macro's bottom edge sits on both the
# row grid and a multiple of 0.048 um, which happens every eighth row.
proc on_pin_tracks {y direction} {
  upvar core_bottom core_bottom row_height row_height
  set step [expr {$direction eq "up" ? $row_height : -$row_height}]
  set y [expr {$direction eq "up" ? [snap_up $y $core_bottom $row_height] : [snap_down $y $core_bottom $row_height]}]
  while {[expr {round($y * 1000) % 48}] != 0} {
    set y [expr {$y + $step}]
  }
  return $y
}
set channel $::env(MACRO_CHANNEL)
set strip $::env(MACRO_WEST_STRIP)

proc place_pair {left right x y} {
  upvar core_left core_left site_width site_width channel channel
  set left_width [um [[$left getMaster] getWidth]]
  set right_x [snap_up [expr {$x + $left_width + $channel}] $core_left $site_width]
  place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [$right getName] -location [list $right_x $y] -orientation R0 -exact
  return [expr {$right_x + [um [[$right getMaster] getWidth]]}]
}

# Window block: W0 W1 above W2 W3, flush with the south edge, a strip west of it for the mosaic inputs.
set w0 [find_macro *u_sram_w0* fakeram_256x64]
set w1 [find_macro *u_sram_w1* fakeram_256x64]
set w2 [find_macro *u_sram_w2* fakeram_256x64]
set w3 [find_macro *u_sram_w3* fakeram_256x64]
set window_x [snap_up [expr {$core_left + $strip}] $core_left $site_width]
set lower_y [on_pin_tracks $core_bottom up]
set upper_y [on_pin_tracks [expr {$lower_y + [um [[$w2 getMaster] getHeight]]}] up]
place_pair $w2 $w3 $window_x $lower_y
set window_right [place_pair $w0 $w1 $window_x $upper_y]

# Relaxation row: G0 G1, F0 F1, F2 F3 against the north edge, east of the window block.
set pairs [list \
  [list [find_macro *u_sram_g0* fakeram7_256x256] [find_macro *u_sram_g1* fakeram7_256x256]] \
  [list [find_macro *u_sram_f0* fakeram_256x128] [find_macro *u_sram_f1* fakeram_256x128]] \
  [list [find_macro *u_sram_f2* fakeram_256x128] [find_macro *u_sram_f3* fakeram_256x128]]]
set row_width 0.0
foreach pair $pairs {
  foreach inst $pair {
    set row_width [expr {$row_width + [um [[$inst getMaster] getWidth]]}]
  }
  set row_width [expr {$row_width + $channel + $site_width}]
}
set macro_height [um [[[lindex $pairs 0 0] getMaster] getHeight]]
set row_y [on_pin_tracks [expr {$core_top - $macro_height}] down]

# Gaps beside a macro are either closed or a full channel, so that every row piece gets its
# taps. The row abuts the window block, or the east core edge if the strip there would be
# too narrow for rows.
set row_x [snap_up $window_right $core_left $site_width]
set east_strip [expr {$core_right - $row_x - $row_width}]
if {$east_strip > $row_height && $east_strip < $::env(MACRO_EAST_STRIP)} {
  set row_x [snap_down [expr {$core_right - $row_width}] $core_left $site_width]
  if {$row_x - $window_right < $channel} {
    error "the relaxation row leaves [format %.2f $east_strip] um at the east edge and cannot move east"
  }
}
if {$row_x + $row_width > $core_right} {
  error "relaxation row of $row_width um does not fit east of the window block"
}
foreach pair $pairs {
  # Pairs stand back to back 0.1 um apart, which the blockages of M1 to M4 need for spacing.
  set row_x [place_pair {*}$pair [snap_up [expr {$row_x + 0.1}] $core_left $site_width] $row_y]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# PINS
# Streams enter and leave by the edges that face their neighbours; clocks and resets sit at the
# middle of the south edge, where the clock tree starts.
set clock_ports {clk cfg_clk rst_n cfg_rst_n}
proc ports {pattern} {
  upvar clock_ports clock_ports
  set names {}
  foreach port [get_ports $pattern] {
    if {[get_name $port] ni $clock_ports} {
      lappend names [get_name $port]
    }
  }
  return $names
}
set half_width [expr {$die_width / 2.0}]
set half_height [expr {$die_height / 2.0}]
# Pins keep clear of the corners by the core margin, so that each one lies plainly on its own edge.
set corner [expr {$margin + 0.3}]
set_io_pin_constraint -pin_names $clock_ports -region bottom:[expr {$half_width - 3.0}]-[expr {$half_width + 3.0}]
set_io_pin_constraint -pin_names [ports pyr_*] -region left:[expr {$half_height + 1.0}]-[expr {$die_height - $corner}]
set_io_pin_constraint -pin_names [ports mos_*] -region left:$corner-[expr {$half_height - 1.0}]
set_io_pin_constraint -pin_names [ports bayer_*] -region right:$corner-[expr {$half_height - 1.0}]
set_io_pin_constraint -pin_names [concat [ports flow_in_*] [ports flow_out_*]] \
  -region top:[expr {$half_width + 4.0}]-[expr {$die_width - $corner}]
set_io_pin_constraint -pin_names [ports cfg_*] -region bottom:$corner-[expr {$half_width - 4.0}]
set_io_pin_constraint -pin_names [ports scan_*] -region bottom:[expr {$half_width + 4.0}]-[expr {$die_width - $corner}]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -min_distance_in_tracks

# REPORT
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area [expr {$core_width * $core_height}]
set report [open $::env(REPORTS_DIR)/2_floorplan.rpt w]
puts $report [format "die_um           %.3f x %.3f" $die_width $die_height]
puts $report [format "core_um          %.3f x %.3f" $core_width $core_height]
puts $report [format "cell_area_um2    %.1f" $cell_area]
puts $report [format "scan_growth_um2  %.1f" $scan_growth]
puts $report [format "tap_area_um2     %.1f" $tap_area]
puts $report [format "macro_area_um2   %.1f" $macro_area]
puts $report [format "utilization_pct  %.2f" [expr {100.0 * ($cell_area + $scan_growth + $tap_area + $macro_area) / $core_area}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-20s %-18s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
close $report

write_db $::env(RESULTS_DIR)/2_floorplan.odb
