set min_annotated_share 0.95

proc fail_setup {message} {
    puts "FAIL setup: $message"
    exit 1
}

# INPUTS
foreach name {POWER_RUN POWER_DESIGN POWER_SDC POWER_SAIF POWER_RESULT LIB_FILES ADDITIONAL_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail_setup "$name is not set" }
}
set run $::env(POWER_RUN)
set design $::env(POWER_DESIGN)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
foreach file [concat $design $::env(POWER_SDC) $::env(POWER_SAIF) $spef] {
    if {![file readable $file]} { fail_setup "$file can't be read" }
}

# LIBRARIES
# The slow corner, with the fakeram copies that carry no power groups.
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    if {![file readable $lib]} { fail_setup "$lib can't be read" }
    read_liberty $lib
}

# DESIGN
switch -glob -- $design {
    *.odb {
        if {[catch {read_db $design} message]} { fail_setup "$design can't be read: $message" }
    }
    *.def {
        read_lef $::env(TECH_LEF)
        foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
        if {[catch {read_def $design} message]} { fail_setup "$design can't be read: $message" }
    }
    default { fail_setup "$design is not a DEF or a database" }
}
if {[catch {read_sdc $::env(POWER_SDC)} message]} { fail_setup "$::env(POWER_SDC) can't be read: $message" }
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
    set parasitics "extracted"
    check_annotation $spef [file rootname $::env(POWER_RESULT)].parasitics
} else {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ACTIVITY
read_saif -scope fb_tb/dut $::env(POWER_SAIF)
# Reports go to files, since their text is not captured as a command's output.
set annotation_file [file rootname $::env(POWER_RESULT)].annotation
report_activity_annotation > $annotation_file
set handle [open $annotation_file]
set annotation [read $handle]
close $handle
set annotated 0
set unannotated 0
foreach line [split $annotation "\n"] {
    if {[regexp {^\s*saif\s+(\d+)} $line -> count]} { set annotated $count }
    if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} { set unannotated $count }
}
set pins [expr {$annotated + $unannotated}]
if {!$pins || double($annotated) / $pins < $min_annotated_share} {
    puts $annotation
    fail_setup "the activity covers $annotated of $pins pins, under [expr {100 * $min_annotated_share}]%"
}

# POWER
# Standard-cell power is the total without the macro group.
set table_file [file rootname $::env(POWER_RESULT)].table
report_power -digits 6 > $table_file
set handle [open $table_file]
set table [read $handle]
close $handle
if {![string match "*(Watts)*" $table]} { fail_setup "the power report is not in watts" }
set figures {}
foreach group {Sequential Combinational Clock Macro Total} {
    set number {([-0-9.eE+]+)}
    if {![regexp -line "^$group\\s+$number\\s+$number\\s+$number\\s+$number" $table -> internal switching leakage total]} {
        fail_setup "no $group line in the power report"
    }
    foreach kind {internal switching leakage total} {
        dict set figures $group $kind [expr {1000.0 * [set $kind]}]
    }
}

set handle [open $::env(POWER_RESULT) w]
puts $handle "run $run"
puts $handle "parasitics $parasitics"
puts $handle "annotated_pins $annotated of $pins"
foreach kind {internal switching leakage total} {
    set cell_mw [expr {[dict get $figures Total $kind] - [dict get $figures Macro $kind]}]
    puts $handle [format "cell_%s_mw %.4f" $kind $cell_mw]
}
puts $handle [format "macro_total_mw %.4f" [dict get $figures Macro total]]
foreach group {Sequential Combinational Clock} {
    puts $handle [format "[string tolower $group]_total_mw %.4f" [dict get $figures $group total]]
}
close $handle
puts -nonewline $table
puts "$run: [format %.3f [expr {[dict get $figures Total total] - [dict get $figures Macro total]}]] mW of standard cells, parasitics $parasitics, $annotated of $pins pins annotated"

# INSTANCES
# With POWER_INSTANCES set, each instance's power goes to that file, with its class, for the
# breakdown by unit. Clock-tree cells are buffers and inverters that a clock reaches.
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
    set scene [sta::cmd_scene]
    set handle [open $::env(POWER_INSTANCES) w]
    puts $handle "instance,master,class,internal_mw,switching_mw,leakage_mw,total_mw"
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        set power [sta::instance_power $inst $scene]
        if {[lindex $power 3] == 0.0} { continue }
        switch -glob -- $master {
            ICG* { set class clock_gate }
            DFF* - SDF* - DLL* - DHL* { set class register }
            BUF* - INV* - HB* {
                set class logic
                foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
                    if {[llength [get_property $pin clocks]]} { set class clock_tree }
                }
            }
            default { set class logic }
        }
        puts $handle [format "%s,%s,%s,%.6g,%.6g,%.6g,%.6g" [get_full_name $inst] $master $class \
            {*}[lmap value $power {expr {1000.0 * $value}}]]
    }
    close $handle
}
