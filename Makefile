DESIGN_NAME ?= flameback_hdr
TOOLS_DIR := tools
SCRIPTS_DIR := flow

# A design other than the four-lane block has a settings file of its own, named after it, which
# comes ahead of the shared settings: make DESIGN_NAME=flameback_hdr_l6 builds the derivative.
ifneq ($(DESIGN_NAME),flameback_hdr)
include $(SCRIPTS_DIR)/$(DESIGN_NAME).mk
endif
NUM_THREADS ?= 8

include $(TOOLS_DIR)/tools.mk
include $(SCRIPTS_DIR)/settings.mk

# INPUTS
# The design file lists the RTL in compile order for the sign-off too. The constraints are named
# after SDC_NAME, which a derivative with the same ports may share.
DESIGN_FILE ?= design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
SDC_NAME ?= $(DESIGN_NAME)
SDC_FILE ?= constraints/$(SDC_NAME)_func.sdc
BUILD_DIR ?= build/flow
RESULTS_DIR := $(BUILD_DIR)
REPORTS_DIR := $(BUILD_DIR)/reports
LOG_DIR := $(BUILD_DIR)/logs
SUM_DIR := $(BUILD_DIR)/sums
LIB_DIR := $(BUILD_DIR)/lib

# PLATFORM
# CI starts with an empty environment, and the floorplan check reads FLOW_HOME too.
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAGS := L R SL
SC_LEF := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
LIB_FILES := $(foreach vt,LVT RVT SLVT,\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FAST_LIB_FILES := $(foreach vt,LVT RVT SLVT,\
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
MACROS := fakeram_256x128 fakeram7_256x256 fakeram_256x64
ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ADDITIONAL_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl

export DESIGN_NAME NUM_THREADS SCRIPTS_DIR RESULTS_DIR REPORTS_DIR SDC_FILE PLATFORM_DIR TECH_LEF SC_LEF LIB_FILES FAST_LIB_FILES
export ADDITIONAL_LEFS ADDITIONAL_LIBS MAKE_TRACKS SET_RC_TCL
export RTL_FILES

PICTURE_RESOLUTION ?= 0.25
LIBRARY_INPUTS := $(TECH_LEF) $(SC_LEF) $(LIB_FILES) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) $(SCRIPTS_DIR)/libraries.tcl

.DELETE_ON_ERROR:
.PHONY: run_script all synth floorplan power_grid scan_swap global_place scan_stitch place picture equiv versions clean FORCE
.PHONY: cts global_route route final eco views final_picture
all: place

synth: $(RESULTS_DIR)/1_synth.v
floorplan: $(RESULTS_DIR)/2_floorplan.odb
power_grid: $(RESULTS_DIR)/3_power_grid.odb
scan_swap: $(RESULTS_DIR)/4_scan_swap.odb
global_place: $(RESULTS_DIR)/5_1_global_place.odb
scan_stitch: $(RESULTS_DIR)/5_2_scan_stitch.odb
place: $(RESULTS_DIR)/6_detail_place.odb
picture: $(RESULTS_DIR)/6_detail_place.png
final_picture: $(RESULTS_DIR)/final.png
cts: $(RESULTS_DIR)/7_cts.odb
global_route: $(RESULTS_DIR)/8_global_route.odb
route: $(RESULTS_DIR)/9_route.odb
eco: $(RESULTS_DIR)/10_eco.odb
final: $(RESULTS_DIR)/10_eco.odb

$(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR) $(SUM_DIR) $(LIB_DIR):
	mkdir -p $@

# CONTENT SUMS
# A stage depends on the sum of its inputs, which is rewritten only when a file or a setting
# changes, so a new date alone redoes nothing.
define stage_sum
$(SUM_DIR)/$(1).sum: $(2) FORCE | $(SUM_DIR)
	@{ sha256sum $$(filter-out FORCE,$$^); printf '%s\n' $(foreach name,$(3),'$(name)=$($(name))'); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# FAKERAM LIBERTY
$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib scripts/fakeram_lib.py | $(LIB_DIR)
	python3 scripts/fakeram_lib.py $< $@

# SYNTHESIS
$(eval $(call stage_sum,1_synth,$(RTL_FILES) $(SDC_FILE) $(TOOLS_DIR)/synth.tcl $(LIB_FILES) $(ADDITIONAL_LIBS) $(TECH_LEF) $(SC_LEF),DESIGN_NAME DONT_USE_CELLS))
$(RESULTS_DIR)/1_synth.v: $(SUM_DIR)/1_synth.sum | $(REPORTS_DIR) $(LOG_DIR)
	/usr/bin/time -f '1_synth %e s %M kB' -o $(LOG_DIR)/1_synth.time $(SYNTHESIZE) > $(LOG_DIR)/1_synth.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	cat $(LOG_DIR)/1_synth.time $(REPORTS_DIR)/synth_summary.rpt

# LAYOUT STAGES
# run_stage NAME SCRIPT: the script writes RESULTS_DIR/NAME.odb.
define run_stage
	/usr/bin/time -f '$(1) %e s %M kB' -o $(LOG_DIR)/$(1).time $(PLACE_AND_ROUTE) $(SCRIPTS_DIR)/$(2) > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
	tee -a $(LOG_DIR)/$(1).log < $(LOG_DIR)/$(1).time
endef

FLOORPLAN_SETTINGS := CORE_UTILIZATION DIE_HEIGHT CORE_MARGIN TAP_SHARE PLACE_GROWTH MACRO_CHANNEL MACRO_WEST_STRIP MACRO_EAST_STRIP \
  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_DISTANCE TAP_CELL_NAME PLACE_SITE IO_PLACER_H IO_PLACER_V
$(eval $(call stage_sum,2_floorplan,$(RESULTS_DIR)/1_synth.v $(SDC_FILE) $(SCRIPTS_DIR)/floorplan.tcl $(SCRIPTS_DIR)/constraints.tcl $(LIBRARY_INPUTS) $(MAKE_TRACKS),$(FLOORPLAN_SETTINGS)))
$(RESULTS_DIR)/2_floorplan.odb: $(SUM_DIR)/2_floorplan.sum | $(REPORTS_DIR) $(LOG_DIR)
	$(call run_stage,2_floorplan,floorplan.tcl)
	cat $(REPORTS_DIR)/2_floorplan.rpt

POWER_GRID_SETTINGS := PDN_RING_WIDTH PDN_RING_SPACING PDN_RING_OFFSET PDN_M7_WIDTH PDN_M7_SPACING PDN_M7_PITCH PDN_M7_OFFSET \
  PDN_M8_WIDTH PDN_M8_SPACING PDN_M8_PITCH PDN_M8_OFFSET PDN_M9_WIDTH PDN_M9_SPACING PDN_M9_PITCH PDN_M9_OFFSET \
  PDN_STACK_COLUMNS PDN_STACK_CUT_PITCH PDN_MACRO_STACK_ROWS PDN_M7_M8_CUT_PITCH PDN_M8_M9_CUT_PITCH \
  PDN_MACRO_M5_WIDTH PDN_MACRO_M5_SPACING PDN_MACRO_M5_PITCH PDN_MACRO_M5_OFFSET MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
$(eval $(call stage_sum,3_power_grid,$(RESULTS_DIR)/2_floorplan.odb $(SCRIPTS_DIR)/power_grid.tcl $(LIBRARY_INPUTS),$(POWER_GRID_SETTINGS)))
$(RESULTS_DIR)/3_power_grid.odb: $(SUM_DIR)/3_power_grid.sum | $(REPORTS_DIR) $(LOG_DIR)
	$(call run_stage,3_power_grid,power_grid.tcl)

$(eval $(call stage_sum,4_scan_swap,$(RESULTS_DIR)/3_power_grid.odb $(SCRIPTS_DIR)/scan_swap.tcl $(LIBRARY_INPUTS),))
$(RESULTS_DIR)/4_scan_swap.odb: $(SUM_DIR)/4_scan_swap.sum | $(REPORTS_DIR) $(LOG_DIR)
	$(call run_stage,4_scan_swap,scan_swap.tcl)
	cat $(REPORTS_DIR)/4_scan_swap.rpt

PLACE_SETTINGS := PLACE_DONT_USE_CELLS PLACE_DENSITY PLACE_SEED MIN_ROUTING_LAYER MAX_ROUTING_LAYER
$(eval $(call stage_sum,5_1_global_place,$(RESULTS_DIR)/4_scan_swap.odb $(SDC_FILE) $(SCRIPTS_DIR)/global_place.tcl \
  $(SCRIPTS_DIR)/constraints.tcl $(LIBRARY_INPUTS) $(SET_RC_TCL),$(PLACE_SETTINGS)))
$(RESULTS_DIR)/5_1_global_place.odb: $(SUM_DIR)/5_1_global_place.sum | $(REPORTS_DIR) $(LOG_DIR)
	$(call run_stage,5_1_global_place,global_place.tcl)
	cat $(REPORTS_DIR)/5_1_global_place.rpt

SCAN_SETTINGS := SCAN_CHAINS SCAN_BANDS LOCKUP_CELL SCAN_SYNC_FIRST_STAGE
$(eval $(call stage_sum,5_2_scan_stitch,$(RESULTS_DIR)/5_1_global_place.odb $(SDC_FILE) $(SCRIPTS_DIR)/scan_stitch.tcl \
  $(SCRIPTS_DIR)/constraints.tcl $(SCRIPTS_DIR)/checks.tcl $(LIBRARY_INPUTS) $(SET_RC_TCL),$(SCAN_SETTINGS) MACRO_CHANNEL))
$(RESULTS_DIR)/5_2_scan_stitch.odb: $(SUM_DIR)/5_2_scan_stitch.sum | $(REPORTS_DIR) $(LOG_DIR)
	$(call run_stage,5_2_scan_stitch,scan_stitch.tcl)
	cat $(REPORTS_DIR)/5_2_scan_stitch.rpt

$(eval $(call stage_sum,6_detail_place,$(RESULTS_DIR)/5_2_scan_stitch.odb $(SDC_FILE) $(SCRIPTS_DIR)/detail_place.tcl \
  $(SCRIPTS_DIR)/constraints.tcl $(SCRIPTS_DIR)/checks.tcl $(LIBRARY_INPUTS) $(SET_RC_TCL),PLACE_DONT_USE_CELLS MACRO_CHANNEL))
$(RESULTS_DIR)/6_detail_place.odb: $(SUM_DIR)/6_detail_place.sum | $(REPORTS_DIR) $(LOG_DIR)
	$(call run_stage,6_detail_place,detail_place.tcl)
	cat $(REPORTS_DIR)/6_detail_place.rpt
	head -4 $(REPORTS_DIR)/6_timing.rpt

# CLOCK TREE AND ROUTING
# Both corners are loaded from here on.
CORNER_INPUTS := $(TECH_LEF) $(SC_LEF) $(LIB_FILES) $(FAST_LIB_FILES) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) \
  $(SCRIPTS_DIR)/corners.tcl $(SCRIPTS_DIR)/constraints.tcl $(SCRIPTS_DIR)/report.tcl $(SET_RC_TCL) $(SDC_FILE)
REPAIR_SETTINGS := PLACE_DONT_USE_CELLS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER

CTS_SETTINGS := PORT_BUFFER CTS_BUFFERS CTS_ROOT_BUFFER CTS_GATE_BUFFER CTS_MACRO_BUFFER CTS_MAX_SKEW CTS_TRUNK_LAYERS CTS_TRUNK_WIDTH \
  CTS_TRUNK_LEVELS
$(eval $(call stage_sum,7_cts,$(RESULTS_DIR)/6_detail_place.odb $(SCRIPTS_DIR)/cts.tcl $(CORNER_INPUTS),$(CTS_SETTINGS) $(REPAIR_SETTINGS)))
$(RESULTS_DIR)/7_cts.odb: $(SUM_DIR)/7_cts.sum | $(REPORTS_DIR) $(LOG_DIR)
	$(call run_stage,7_cts,cts.tcl)
	cat $(REPORTS_DIR)/7_cts.rpt

$(eval $(call stage_sum,8_global_route,$(RESULTS_DIR)/7_cts.odb $(SCRIPTS_DIR)/global_route.tcl $(CORNER_INPUTS),\
  GRT_LAYER_ADJUSTMENTS GRT_CONGESTION_ITERATIONS CTS_TRUNK_LAYERS $(REPAIR_SETTINGS)))
$(RESULTS_DIR)/8_global_route.odb: $(SUM_DIR)/8_global_route.sum | $(REPORTS_DIR) $(LOG_DIR)
	$(call run_stage,8_global_route,global_route.tcl)
	cat $(REPORTS_DIR)/8_global_route.rpt

export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
$(eval $(call stage_sum,9_route,$(RESULTS_DIR)/8_global_route.odb $(SCRIPTS_DIR)/route.tcl $(CORNER_INPUTS) $(RCX_RULES),\
  DRT_END_ITERATION FILL_CELLS CTS_TRUNK_LAYERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(RESULTS_DIR)/9_route.odb: $(SUM_DIR)/9_route.sum | $(REPORTS_DIR) $(LOG_DIR)
	$(call run_stage,9_route,route.tcl)
	cat $(REPORTS_DIR)/9_route.rpt
	$(call stream_gds,9_gds)

# GDS
# The routed DEF with the kit's cell layouts. The fakeram macros have no layout in the kit and
# stay black boxes.
GDS_FILES := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_BLACK_BOXES := $(MACROS)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES GDS_BLACK_BOXES
define stream_gds
	/usr/bin/time -f '$(1) %e s %M kB' -o $(LOG_DIR)/$(1).time \
	  $(STREAM_GDS) $(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.gds $(KLAYOUT_TECH) \
	  > $(LOG_DIR)/$(1).log 2>&1 || { rm -f $(RESULTS_DIR)/final.gds; tail -20 $(LOG_DIR)/$(1).log; exit 1; }
	tee -a $(LOG_DIR)/$(1).log < $(LOG_DIR)/$(1).time
endef

# ECO
# Repairs what the routed design still misses, and writes final.def and final.gds again.
$(eval $(call stage_sum,10_eco,$(RESULTS_DIR)/9_route.odb $(SCRIPTS_DIR)/eco.tcl $(SCRIPTS_DIR)/stream_gds.py \
  $(CORNER_INPUTS) $(RCX_RULES) $(GDS_FILES),ECO_HOLD_SLACK_MARGIN ECO_HOLD_BUFFER ECO_SETUP_ROUNDS DRT_END_ITERATION FILL_CELLS $(REPAIR_SETTINGS)))
$(RESULTS_DIR)/10_eco.odb: $(SUM_DIR)/10_eco.sum | $(REPORTS_DIR) $(LOG_DIR)
	$(call run_stage,10_eco,eco.tcl)
	cat $(REPORTS_DIR)/10_eco.rpt
	$(call stream_gds,10_gds)

# VIEWS
# Each corner's Liberty is written in a session of its own, from the constraints without
# set_driving_cell, which the model would add to every input arc.
VIEWS_DIR := $(RESULTS_DIR)/views
FINAL_STAGE ?= 10_eco
export VIEWS_DIR FINAL_STAGE
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),_slow.lib _fast.lib .lef .v .spef)
views: $(VIEWS)
$(VIEWS_DIR):
	mkdir -p $@

$(VIEWS_DIR)/$(DESIGN_NAME)_model.sdc: $(SDC_FILE) | $(VIEWS_DIR)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/$(FINAL_STAGE).odb $(VIEWS_DIR)/$(DESIGN_NAME)_model.sdc $(SCRIPTS_DIR)/views.tcl
	VIEW_CORNER=$* SDC_FILE=$(VIEWS_DIR)/$(DESIGN_NAME)_model.sdc $(call run_stage,11_views_$*,views.tcl)

$(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v .spef): $(VIEWS_DIR)/$(DESIGN_NAME)_slow.lib

# PICTURE
$(RESULTS_DIR)/6_detail_place.png: $(RESULTS_DIR)/6_detail_place.odb $(SCRIPTS_DIR)/picture.tcl
	PICTURE_DEF=$(abspath $(RESULTS_DIR)/6_detail_place.def) PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(DRAW) $(SCRIPTS_DIR)/picture.tcl > $(LOG_DIR)/6_picture.log 2>&1 || { tail -20 $(LOG_DIR)/6_picture.log; exit 1; }

$(RESULTS_DIR)/final.png: $(RESULTS_DIR)/$(FINAL_STAGE).odb $(SCRIPTS_DIR)/picture_route.tcl
	PICTURE_DEF=$(abspath $(RESULTS_DIR)/final.def) PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  $(DRAW) $(SCRIPTS_DIR)/picture_route.tcl > $(LOG_DIR)/10_picture.log 2>&1 || { tail -20 $(LOG_DIR)/10_picture.log; exit 1; }

# EQUIVALENCE
# The scan-stitched netlist against the RTL, with scan_en held low and the scan outputs taken off
# both. EQUIV_NETLIST names another netlist to prove.
EQUIV_NETLIST ?= $(RESULTS_DIR)/5_2_scan_stitch.v
EQUIV_DIR ?= $(BUILD_DIR)/equiv
export EQUIV_WALL_S ?= 300
equiv: $(RESULTS_DIR)/5_2_scan_stitch.odb
	$(EQUIVALENCE) $(EQUIV_NETLIST) $(RESULTS_DIR)/1_synth_stages $(EQUIV_DIR)

# SURVIVING MUTANTS
# Mutants of the sign-off's draw as patches, each proved against the frozen RTL at its unit's ports
# from reset. The two survivors that close must prove equal, and three mutants that the bench
# catches must be shown to differ. Survivors 1 and 107 stay undecided and are not run here.
MUTANTS_EQUAL := m025_merge_stage_enable m096_seq_counting_reset
MUTANTS_DIFFER := m000_flow_out_issue m002_seq_load_request m092_seed_window_gate
MUTANT_DIR := $(BUILD_DIR)/mutproof
.PHONY: mutant_proofs
mutant_proofs:
	@failed=0; \
	for name in $(MUTANTS_EQUAL) $(MUTANTS_DIFFER); do \
	  expected=$$(case " $(MUTANTS_EQUAL) " in *" $$name "*) echo 0 ;; *) echo 1 ;; esac); \
	  bash scripts/mutant_proof.sh tests/cases/mutants/$$name.patch $(MUTANT_DIR)/$$name > $(MUTANT_DIR)_$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq $$expected ]; then echo "PASS $$name: $$(tail -1 $(MUTANT_DIR)_$$name.log)"; \
	  else echo "FAIL $$name: exit $$status, expected $$expected: $$(tail -1 $(MUTANT_DIR)_$$name.log)"; failed=1; fi; \
	done; \
	exit $$failed

# SIGN-OFF
# The sign-off command on the routed design after the ECO stage, then the own measurements on the
# final netlist with its extracted parasitics, the power view, the view check with its bad case,
# and the steps that follow. Each runs whatever the others give. A run whose figures are to become
# the record is started with SIGNOFF_ARGS=--record, and L6_SIGNOFF_ARGS=--record for the
# derivative.
SIGNOFF_ARGS ?=
FINAL_MEASURES := MEASURE_NETLIST=$(VIEWS_DIR)/$(DESIGN_NAME).v MEASURE_DEF=$(RESULTS_DIR)/final.def \
  INSERTION_DESIGN=$(RESULTS_DIR)/final.def INSERTION_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME).spef \
  POWER_DESIGN=$(RESULTS_DIR)/final.def POWER_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME).spef
.PHONY: signoff
signoff: final $(VIEWS) final_picture
	@status=0; \
	signoff run signoff/$(DESIGN_NAME).toml -j $(NUM_THREADS) -D flow=$(BUILD_DIR) --out build/signoff/$(DESIGN_NAME) $(SIGNOFF_ARGS) \
	  || status=1; \
	$(MAKE) --no-print-directory measure $(FINAL_MEASURES) || status=1; \
	$(MAKE) --no-print-directory views_power $(FINAL_MEASURES) || status=1; \
	$(MAKE) --no-print-directory view_check || status=1; \
	$(MAKE) --no-print-directory views_bad || status=1; \
	$(foreach step,$(SIGNOFF_FOLLOWERS),$(MAKE) --no-print-directory $(step) || status=1;) \
	exit $$status

# POWER ON THE ROUTED LAYOUT
# The power measurement and its breakdown by unit alone, on the files that make signoff reads.
.PHONY: power_final power_breakdown_final
power_final power_breakdown_final: final $(VIEWS)
	$(MAKE) --no-print-directory $(patsubst %_final,%,$@) $(FINAL_MEASURES)

# The four-lane block's sign-off is followed by the netlist comparison with release 1.0, release
# 1.1's sign-off and the whole sign-off of the six-lane derivative. The derivative's settings file
# clears the list.
SIGNOFF_FOLLOWERS ?= release_netlist l6_signoff

# UNIT BENCH
# The handshakes of the configuration crossing cannot be seen at the ports, so they have a bench of
# their own, run with the register clock at its own period and ten times slower.
UNIT_DIR := $(BUILD_DIR)/unit
UNIT_CDC_SOURCES := tb/unit/fb_cfg_cdc_tb.sv rtl/fb_cfg_cdc.sv rtl/fb_sync.sv rtl/fb_reset_sync.sv rtl/fb_clock_gate.sv \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
.PHONY: unit
unit:
	rm -rf $(UNIT_DIR)/cdc && mkdir -p $(UNIT_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -j $(NUM_THREADS) \
	  --top fb_cfg_cdc_tb -Mdir $(UNIT_DIR)/cdc $(UNIT_CDC_SOURCES) > $(UNIT_DIR)/cdc_build.log 2>&1 \
	  || { tail -20 $(UNIT_DIR)/cdc_build.log; exit 1; }
	@status=0; \
	for period in 5000 50000; do for seed in 1 2; do \
	  timeout 600 $(UNIT_DIR)/cdc/Vfb_cfg_cdc_tb +cfg_period=$$period +verilator+seed+$$seed \
	    > $(UNIT_DIR)/cdc_$${period}_$$seed.log 2>&1; \
	  if grep -q "^BENCH PASS" $(UNIT_DIR)/cdc_$${period}_$$seed.log; then echo "PASS cdc period $$period seed $$seed"; \
	  else echo "FAIL cdc period $$period seed $$seed"; grep -m3 "ERROR\|BENCH FAIL" $(UNIT_DIR)/cdc_$${period}_$$seed.log; status=1; fi; \
	done; done; exit $$status

# CONTINUOUS INTEGRATION
# Every step runs, whatever failed before it. Coverage runs from RTL freeze on. The steps run in
# four lanes side by side, each with four threads, and each lane writes one verdict a step. The
# six-lane derivative's flow steps follow the four-lane block's, and its function checks lead the
# lane of the short checks, so that no fifth lane competes for the cores. The fault runs follow
# the power runs' bad inputs in that lane, since both use the four-lane bench build.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_LANE_COUNTS := 3 5 6
CI_LANE_flow := place equiv findings_bad early floorplan floorplan_bad fakeram_arcs l6_place l6_equiv l6_early l6_floorplan \
  l6_floorplan_bad
CI_LANE_function := function l6_rtl lanes_3 lanes_5
CI_LANE_counts := relax_lanes relax_lanes_bad lanes_6
CI_LANE_checks := l6_function unit lanes seed_slot_proof seed_slot_proof_bad mutant_proofs power_frames_bad fault_runs
CI_LANES := flow function counts checks
CI_STEPS := $(foreach lane,$(CI_LANES),$(CI_LANE_$(lane)))
CI_THREADS := 4
.PHONY: ci $(addprefix ci_,$(CI_STEPS)) $(addprefix ci_lane_,$(CI_LANES))
CI_DIR := $(BUILD_DIR)/ci
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
FLOORPLAN_CHECK = openroad -exit -no_init -no_splash -threads 4 scripts/check_floorplan.tcl

ci:
	@rm -rf $(CI_DIR)/verdicts && mkdir -p $(CI_DIR)/verdicts
	-@$(MAKE) --no-print-directory -j $(words $(CI_LANES)) --output-sync=target $(addprefix ci_lane_,$(CI_LANES))
	@cat $(CI_DIR)/verdicts/*.txt; \
	passed=$$(cat $(CI_DIR)/verdicts/*.txt | grep -c '^PASS '); \
	failed=$$(cat $(CI_DIR)/verdicts/*.txt | grep -c '^FAIL '); \
	missing=$$(( $(words $(CI_STEPS)) - passed - failed )); \
	echo "ci: $$passed passed, $$((failed + missing)) failed"; \
	test $$failed -eq 0 && test $$missing -eq 0

define ci_lane
ci_lane_$(1):
	@for step in $$(CI_LANE_$(1)); do \
	  start=$$$$(date +%s); \
	  if $$(MAKE) --no-print-directory NUM_THREADS=$$(CI_THREADS) ci_$$$$step > $$(CI_DIR)/$$$$step.log 2>&1; then verdict=PASS; \
	  else verdict=FAIL; fi; \
	  tail -5 $$(CI_DIR)/$$$$step.log; \
	  echo "$$$$verdict $$$$step ($$$$(( $$$$(date +%s) - start )) s)" | tee -a $$(CI_DIR)/verdicts/$(1).txt; \
	done
endef
$(foreach lane,$(CI_LANES),$(eval $(call ci_lane,$(lane))))

ci_function:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) -D flow=$(BUILD_DIR) --only $(CI_CHECKS) --out build/signoff/ci_function

ci_unit: unit

ci_seed_slot_proof: seed_slot_proof

ci_seed_slot_proof_bad: seed_slot_proof_bad

ci_mutant_proofs: mutant_proofs

ci_power_frames_bad: power_frames_bad

ci_relax_lanes: relax_lanes

ci_fault_runs: fault_runs

ci_relax_lanes_bad: relax_lanes_bad

$(addprefix ci_lanes_,$(CI_LANE_COUNTS)): ci_lanes_%:
	$(MAKE) --no-print-directory lanes LANES_LIST=$*

ci_place: place

ci_equiv: equiv

ci_early: $(RESULTS_DIR)/6_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) -D flow=$(BUILD_DIR) --early $(RESULTS_DIR)/6_detail_place.def \
	  --out build/signoff/ci_early_$(DESIGN_NAME)

# A design's own settings file comes last, since it overrides the shared settings.
FLOORPLAN_SETTINGS_FILES := $(SCRIPTS_DIR)/settings.mk $(wildcard $(SCRIPTS_DIR)/$(DESIGN_NAME).mk)
ci_floorplan: $(RESULTS_DIR)/6_detail_place.odb
	FLOORPLAN_DEF=$(RESULTS_DIR)/6_detail_place.def FLOW_SETTINGS="$(FLOORPLAN_SETTINGS_FILES)" $(FLOORPLAN_CHECK)

# The check must fail on the bad case, and on each item that the case lists.
FLOORPLAN_BAD_CASE ?= tests/cases/floorplan_bad
ci_floorplan_bad: | $(CI_DIR)
	@FLOORPLAN_DEF=$(FLOORPLAN_BAD_CASE).def FLOW_SETTINGS="$(FLOORPLAN_BAD_CASE).mk $(wildcard $(SCRIPTS_DIR)/$(DESIGN_NAME).mk)" \
	  PENDING_FILE=/dev/null \
	  $(FLOORPLAN_CHECK) > $(CI_DIR)/floorplan_bad.log 2>&1; status=$$?; \
	cat $(CI_DIR)/floorplan_bad.log; \
	test $$status -eq 1 || { echo "the floorplan check exited $$status on the bad case, not 1"; exit 1; }; \
	test -s $(FLOORPLAN_BAD_CASE).fails || { echo "$(FLOORPLAN_BAD_CASE).fails lists no item"; exit 1; }; \
	missing=0; \
	for item in $$(cat $(FLOORPLAN_BAD_CASE).fails); do \
	  grep -q "^FAIL $$item:" $(CI_DIR)/floorplan_bad.log || { echo "no FAIL $$item on the bad case"; missing=1; }; \
	done; \
	exit $$missing

# The check of the reference's x sources must fail on each bad case and name each unknown source
# or read.
FINDINGS_BAD_CASE ?= tests/cases/ref_findings_bad.txt
FINDINGS_READ_BAD_CASE ?= tests/cases/ref_findings_read_bad.txt
ci_findings_bad: | $(CI_DIR)
	@$(CHECK_FINDINGS) $(FINDINGS_BAD_CASE) > $(CI_DIR)/findings_bad.log 2>&1; status=$$?; \
	cat $(CI_DIR)/findings_bad.log; \
	test $$status -eq 1 || { echo "the findings check exited $$status on the bad case, not 1"; exit 1; }; \
	for source in 'undriven u_relax.spare_bit' 'x u_warp_merge.blend_index'; do \
	  grep -qxF "$$source" $(CI_DIR)/findings_bad.log || { echo "the findings check did not name $$source"; exit 1; }; \
	done; \
	$(CHECK_FINDINGS) $(FINDINGS_READ_BAD_CASE) > $(CI_DIR)/findings_read_bad.log 2>&1; status=$$?; \
	cat $(CI_DIR)/findings_read_bad.log; \
	test $$status -eq 1 || { echo "the findings check exited $$status on the bad reads, not 1"; exit 1; }; \
	for read in 'rtl/fb_relax_stream.sv:640: this read of window' 'rtl/fb_warp_merge.sv:210: this read of line'; do \
	  grep -qF "$$read" $(CI_DIR)/findings_read_bad.log || { echo "the findings check did not name $$read"; exit 1; }; \
	done; \
	! grep -qF 'this read of word_data' $(CI_DIR)/findings_read_bad.log || { echo "the findings check named a known read"; exit 1; }

ci_fakeram_arcs: $(ADDITIONAL_LIBS)
	@status=0; \
	for macro in $(MACROS); do \
	  python3 scripts/fakeram_lib.py --check $(KIT_LIB_DIR)/$$macro.lib $(LIB_DIR)/$$macro.lib || status=1; \
	done; \
	exit $$status

$(CI_DIR):
	mkdir -p $@

# A script of one's own in the flow's environment, such as a look at a saved stage.
run_script:
	$(PLACE_AND_ROUTE) $(SCRIPT)

versions:
	@$(SYNTH_VERSION); $(PNR_VERSION); $(EQUIV_VERSION); $(DRAW_VERSION); $(STREAM_VERSION)

clean:
	rm -rf $(SUM_DIR) $(REPORTS_DIR) $(LOG_DIR) $(LIB_DIR) $(RESULTS_DIR)/1_synth_stages $(EQUIV_DIR)
	rm -f $(RESULTS_DIR)/*.v $(RESULTS_DIR)/*.odb $(RESULTS_DIR)/*.def $(RESULTS_DIR)/*.png $(RESULTS_DIR)/scan_chains.txt
	rm -f $(RESULTS_DIR)/*.spef $(RESULTS_DIR)/final.gds
	rm -rf $(VIEWS_DIR) $(BUILD_DIR)/view_check
	rm -f $(RESULTS_DIR)/11_abstract.lef

FORCE:

# OWN MEASUREMENTS
include scripts/measure.mk

# HAND-OFF VIEWS AND THEIR CHECK
include scripts/views.mk

# OTHER LANE COUNTS
include tb/lanes.mk

# SEEDING LINE BUFFER INDEX
include tb/seed_check.mk

# NETLIST OF THE RELEASED LAYOUT
include scripts/release_netlist.mk

# OTHER LANE COUNTS
include scripts/relax_lanes.mk
include scripts/lanes_signoff.mk
include flow/trial.mk

# SIX-LANE DERIVATIVE
include scripts/derivative.mk
