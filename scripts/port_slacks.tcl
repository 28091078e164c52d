# INPUTS
foreach name {PORT_SLACK_DEF PORT_SLACK_SPEF PORT_SLACK_SDC PORT_SLACK_CORNER PORT_SLACK_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "port_slacks: $name is not set"
    exit 1
  }
}
set corner $::env(PORT_SLACK_CORNER)
if {$corner ni {slow fast}} {
  puts "port_slacks: corner $corner, wanted slow or fast"
  exit 1
}

# LIBRARIES AND LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set libraries [expr {$corner eq "fast" ? $::env(FAST_LIB_FILES) : $::env(LIB_FILES)}]
foreach lib [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
suppress_message STA 1122
read_def $::env(PORT_SLACK_DEF)
read_spef $::env(PORT_SLACK_SPEF)

# CONSTRAINTS
# The port delays of the project's constraints resolve against the built tree, so the tree
# counts as built before they are read.
set ::clock_tree_built 1
read_sdc $::env(PORT_SLACK_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps

# SLACKS
# The worst setup and hold slack of each port, in the mode of the constraints and at one corner.
set result [open $::env(PORT_SLACK_RESULT).new w]
puts $result "corner $corner"
# The register that each clock's port delays count from, as the arrival procedure of the constraints
# chose it while they were read. Constraints without that procedure record none.
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts $result "reference [string map {, " "} $key]"
  }
}
foreach port [lsort [lmap object [get_ports *] {get_name $object}]] {
  set object [get_ports $port]
  set setup [get_property $object slack_max]
  set hold [get_property $object slack_min]
  puts $result "port $port $setup $hold"
}
close $result
file rename -force $::env(PORT_SLACK_RESULT).new $::env(PORT_SLACK_RESULT)
