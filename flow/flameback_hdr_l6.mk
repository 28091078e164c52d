# SIX-LANE DERIVATIVE
# What the derivative sets apart from settings.mk, which it otherwise shares with the four-lane
# block. The specification (Six-lane derivative) derives each value.
DESIGN_FILE := design_l6.json
SDC_NAME := flameback_hdr
BUILD_DIR ?= build/l6
# The layout runs repeat exactly only at one thread count.
NUM_THREADS ?= 8

# FLOORPLAN
# The outline fixed at the derivative's RTL freeze: 3:2 at 52% utilization of its own cells.
export DIE_HEIGHT ?= 201.42

# SIGN-OFF
# The netlist comparison with the released layout belongs to the four-lane block.
SIGNOFF_FOLLOWERS :=
