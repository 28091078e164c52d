source $::env(SCRIPTS_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 reach vertical M7 straps by via stacks, held to two cuts across so that
# they block little of M3 to M6. Horizontal M8 straps join the M7 straps below and the M9
# straps above, so current from a bump spreads sideways on M8 as well as along M9. No stack
# from the rails passes M8, so an M8 strap over the rows leaves every rail its stacks.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_ring -grid core -layers {M8 M9} -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) \
  -core_offsets $::env(PDN_RING_OFFSET)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_SPACING) \
  -pitch $::env(PDN_M7_PITCH) -offset $::env(PDN_M7_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing $::env(PDN_M8_SPACING) \
  -pitch $::env(PDN_M8_PITCH) -offset $::env(PDN_M8_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing $::env(PDN_M9_SPACING) \
  -pitch $::env(PDN_M9_PITCH) -offset $::env(PDN_M9_OFFSET) -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
# V6 cuts at the default pitch stand 34 nm apart against the deck's 45 nm, so every stack
# through M6 and M7 takes a wider cut pitch.
add_pdn_connect -grid core -layers {M2 M7} -max_columns $::env(PDN_STACK_COLUMNS) -cut_pitch $::env(PDN_STACK_CUT_PITCH)
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $::env(PDN_M7_M8_CUT_PITCH)
# V8 cuts at the default pitch break the deck's spacing rule, so their pitch is set.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_M8_M9_CUT_PITCH)

# MACRO GRID
# The fakeram supply pins are M4 bars across the macro. M5 straps cross them and climb to the
# core grid's M8 straps, which run over the macros.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M5 -width $::env(PDN_MACRO_M5_WIDTH) -spacing $::env(PDN_MACRO_M5_SPACING) \
  -pitch $::env(PDN_MACRO_M5_PITCH) -offset $::env(PDN_MACRO_M5_OFFSET)
add_pdn_connect -grid sram -layers {M4 M5}
# The stack's M6 landing takes the height of its via array, and M6 may be at most 0.64 um
# wide, so the array is held to a few rows.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $::env(PDN_STACK_CUT_PITCH) -max_rows $::env(PDN_MACRO_STACK_ROWS)

pdngen -failed_via_report $::env(REPORTS_DIR)/3_failed_vias.rpt

# M8 and M9 carry no resistance in the kit's LEF, so the extraction rules' values are set for
# the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CHECKS
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  error "[llength $unconnected] supply pins are not connected, such as [lrange $unconnected 0 4]"
}
check_power_grid -net VDD -error_file $::env(REPORTS_DIR)/3_power_grid_VDD.rpt
check_power_grid -net VSS -error_file $::env(REPORTS_DIR)/3_power_grid_VSS.rpt

write_db $::env(RESULTS_DIR)/3_power_grid.odb
