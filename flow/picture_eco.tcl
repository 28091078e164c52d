read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# ECO CELLS
# Added cells in the first highlight colour, registers that changed clock branch in the second.
# Threshold swaps are left unmarked, since they cover most of the die.
set groups {added 0 clock_sink 1}
set listing [open $::env(PICTURE_CELLS)]
set marked 0
foreach line [split [read $listing] \n] {
  lassign $line kind name
  if {![dict exists $groups $kind]} continue
  gui::highlight_inst $name [dict get $groups $kind]
  incr marked
}
close $listing
puts "cells marked: $marked"

# PICTURE
# Cells and macros without any routing, so that the marked cells stand out.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$hidden $::env(PICTURE_PNG)
