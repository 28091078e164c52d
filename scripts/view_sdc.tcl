# INPUTS
foreach name {VIEW_DEF VIEW_SPEF VIEW_SOURCE_SDC VIEW_SDC VIEW_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(VIEW_CORNER)
if {$corner ni {slow fast}} {
  error "corner $corner, wanted slow or fast"
}

# LAYOUT
# One corner a session, as the sign-off times each corner. With both corners loaded, the register
# nearest the mean arrival is chosen against both means at once, and can differ from the one that
# each corner picks alone; the port slacks of the view then differ from those of the project's
# constraints. So each mode has a stand-alone file for each corner.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set libraries [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(LIB_FILES)}]
foreach lib [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
suppress_message STA 1122
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
set source_sdc $::env(VIEW_SOURCE_SDC)
read_sdc $source_sdc
set_cmd_units -time ps

# REFERENCE REGISTERS
# The arrival procedure of the constraints records the register that it chose for each clock.
set registers {}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin_name
  if {[dict exists $registers $clock]} {
    error "the constraints chose more than one register for $clock"
  }
  tee -quiet -variable text [list report_arrival -digits 3 [get_pins $pin_name]]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no arrival of $clock at $pin_name at the $corner corner"
  }
  set arrival [format %.1f [expr {($early + $late) / 2}]]
  dict set registers $clock [list \
    "# $clock: $arrival ps at the $corner corner" \
    "set ${clock}_register \[get_pins {$pin_name}\]"]
}

# REWRITE
# Each use of the arrival procedure is replaced by its register, and every other line, comments
# included, is kept as written.
set input [open $source_sdc]
set lines [split [read -nonewline $input] "\n"]
close $input
set variables {}
set output_lines {}
foreach line $lines {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    lappend output_lines "# For the $corner corner alone: each clock's register is the one nearest its mean arrival on"
    lappend output_lines "# the routed layout at this corner, which it gets at these times."
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
    if {![dict exists $registers $clock]} {
      error "the constraints chose no register for $clock"
    }
    lappend output_lines {*}[dict get $registers $clock]
    dict set variables $variable "-clock $clock -reference_pin \$${clock}_register"
    continue
  }
  dict for {variable words} $variables {
    set line [string map [list "{*}\$$variable" $words] $line]
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}\$at_} $line]} {
    error "$source_sdc: line not resolved: $line"
  }
  lappend output_lines $line
}
set output [open $::env(VIEW_SDC).new w]
puts $output [join $output_lines "\n"]
close $output
file rename -force $::env(VIEW_SDC).new $::env(VIEW_SDC)
