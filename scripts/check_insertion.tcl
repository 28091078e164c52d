set limit_ps 350.0
set limited_clock clk
set sram_count 10

proc fail_setup {message} {
    puts "FAIL setup: $message"
    puts "check_insertion: 0 passed, 1 failed"
    exit 1
}

# INPUTS
foreach name {INSERTION_DESIGN INSERTION_CORNER INSERTION_SDC INSERTION_REPORT LIB_FILES ADDITIONAL_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail_setup "$name is not set" }
}
set design $::env(INSERTION_DESIGN)
set corner [string toupper $::env(INSERTION_CORNER)]
if {$corner ni {SS FF}} { fail_setup "corner $corner, wanted SS or FF" }
set spef [expr {[info exists ::env(INSERTION_SPEF)] ? $::env(INSERTION_SPEF) : ""}]
foreach file [concat $design $::env(INSERTION_SDC) $spef] {
    if {![file readable $file]} { fail_setup "$file can't be read" }
}

# LIBRARIES
# The flow lists the slow libraries, and the fast ones differ only in the corner's name.
set libraries {}
foreach lib $::env(LIB_FILES) {
    lappend libraries [expr {$corner eq "SS" ? $lib : [string map {_SS_ _FF_} $lib]}]
}
set libraries [concat $libraries $::env(ADDITIONAL_LIBS)]
foreach lib $libraries {
    if {![file readable $lib]} { fail_setup "$lib can't be read" }
    read_liberty $lib
}

# DESIGN
# A database after the clock tree comes as a DEF or, in the layout tool, as its own database.
# A Verilog netlist is read without placement, so only cell delays count.
set placed 1
if {![string match *.odb $design]} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
}
switch -glob -- $design {
    *.odb {
        if {[catch {read_db $design} message]} { fail_setup "$design can't be read: $message" }
    }
    *.def {
        if {[catch {read_def $design} message]} { fail_setup "$design can't be read: $message" }
    }
    *.v {
        if {[catch {read_verilog $design; link_design $::env(DESIGN_NAME)} message]} {
            fail_setup "$design can't be read: $message"
        }
        set placed 0
    }
    default { fail_setup "$design is not a DEF, database or Verilog netlist" }
}
if {[catch {read_sdc $::env(INSERTION_SDC)} message]} { fail_setup "$::env(INSERTION_SDC) can't be read: $message" }
set_cmd_units -time ps
set_propagated_clock [all_clocks]

# A driver without loads has no entry in the SPEF, so a small share stays unannotated.
proc check_annotation {spef report_file} {
    report_parasitic_annotation -report_unannotated > $report_file
    set handle [open $report_file]
    set text [read $handle]
    close $handle
    set nets [llength [get_nets *]]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        fail_setup "no parasitic annotation report for $spef"
    }
    if {$unannotated > 0.02 * $nets} { fail_setup "$spef leaves $unannotated drivers of $nets nets unannotated" }
}

# PARASITICS
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
    check_annotation $spef [file rootname $::env(INSERTION_REPORT)].parasitics
} elseif {$placed} {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    set parasitics "estimated from placement, not extracted"
} else {
    set parasitics "none, cell delays alone"
}
puts "corner $corner, parasitics $parasitics"

# SINKS
# The insertion delay of a sink is the arrival of the clock's rising source edge. Below an odd
# number of inverters that edge falls, so the fall arrival is read there; folding by magnitude
# would hide a delay longer than half a period.
proc inverted {iterm} {
    set inversions 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [expr {$inversions % 2}] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate; break }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} { incr inversions }
        set next "NULL"
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" &&
                ([[$candidate getMTerm] getName] eq "CLK" || [regexp {^(INV|CKINV|BUF|HB)} $master])} {
                set next [$candidate getNet]
                break
            }
        }
        set net $next
    }
    return [expr {$inversions % 2}]
}

set results {}
proc result {item passed text} {
    lappend ::results [list $item $passed $text]
}

set handle [open $::env(INSERTION_REPORT) w]
puts $handle "# corner $corner, parasitics $parasitics, insertion delay in ps"
puts $handle "# clock sink late_ps early_ps"
foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
    set sinks [all_registers -clock_pins -clock $clock]
    set count 0
    set sum 0.0
    set highest -1e30
    set lowest 1e30
    set missing {}
    set over {}
    set macro_pins {}
    foreach pin $sinks {
        set name [get_full_name $pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            lappend missing $name
            continue
        }
        set edge [expr {[inverted $iterm] ? "fall" : "rise"}]
        set late [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            lappend missing $name
            continue
        }
        incr count
        set sum [expr {$sum + $late}]
        if {$late > $highest} { set highest $late; set worst $name }
        if {$late < $lowest} { set lowest $late; set best $name }
        puts $handle [format "%s %s %.1f %.1f" $clock $name $late $early]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { lappend macro_pins [format "%s %.1f" [$inst getName] $late] }
        if {$clock eq $limited_clock && $late > $limit_ps} { lappend over [format "%s %.1f" $name $late] }
    }
    if {!$count} {
        result $clock 0 "no sink with a clock arrival among [llength $sinks] register clock pins"
        continue
    }
    set bound ""
    if {$clock eq $limited_clock} { set bound " against at most $limit_ps ps" }
    set text [format "%d sinks, max %.1f ps%s (%s), min %.1f ps (%s), mean %.1f ps, skew %.1f ps" \
        $count $highest $bound $worst $lowest $best [expr {$sum / $count}] [expr {$highest - $lowest}]]
    if {[llength $missing]} { append text ", [llength $missing] sinks without an arrival: [lrange $missing 0 2]" }
    if {$clock eq $limited_clock} {
        set over [lsort -real -decreasing -index 1 $over]
        if {[llength $over]} { append text ", [llength $over] over $limit_ps ps, worst [join [lrange $over 0 2] {, }]" }
        result $clock [expr {![llength $over] && ![llength $missing]}] $text
        set sorted [lsort -real -decreasing -index 1 $macro_pins]
        result srams [expr {[llength $macro_pins] == $sram_count}] \
            "[llength $macro_pins] of $sram_count SRAM clock pins on $clock: [join $sorted {, }]"
    } else {
        result $clock [expr {![llength $missing]}] $text
    }
}
close $handle

# VERDICT
if {![llength [lsearch -all -index 0 $results $limited_clock]]} {
    result $limited_clock 0 "no clock named $limited_clock"
}
set failed 0
foreach entry $results {
    lassign $entry item ok text
    puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $text"
    if {!$ok} { incr failed }
}
puts "check_insertion: [expr {[llength $results] - $failed}] passed, $failed failed at $corner"
exit [expr {$failed > 0}]
