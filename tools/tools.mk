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
# check_findings.sh FINDINGS fails on a source of x in the reference that the job does not know.
CHECK_FINDINGS = bash $(TOOLS_DIR)/check_findings.sh

# SIMULATION
# $(call SIMULATE,TOP,FILES) runs a testbench in four states. SIMULATE_GATES does the same on a
# netlist with the kit's cell models, whose timing checks are left out.
SIMULATE = poppy sim --threads $(NUM_THREADS) --top $(1) $(2)
SIMULATE_GATES = poppy sim -nospecify --threads $(NUM_THREADS) --top $(1) $(2)
# $(call SIMULATE_GATES_RANDOM,TOP,FILES,SEED,MODULE) runs the netlist MODULE in two states from
# register and memory contents drawn from SEED, and the rest of the bench in four states.
SIMULATE_GATES_RANDOM = poppy sim -nospecify --threads $(NUM_THREADS) --two-state=random:$(3) --two-state-module $(4) \
  --top $(1) $(2)
SIMULATE_VERSION = poppy --version

# GDS
# KLayout's Python module streams the routed DEF with the kit's cell layouts.
PYTHON_EXE ?= /opt/eda/bin/python
STREAM_GDS = $(PYTHON_EXE) $(SCRIPTS_DIR)/stream_gds.py
STREAM_VERSION = $(PYTHON_EXE) -c 'import klayout; print("KLayout", klayout.__version__)'
