# SYNTHESIS
SYNTHESIZE = gatesyn $(TOOLS_DIR)/synth.tcl
SYNTH_VERSION = gatesyn --version

# PLACE AND ROUTE
PLACE_AND_ROUTE = laypnr -threads $(NUM_THREADS) -no_splash -exit
PNR_VERSION = laypnr -version

# PICTURES
# laypnr draws no picture, so OpenROAD draws the placed DEF.
DRAW = QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -threads $(NUM_THREADS) -exit
DRAW_VERSION = openroad -version

# EQUIVALENCE
# equiv.sh NETLIST STAGES FOLDER writes the reference and the job, and runs the proof in FOLDER.
EQUIVALENCE = bash $(TOOLS_DIR)/equiv.sh
EQUIV_VERSION = eqcheck --version
