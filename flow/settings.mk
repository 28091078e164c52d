# SYNTHESIS
# The scan swap needs DFFHQN flops, so DFFHQx4 (no scan twin), scan cells and latches are barred.
export DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*

# FLOORPLAN
export PLACE_SITE ?= asap7sc7p5t
export CORE_UTILIZATION ?= 52
# The outline fixed at RTL freeze, derived in the specification (Floorplan) from the placed area.
export DIE_HEIGHT ?= 183.72
# Ten rows between core and die hold the M8 and M9 supply ring clear of the rails.
export CORE_MARGIN ?= 2.7
# Taps take this share of the core, and placement repair adds this share to the cell area.
export TAP_SHARE ?= 0.45
export PLACE_GROWTH ?= 5
export MACRO_CHANNEL ?= 14.0
export MACRO_WEST_STRIP ?= 14.0
export MACRO_EAST_STRIP ?= 14.0
# Rows stop short of each macro, which keeps end caps and cells off the macro's M4 pins.
export MACRO_ROWS_HALO_X ?= 1.08
export MACRO_ROWS_HALO_Y ?= 0.54
export TAP_CELL_NAME ?= TAPCELL_ASAP7_75t_R
export TAP_DISTANCE ?= 25
export IO_PLACER_H ?= M4 M6
export IO_PLACER_V ?= M5 M7

# POWER GRID
export PDN_RING_WIDTH ?= 0.6
export PDN_RING_SPACING ?= 0.5
export PDN_RING_OFFSET ?= 0.7
# Each rail gets a via stack to an M7 strap every 5.4 um per net, which keeps the drop along the
# rails small. M8 straps carry current sideways between the M9 straps, which the bumps feed.
export PDN_M7_WIDTH ?= 0.288
export PDN_M7_SPACING ?= 2.412
export PDN_M7_PITCH ?= 5.4
export PDN_M7_OFFSET ?= 2.0
export PDN_M8_WIDTH ?= 1.6
export PDN_M8_SPACING ?= 3.8
export PDN_M8_PITCH ?= 10.8
export PDN_M8_OFFSET ?= 2.0
export PDN_M9_WIDTH ?= 1.2
export PDN_M9_SPACING ?= 1.5
export PDN_M9_PITCH ?= 5.4
export PDN_M9_OFFSET ?= 2.0
export PDN_STACK_COLUMNS ?= 2
export PDN_STACK_CUT_PITCH ?= 0.08
export PDN_MACRO_STACK_ROWS ?= 4
export PDN_M7_M8_CUT_PITCH ?= 0.114
export PDN_M8_M9_CUT_PITCH ?= 0.114
export PDN_MACRO_M5_WIDTH ?= 0.12
export PDN_MACRO_M5_SPACING ?= 2.04
export PDN_MACRO_M5_PITCH ?= 4.32
export PDN_MACRO_M5_OFFSET ?= 1.0

# PLACEMENT
export MIN_ROUTING_LAYER ?= M2
export MAX_ROUTING_LAYER ?= M7
# Repair may resize scan flops among their own kind, never back to plain flops.
export PLACE_DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFHQx4* DFFLQ* DHL* DLL*
export PLACE_DENSITY ?= 0.60
export PLACE_SEED ?= 1

# SCAN
export SCAN_CHAINS ?= 16
export SCAN_BANDS ?= 32
export LOCKUP_CELL ?= DLLx1_ASAP7_75t_R
export SCAN_SYNC_FIRST_STAGE ?= *u_sync_*.stage1*

# CLOCK TREE
export PORT_BUFFER ?= BUFx2_ASAP7_75t_R
# The tree sizes each cell by its load from this list. A tree of BUFx12 alone drew a third of the
# standard-cell power at full load and 64% of that in partial load.
export CTS_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER ?= BUFx24_ASAP7_75t_SL
export CTS_MAX_SKEW ?= 30
export CTS_TRUNK_LAYERS ?= M6-M7
# M6 and M7 take only the widths of the kit's table, 0.032 um and then 0.16 um. A double width
# of 0.064 um is refused and the router would draw the trunk at the least width, so it takes
# the first legal width above double.
export CTS_TRUNK_WIDTH ?= 0.16
export CTS_GATE_BUFFER ?= BUFx12_ASAP7_75t_SL
export CTS_MACRO_BUFFER ?= BUFx12_ASAP7_75t_SL
export CTS_TRUNK_LEVELS ?= 2
export SETUP_SLACK_MARGIN ?= 0
export HOLD_SLACK_MARGIN ?= 10

# GLOBAL ROUTE
# Over the macros, whose obstructions cover M1 to M4, M6 is the only horizontal layer left, and
# the via stacks of the macro grid take most of it. Neither M6 nor M7 reaches a cell pin, so
# both keep all their tracks, where the lower layers keep the stock 75% for pin access.
export GRT_LAYER_ADJUSTMENTS ?= M2-M5 0.25 M6-M7 0.0
# The router ends early when two rounds gain little, which can leave the last track or two.
export GRT_CONGESTION_ITERATIONS ?= 100

# DETAILED ROUTE AND FILL
export DRT_END_ITERATION ?= 64
# Rows take the implant of the cells beside them, so every flavour needs its own fillers.
export FILL_CELLS ?= $(foreach flavour,L R SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

# ECO
export ECO_HOLD_SLACK_MARGIN ?= 5
export ECO_HOLD_BUFFER ?= BUFx2_ASAP7_75t_R
export ECO_SETUP_ROUNDS ?= 3

# FUNCTIONAL ECO
# Cells off the clock tree with this much setup slack (ps) at the slow corner take the next
# higher threshold, and swaps go back until the worst slack is the smaller of its value before
# the swaps and ECO_VT_TARGET.
export ECO_VT_SLACK ?= 60
export ECO_VT_TARGET ?= 10
