# A warning while the constraints are read, such as a pattern that matches nothing, stops the stage.
with_output_to_variable messages {read_sdc $::env(SDC_FILE)}
puts -nonewline $messages
if {[regexp {\[WARNING [A-Z]+-[0-9]+\]} $messages]} {
  error "the constraints in $::env(SDC_FILE) gave warnings"
}
source $::env(SET_RC_TCL)
