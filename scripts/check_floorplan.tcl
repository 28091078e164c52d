# TARGETS
set utilization_pct 52.0
set utilization_window_pct 2.0
set aspect 1.5
set aspect_window 0.01
set channel_um 14.0
set abutment_um 2.16       ;# macros stand on the M4 pin grid, which steps every eight rows, so a narrower gap is as close as they can stand
set centre_share 0.1       ;# clocks and resets lie within this share of the die width from the centre
set chain_count 16
set top_signal_layer M7
set strap_layers {M8 M9}
set strap_share 0.8        ;# a strap spans at least this share of the core
set macro_counts {fakeram7_256x256 2 fakeram_256x128 4 fakeram_256x64 4}
set mirror_orients {R0 MX MY}
set port_rules {
    {pyr_*      west  upper}
    {mos_*      west  lower}
    {flow_in_*  north east}
    {flow_out_* north east}
    {bayer_*    east  lower}
    {clk        south centre}
    {cfg_clk    south centre}
    {rst_n      south centre}
    {cfg_rst_n  south centre}
    {cfg_*      south any}
    {scan_*     south any}
}
set edge_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}

# INPUTS
foreach name {FLOORPLAN_DEF FLOW_SETTINGS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        puts "check_floorplan: 0 passed, 1 failed"
        exit 1
    }
}
set def_file $::env(FLOORPLAN_DEF)
set settings_files $::env(FLOW_SETTINGS)
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]

set results {}
proc result {item passed text} {
    lappend ::results [list $item $passed $text]
}

proc some {names {count 4}} {
    set shown [lrange $names 0 [expr {$count - 1}]]
    if {[llength $names] > $count} { lappend shown "and [expr {[llength $names] - $count}] more" }
    return [join $shown ", "]
}

# DESIGN
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro [dict keys $macro_counts] {
    read_lef $lef_dir/$macro.lef
}
if {[catch {read_def $def_file} message]} {
    puts "FAIL setup: $def_file can't be read: $message"
    puts "check_floorplan: 0 passed, 1 failed"
    exit 1
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1

# OUTLINE
set die_width [um [expr {$die_x1 - $die_x0}]]
set die_height [um [expr {$die_y1 - $die_y0}]]
set ratio [expr {$die_height > 0 ? $die_width / $die_height : 0}]
result outline [expr {abs($ratio - $aspect) <= $aspect * $aspect_window}] \
    [format "die %.2f x %.2f um, %.3f:1 (%.2f:1 within %g%%)" $die_width $die_height $ratio $aspect [expr {100 * $aspect_window}]]

# UTILIZATION
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
}
set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
set utilization [expr {$core_area > 0 ? 100.0 * $cell_area / $core_area : 0}]
result utilization [expr {abs($utilization - $utilization_pct) <= $utilization_window_pct}] \
    [format "%.1f%% of a %.0f um2 core (%.0f%% within %g points)" $utilization $core_area $utilization_pct $utilization_window_pct]

# MACROS
set found_counts {}
set turned {}
set unplaced {}
foreach inst $macros {
    dict incr found_counts [[$inst getMaster] getName]
    if {[$inst getOrient] ni $mirror_orients} { lappend turned "[$inst getName] [$inst getOrient]" }
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
}
set wrong_counts {}
dict for {master count} $macro_counts {
    set found [expr {[dict exists $found_counts $master] ? [dict get $found_counts $master] : 0}]
    if {$found != $count} { lappend wrong_counts "$found of $master (want $count)" }
}
foreach master [dict keys $found_counts] {
    if {![dict exists $macro_counts $master]} { lappend wrong_counts "[dict get $found_counts $master] of $master (want none)" }
}
result macros [expr {![llength $wrong_counts] && ![llength $unplaced]}] \
    [expr {[llength $wrong_counts] || [llength $unplaced] ? "[some [concat $wrong_counts $unplaced]]" : "[llength $macros] macros placed"}]
result orientation [expr {![llength $turned]}] \
    [expr {[llength $turned] ? "rotated: [some $turned]" : "every macro is upright or mirrored"}]

# CHANNELS
# A gap between macros, or between a macro and the core edge, is either closed or a channel that rows and taps can use.
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc gap_ok {gap} {
    return [expr {$gap < $::abutment_um || $gap >= $::channel_um - 1e-6}]
}

set narrow {}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
    set a [lindex $macros $i]
    lassign [box_of $a] ax0 ay0 ax1 ay1
    foreach {side gap} [list west [um [expr {$ax0 - $core_x0}]] east [um [expr {$core_x1 - $ax1}]] \
                             south [um [expr {$ay0 - $core_y0}]] north [um [expr {$core_y1 - $ay1}]]] {
        if {$gap < 0} {
            lappend narrow "[$a getName] outside the core on the $side"
        } elseif {![gap_ok $gap]} {
            lappend narrow [format "%s %.2f um from the %s core edge" [$a getName] $gap $side]
        }
    }
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set b [lindex $macros $j]
        lassign [box_of $b] bx0 by0 bx1 by1
        set x_gap [um [expr {max($ax0, $bx0) - min($ax1, $bx1)}]]
        set y_gap [um [expr {max($ay0, $by0) - min($ay1, $by1)}]]
        if {$x_gap < 0 && $y_gap < 0} {
            lappend narrow "[$a getName] overlaps [$b getName]"
        } elseif {$y_gap < 0 && ![gap_ok $x_gap]} {
            lappend narrow [format "%s and %s %.2f um apart" [$a getName] [$b getName] $x_gap]
        } elseif {$x_gap < 0 && ![gap_ok $y_gap]} {
            lappend narrow [format "%s and %s %.2f um apart" [$a getName] [$b getName] $y_gap]
        }
    }
}
result channels [expr {![llength $narrow]}] \
    [expr {[llength $narrow] ? [some $narrow] : "every gap is closed or at least $channel_um um"}]

# PIN EDGES
# The strip in front of each macro's pin edge must be a free channel inside the core.
proc pin_edge {inst} {
    lassign [box_of $inst] x0 y0 x1 y1
    set votes {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set box [$iterm getBBox]
        set distances [list west [expr {[$box xMin] - $x0}] east [expr {$x1 - [$box xMax]}] \
                            south [expr {[$box yMin] - $y0}] north [expr {$y1 - [$box yMax]}]]
        set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
        dict incr votes $nearest
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
}

set blocked {}
set reach [expr {round($channel_um * $dbu)}]
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set edge [pin_edge $inst]
    switch $edge {
        west  { set strip [list [expr {$x0 - $reach}] $y0 $x0 $y1] }
        east  { set strip [list $x1 $y0 [expr {$x1 + $reach}] $y1] }
        south { set strip [list $x0 [expr {$y0 - $reach}] $x1 $y0] }
        north { set strip [list $x0 $y1 $x1 [expr {$y1 + $reach}]] }
    }
    lassign $strip sx0 sy0 sx1 sy1
    if {$sx0 < $core_x0 || $sy0 < $core_y0 || $sx1 > $core_x1 || $sy1 > $core_y1} {
        lappend blocked "[$inst getName] has its pins against the core edge ($edge)"
        continue
    }
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {$ox0 < $sx1 && $ox1 > $sx0 && $oy0 < $sy1 && $oy1 > $sy0} {
            lappend blocked "[$inst getName] has its pins ($edge) against [$other getName]"
        }
    }
}
result pin_edges [expr {![llength $blocked]}] \
    [expr {[llength $blocked] ? [some $blocked] : "every pin edge faces a free channel of $channel_um um"}]

# PORTS
set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
set centre_y [expr {($die_y0 + $die_y1) / 2.0}]
set band [expr {$centre_share * ($die_x1 - $die_x0)}]
set touch [expr {round($abutment_um * $dbu)}]
set misplaced {}
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr port_count
    set name [$bterm getName]
    set rule {}
    foreach candidate $port_rules {
        if {[string match [lindex $candidate 0] $name]} { set rule $candidate; break }
    }
    if {$rule eq {}} {
        lappend misplaced "$name has no edge in the floorplan"
        continue
    }
    lassign $rule pattern want_edge want_part
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name has no pin"
        continue
    }
    foreach pin $pins {
        if {[$pin getPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
            lappend misplaced "$name is not placed"
            continue
        }
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set bx0 [$box xMin]; set by0 [$box yMin]; set bx1 [$box xMax]; set by1 [$box yMax]
            set edge ""
            if {$bx0 <= $die_x0 + $touch} { set edge west }
            if {$bx1 >= $die_x1 - $touch} { set edge east }
            if {$by0 <= $die_y0 + $touch} { set edge south }
            if {$by1 >= $die_y1 - $touch} { set edge north }
            set x [expr {($bx0 + $bx1) / 2.0}]
            set y [expr {($by0 + $by1) / 2.0}]
            set part_ok [switch $want_part {
                upper  { expr {$y >= $centre_y} }
                lower  { expr {$y < $centre_y} }
                east   { expr {$x >= $centre_x} }
                centre { expr {abs($x - $centre_x) <= $band} }
                default { expr 1 }
            }]
            if {$edge ne $want_edge || !$part_ok} {
                lappend misplaced [format "%s at (%.1f, %.1f) on the %s edge, wanted %s %s" $name [um $x] [um $y] \
                    [expr {$edge eq "" ? "no" : $edge}] $want_edge $want_part]
            } elseif {$layer ni [dict get $edge_layers $edge]} {
                lappend misplaced "$name on $layer, wanted [join [dict get $edge_layers $edge] { or }]"
            }
        }
    }
}
result ports [expr {$port_count > 0 && ![llength $misplaced]}] \
    [expr {[llength $misplaced] ? [some $misplaced] : "$port_count ports on their edges and layers"}]

# SIGNAL ROUTING
# Routed wires are read from the DEF text, since the database keeps them encoded.
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set handle [open $def_file]
set text [read $handle]
close $handle
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
set high {}
set wired 0
if {$nets_start >= 0 && $nets_end > $nets_start} {
    set section [string range $text $nets_start $nets_end]
    foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)} $section] {
        incr wired
        set found [$tech findLayer $layer]
        if {$found ne "NULL" && [$found getRoutingLevel] > $top_level} { dict incr high $layer }
    }
}
unset text
result routing [expr {![dict size $high]}] \
    [expr {[dict size $high] ? "signal wiring above $top_signal_layer: $high" : \
        ($wired ? "$wired signal wire paths, none above $top_signal_layer" : "no signal wiring yet")}]

# SUPPLY STRAPS
set strap_faults {}
set supply_nets 0
set top_supply_level [[$tech findLayer [lindex $strap_layers end]] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supply_nets
    set spans {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            set span [expr {[$layer getDirection] eq "HORIZONTAL" ? [$shape getDX] : [$shape getDY]}]
            if {![dict exists $spans [$layer getName]] || [dict get $spans [$layer getName]] < $span} {
                dict set spans [$layer getName] $span
            }
            if {[$layer getRoutingLevel] > $top_supply_level} {
                lappend strap_faults "[$net getName] has wiring on [$layer getName]"
            }
        }
    }
    foreach layer $strap_layers {
        set direction [[$tech findLayer $layer] getDirection]
        set need [expr {$strap_share * ($direction eq "HORIZONTAL" ? $core_x1 - $core_x0 : $core_y1 - $core_y0)}]
        if {![dict exists $spans $layer] || [dict get $spans $layer] < $need} {
            lappend strap_faults "[$net getName] has no strap across the core on $layer"
        }
    }
}
result supply [expr {$supply_nets >= 2 && ![llength $strap_faults]}] \
    [expr {$supply_nets < 2 ? "$supply_nets supply nets" : ([llength $strap_faults] ? [some $strap_faults] : \
        "$supply_nets supply nets with straps on [join $strap_layers { and }]")}]

# FLOW SETTINGS
set settings {}
set unreadable {}
foreach file $settings_files {
    if {![file readable $file]} {
        lappend unreadable $file
        continue
    }
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*(?::=|\?=|=)\s*(.*?)\s*$} $line -> name value] ||
            [regexp {^\s*set\s+(?:::)?env\(([A-Z_]+)\)\s+(.*?)\s*$} $line -> name value]} {
            dict set settings $name [string trim $value "\"{}"]
        }
    }
    close $handle
}
set setting_faults [lmap file $unreadable { string cat "$file can't be read" }]
if {![dict exists $settings MAX_ROUTING_LAYER]} {
    lappend setting_faults "no MAX_ROUTING_LAYER"
} else {
    set layer [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
    if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
        lappend setting_faults "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER] (at most $top_signal_layer)"
    }
}
if {![dict exists $settings CORE_UTILIZATION]} {
    lappend setting_faults "no CORE_UTILIZATION"
} elseif {![string is double -strict [dict get $settings CORE_UTILIZATION]] ||
          abs([dict get $settings CORE_UTILIZATION] - $utilization_pct) > $utilization_window_pct} {
    lappend setting_faults "CORE_UTILIZATION [dict get $settings CORE_UTILIZATION] (want $utilization_pct)"
}
foreach {name edge} {IO_PLACER_H west IO_PLACER_V north} {
    if {![dict exists $settings $name]} continue
    foreach layer [dict get $settings $name] {
        if {$layer ni [dict get $edge_layers $edge]} { lappend setting_faults "$name has $layer" }
    }
}
result settings [expr {![llength $setting_faults]}] \
    [expr {[llength $setting_faults] ? [some $setting_faults] : \
        "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], CORE_UTILIZATION [dict get $settings CORE_UTILIZATION]"}]

# SCAN CHAINS
proc is_flop {master} { return [regexp {^S?DFF|^SDF} [$master getName]] }
proc is_latch {master} { return [regexp {^D[HL]L} [$master getName]] }
proc is_repeater {master} { return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]] }
proc is_scan {master} { return [expr {[$master findMTerm SI] ne "NULL"}] }

proc input_of {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getIoType] eq "INPUT"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# {kind name latches}: what drives a net through repeaters, and how many latches lie on the way.
proc source_of {net} {
    set latches 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return [list none "" $latches] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $latches] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return [list none [$net getName] $latches] }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_flop $master] && [is_scan $master]} { return [list flop [$inst getName] $latches] }
        if {[is_latch $master]} {
            incr latches
            set net [input_of $inst D]
        } elseif {[is_repeater $master]} {
            set net [first_input $inst]
        } else {
            return [list logic [$inst getName] $latches]
        }
    }
    return [list none [$net getName] $latches]
}

# The clock port that reaches a register, through buffers and clock gates.
set clock_roots {}
proc clock_root {inst} {
    set net [input_of $inst CLK]
    if {$net eq "NULL"} { return "" }
    set leaf [$net getName]
    if {![dict exists $::clock_roots $leaf]} { dict set ::clock_roots $leaf [trace_clock $net] }
    return [dict get $::clock_roots $leaf]
}

proc trace_clock {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getIoType] eq "OUTPUT"} { set driver $iterm; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [input_of $inst CLK]
        } elseif {[is_repeater $master]} {
            set net [first_input $inst]
        } else {
            return ""
        }
    }
    return ""
}

set previous {}
set heads {}
set scan_faults {}
set scan_flops 0
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} continue
    if {![is_scan $master]} {
        if {![string match DFFASR* [$master getName]]} { lappend unscanned [$inst getName] }
        continue
    }
    incr scan_flops
    lassign [source_of [input_of $inst SI]] kind name latches
    switch $kind {
        flop {
            if {[dict exists $previous $name]} {
                lappend scan_faults "$name feeds two scan inputs"
            }
            dict set previous $name [list [$inst getName] $latches]
        }
        port { dict set heads $name [list [$inst getName] $latches] }
        default { lappend scan_faults "[$inst getName] takes its scan input from $kind $name" }
    }
}

set lengths {}
set headless {}
set visited {}
set crossings_bare {}
for {set index 0} {$index < $chain_count} {incr index} {
    set head "scan_in\[$index\]"
    set tail_port "scan_out\[$index\]"
    if {![dict exists $heads $head]} {
        lappend headless $head
        continue
    }
    set flop [lindex [dict get $heads $head] 0]
    set length 0
    while {$flop ne ""} {
        if {[dict exists $visited $flop]} {
            lappend scan_faults "$flop lies on two chains or a loop"
            break
        }
        dict set visited $flop $index
        incr length
        if {![dict exists $previous $flop]} break
        lassign [dict get $previous $flop] next latches
        set this_clock [clock_root [$block findInst $flop]]
        set next_clock [clock_root [$block findInst $next]]
        if {$this_clock ne $next_clock && !$latches} {
            lappend crossings_bare "$flop ($this_clock) to $next ($next_clock)"
        }
        set flop $next
    }
    set out [$block findBTerm $tail_port]
    if {$out eq "NULL"} {
        lappend scan_faults "no port $tail_port"
    } else {
        set ending [source_of [$out getNet]]
        if {[lindex $ending 0] ne "flop" || [lindex $ending 1] ne $flop} {
            lappend scan_faults "$tail_port is driven by [lindex $ending 0] [lindex $ending 1], not by the end of chain $index"
        }
    }
    lappend lengths $length
}
if {[llength $headless]} { set scan_faults [linsert $scan_faults 0 "[llength $headless] of $chain_count scan inputs start no chain"] }
set outside [expr {$scan_flops - [dict size $visited]}]
if {$outside > 0} { lappend scan_faults "$outside scan flops on no chain" }
if {[llength $unscanned]} { lappend scan_faults "[llength $unscanned] flops without scan: [some $unscanned 3]" }
if {[llength $crossings_bare]} { lappend scan_faults "domain changes without a lockup latch: [some $crossings_bare 3]" }
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
if {$spread > 1} { lappend scan_faults "chain lengths $lengths differ by $spread" }
result scan [expr {$scan_flops > 0 && [llength $lengths] == $chain_count && ![llength $scan_faults]}] \
    [expr {[llength $scan_faults] ? [some $scan_faults 6] : ($scan_flops ? \
        "$chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops" : "no scan flops")}]

# VERDICT
# A failing item that signoff/pending lists under check_floorplan/ITEM stays open, and a listed item that passes is a stale row.
set pending {}
if {[file readable $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*check_floorplan/(\S+)\s+(.*)$} $line -> item reason]} { dict set pending $item $reason }
    }
    close $handle
}

set passed 0
set failed 0
set open 0
foreach entry $results {
    lassign $entry item ok text
    if {$ok} {
        puts "PASS $item: $text"
        incr passed
        if {[dict exists $pending $item]} {
            puts "FAIL pending: check_floorplan/$item is listed in $pending_file but passes"
            incr failed
        }
    } elseif {[dict exists $pending $item]} {
        puts "OPEN $item: $text (pending: [dict get $pending $item])"
        incr open
    } else {
        puts "FAIL $item: $text"
        incr failed
    }
}
puts "check_floorplan: $passed passed, $failed failed, $open skipped"
exit [expr {$failed > 0}]
