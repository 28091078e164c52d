# A warning while the constraints are read, such as a pattern that matches nothing, stops the stage.
with_output_to_variable messages {read_sdc $::env(SDC_FILE)}
puts -nonewline $messages
if {[regexp {\[WARNING [A-Z]+-[0-9]+\]} $messages]} {
  error "the constraints in $::env(SDC_FILE) gave warnings"
}
source $::env(SET_RC_TCL)

# TEST PORTS
# The constraints hold scan_en and scan_mode constant, so their nets, which reach every scan flop
# and clock gate, have no slew in the flow's timing, though they switch in shift mode. Repair and
# the limit checks therefore run with both free.
proc with_test_ports_free {body} {
  set ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $ports
  set result [uplevel 1 $body]
  set_case_analysis 0 $ports
  return $result
}
