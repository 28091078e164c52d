# INPUTS
foreach name {LEF_PINS_LEF LEF_PINS_DEF LEF_PINS_RESULT DESIGN_NAME TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "lef_pins: $name is not set"
    exit 1
  }
}
set result [open $::env(LEF_PINS_RESULT).new w]
proc box_line {result words box} {
  puts $result [join [concat $words [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# ABSTRACT
# The abstract is read into an empty database first, so that nothing else can stand in for it,
# and then the routed DEF, whose ports and straps it must repeat. Coordinates are in database units.
read_lef $::env(TECH_LEF)
read_lef $::env(LEF_PINS_LEF)
set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
  puts "lef_pins: $::env(LEF_PINS_LEF) has no macro $::env(DESIGN_NAME)"
  exit 1
}
puts $result "lef size [$master getWidth] [$master getHeight]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      box_line $result [list lef pin [$mterm getName] [$mterm getSigType]] $box
    }
  }
}
foreach box [$master getObstructions] {
  box_line $result {lef obs} $box
}

# ROUTED LAYOUT
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LEF_PINS_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
puts $result "def die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      box_line $result [list def pin [$bterm getName] [$bterm getSigType]] $box
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      box_line $result [list def strap [$net getName]] $box
    }
  }
}
close $result
file rename -force $::env(LEF_PINS_RESULT).new $::env(LEF_PINS_RESULT)
