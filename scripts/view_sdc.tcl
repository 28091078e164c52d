# INPUTS
foreach name {VIEW_DEF VIEW_SPEF VIEW_SOURCE_SDC VIEW_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# LAYOUT
# Both corners are loaded, as in the flow after the clock tree, so each clock's reference register
# is the one nearest the mean arrival at both. The parasitics are read for each corner, since
# the timer gives them to the first one alone otherwise.
source $::env(SCRIPTS_DIR)/corners.tcl
read_def $::env(VIEW_DEF)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEW_SPEF)
}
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
  set arrivals {}
  foreach corner {slow fast} {
    tee -quiet -variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin_name]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "no arrival of $clock at $pin_name at the $corner corner"
    }
    lappend arrivals [format %.1f [expr {($early + $late) / 2}]]
  }
  dict set registers $clock [list \
    "# $clock: [lindex $arrivals 0] ps at the slow corner and [lindex $arrivals 1] ps at the fast one" \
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
    lappend output_lines "# Each clock's register is the one nearest its mean arrival on the routed layout at both corners,"
    lappend output_lines "# which it gets at these times."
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
