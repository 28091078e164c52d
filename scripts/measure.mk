# MEASUREMENTS
MEASURE_DIR := $(BUILD_DIR)/measure
MEASURE_TCL = openroad -exit -no_init -no_splash -threads $(NUM_THREADS)
MEASURE_NETLIST ?= $(RESULTS_DIR)/6_detail_place.v
MEASURE_DEF ?= $(RESULTS_DIR)/6_detail_place.def
SCAN_CHAIN_FILE ?= $(RESULTS_DIR)/scan_chains.txt
CELL_MODELS := $(MEASURE_DIR)/cell_models.v
SRAM_MODELS := tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv
MEASURES := cells scan_shift four_state insertion power seed_check

# BENCH AND ADAPTER
# The bench instantiates flameback_hdr, so a design under another name comes with an adapter of
# that name, which the design file lists ahead of the locked bench files. The own testbenches use
# the adapter too. Plusargs that every run in the design file carries (+lanes=6) go to every
# bench run here.
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["files"]))')
BENCH_PLUSARGS := $(shell python3 -c 'import json; runs = json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]; \
  print(" ".join(sorted(set.intersection(*(set(run.split()) for run in runs)))))')
DUT_ADAPTER := $(filter-out $(shell cat tb/bench.f),$(BENCH_FILES))
with_adapter = $(strip $(DUT_ADAPTER) $(1))

.PHONY: measure measure_bad $(MEASURES) $(addsuffix _bad,$(MEASURES)) four_state_netlist

# Every measurement runs, whatever failed before it.
measure measure_bad:
	@failed=0; \
	for item in $(if $(filter measure_bad,$@),$(addsuffix _bad,$(MEASURES)),$(MEASURES)); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$item; then echo "PASS $$item"; else echo "FAIL $$item"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$@: $$failed of $(words $(MEASURES)) failed"; \
	test $$failed -eq 0

$(MEASURE_DIR) $(MEASURE_DIR)/power:
	mkdir -p $@

$(CELL_MODELS): scripts/cell_models.py | $(MEASURE_DIR)
	python3 scripts/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

# $(call expect_failure,LOG,CASE_FAILS) follows a check run on a bad case, whose exit status is
# in the shell variable status: the check must have failed, and on every item that the case lists.
expect_failure = test $$status -ne 0 || { echo "the check passed on the bad case"; exit 1; }; \
  test -s $(2) || { echo "$(2) lists no item"; exit 1; }; \
  missing=0; \
  while read -r item; do grep -q "^FAIL $$item:" $(1) || { echo "no FAIL $$item on the bad case"; missing=1; }; done < $(2); \
  exit $$missing

# CELLS
CELLS_NETLIST ?= $(MEASURE_NETLIST)
CELLS_LEF := $(SC_LEF) $(ADDITIONAL_LEFS)

cells: $(CELLS_NETLIST)
	python3 scripts/check_cells.py $(CELLS_NETLIST) $(CELLS_LEF)

cells_bad: | $(MEASURE_DIR)
	@python3 scripts/check_cells.py tests/cases/cells_bad.v $(CELLS_LEF) > $(MEASURE_DIR)/cells_bad.log 2>&1; status=$$?; \
	cat $(MEASURE_DIR)/cells_bad.log; \
	$(call expect_failure,$(MEASURE_DIR)/cells_bad.log,tests/cases/cells_bad.fails)

# SCAN SHIFT
# Every chain is loaded and unloaded in shift mode on the netlist. The chain lengths come from
# the stitching's chain order and are written afresh for each run, since the order file can be
# given from another build.
SCAN_NETLIST ?= $(MEASURE_NETLIST)
SCAN_CHAINS_PKG := $(MEASURE_DIR)/scan_chains_pkg.sv
SCAN_SHIFT_FILES = $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_CHAINS_PKG) scripts/scan_shift_tb.sv

scan_shift: $(SCAN_NETLIST) $(SCAN_CHAIN_FILE) $(CELL_MODELS) $(DUT_ADAPTER)
	python3 scripts/scan_shift.py table $(SCAN_CHAIN_FILE) $(SCAN_CHAINS_PKG)
	@$(call SIMULATE_GATES,scan_shift_tb,$(call with_adapter,$(SCAN_NETLIST)) $(SCAN_SHIFT_FILES)) > $(MEASURE_DIR)/scan_shift.log 2>&1; \
	status=$$?; grep -E "^(chain|scan_shift|ERROR)" $(MEASURE_DIR)/scan_shift.log; \
	test $$status -eq 0 && grep -q "^scan_shift: PASS" $(MEASURE_DIR)/scan_shift.log

# The bad case swaps the scan inputs of two flops in a copy of the netlist.
scan_shift_bad: $(SCAN_NETLIST) $(SCAN_CHAIN_FILE) $(CELL_MODELS) $(DUT_ADAPTER)
	python3 scripts/scan_shift.py table $(SCAN_CHAIN_FILE) $(SCAN_CHAINS_PKG)
	python3 scripts/scan_shift.py break $(SCAN_CHAIN_FILE) tests/cases/scan_shift_bad.txt $(SCAN_NETLIST) \
	  $(MEASURE_DIR)/scan_shift_bad.v
	@$(call SIMULATE_GATES,scan_shift_tb,$(call with_adapter,$(MEASURE_DIR)/scan_shift_bad.v) $(SCAN_SHIFT_FILES)) \
	  > $(MEASURE_DIR)/scan_shift_bad.log 2>&1; status=$$?; \
	grep -E "^(chain|scan_shift)" $(MEASURE_DIR)/scan_shift_bad.log; \
	test $$status -ne 0 && grep -q "scan_shift: FAIL" $(MEASURE_DIR)/scan_shift_bad.log \
	  || { echo "the scan shift passed on the broken netlist"; exit 1; }

# FOUR-STATE SIMULATION
FOUR_STATE_FILES = $(SRAM_MODELS) $(CELL_MODELS) scripts/four_state_tb.sv

four_state: $(RTL_FILES) $(CELL_MODELS) $(DUT_ADAPTER)
	@$(call SIMULATE,four_state_tb,$(call with_adapter,$(RTL_FILES)) $(FOUR_STATE_FILES)) > $(MEASURE_DIR)/four_state.log 2>&1; \
	status=$$?; grep -E "ns: |^FAIL|^four_state|ERROR" $(MEASURE_DIR)/four_state.log; \
	test $$status -eq 0 && grep -q "^four_state: PASS" $(MEASURE_DIR)/four_state.log

# The same on the netlist, where the cell models may spread unknowns that the RTL does not.
four_state_netlist: $(MEASURE_NETLIST) $(CELL_MODELS) $(DUT_ADAPTER)
	@$(call SIMULATE_GATES,four_state_tb,$(call with_adapter,$(MEASURE_NETLIST)) $(FOUR_STATE_FILES)) > $(MEASURE_DIR)/four_state_netlist.log 2>&1; \
	status=$$?; grep -E "ns: |^FAIL|^four_state|ERROR" $(MEASURE_DIR)/four_state_netlist.log; \
	test $$status -eq 0 && grep -q "^four_state: PASS" $(MEASURE_DIR)/four_state_netlist.log

four_state_bad: $(CELL_MODELS)
	@$(call SIMULATE,four_state_tb,tests/cases/four_state_bad.sv $(FOUR_STATE_FILES)) > $(MEASURE_DIR)/four_state_bad.log 2>&1; \
	status=$$?; grep -E "^FAIL|^four_state" $(MEASURE_DIR)/four_state_bad.log; \
	$(call expect_failure,$(MEASURE_DIR)/four_state_bad.log,tests/cases/four_state_bad.fails)

# INSERTION DELAY
# A database after the clock tree, at the slow and the fast corner. INSERTION_SPEF names extracted
# parasitics, and without it they are estimated from placement. The layout tool's own database
# (.odb) is read only by that tool, so give it as INSERTION_TOOL = $(PLACE_AND_ROUTE).
INSERTION_DESIGN ?= $(RESULTS_DIR)/7_cts.def
INSERTION_SDC ?= $(SDC_FILE)
INSERTION_SPEF ?=
INSERTION_TOOL ?= $(MEASURE_TCL)

# run_insertion DESIGN SDC NAME: both corners, each with its own log and sink report.
define run_insertion
	@status=0; \
	for corner in SS FF; do \
	  INSERTION_DESIGN=$(1) INSERTION_SDC=$(2) INSERTION_SPEF=$(INSERTION_SPEF) INSERTION_CORNER=$$corner \
	  INSERTION_REPORT=$(MEASURE_DIR)/$(3)_$$corner.rpt \
	    $(INSERTION_TOOL) scripts/check_insertion.tcl > $(MEASURE_DIR)/$(3)_$$corner.log 2>&1 || status=1; \
	  grep -E "^(corner|PASS|FAIL|check_insertion)" $(MEASURE_DIR)/$(3)_$$corner.log; \
	done
endef

insertion: $(INSERTION_DESIGN) $(ADDITIONAL_LIBS) | $(MEASURE_DIR)
	$(call run_insertion,$(INSERTION_DESIGN),$(INSERTION_SDC),insertion); \
	exit $$status

# The bad case is a clock of 28 buffers without SRAMs, which misses at the slow corner. Its netlist
# is linked by the design's name, and its module keeps the four-lane block's name for every design.
insertion_bad: override DESIGN_NAME := flameback_hdr
insertion_bad: $(ADDITIONAL_LIBS) | $(MEASURE_DIR)
	$(call run_insertion,tests/cases/insertion_bad.v,tests/cases/insertion_bad.sdc,insertion_bad); \
	$(call expect_failure,$(MEASURE_DIR)/insertion_bad_SS.log,tests/cases/insertion_bad.fails)

# POWER
# Each bench run is simulated on the netlist with its nets dumped, the dump is reduced to a SAIF
# over the run's load window, and the power at the slow corner is read from the layout with
# POWER_SPEF or, without it, with parasitics estimated from placement.
# A chip starts with its registers and SRAM words at some value, never unknown, and the activity
# script counts no toggle into or out of an unknown. The netlist therefore runs in two states from
# contents drawn from each seed of POWER_SEEDS, every run with every seed, and every seed must meet
# the limits; the check gives the mean and the spread. A seed of x runs the netlist in four states
# from unknowns, as the release 1.0 figures were first taken.
# The runs are those of the power frames (verification notes, Power runs): full load, partial load
# and idle, in that order. The frames of releases 1.0 to 1.3 are measured with
# POWER_RUNS="workload partial idle".
POWER_RUNS ?= power_full power_partial power_idle
POWER_SEEDS ?= 1 2 3
POWER_CASES = $(foreach seed,$(POWER_SEEDS),$(foreach run,$(POWER_RUNS),$(run)_s$(seed)))
POWER_DIR := $(MEASURE_DIR)/power
POWER_NETLIST ?= $(MEASURE_NETLIST)
POWER_DESIGN ?= $(MEASURE_DEF)
POWER_SPEF ?=
POWER_LIMITS ?=
POWER_REFERENCE ?=
power_run = $(word 1,$(subst _s, ,$(1)))
power_seed = $(word 2,$(subst _s, ,$(1)))

# Each step depends on the sum of its inputs and of the names given, so that another netlist or
# layout redoes the runs even where its files are older than the results.
POWER_SIM_INPUTS = $(POWER_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) $(BENCH_FILES) scripts/power_dump.sv \
  scripts/activity.py scripts/netlist.py $(TOOLS_DIR)/tools.mk
POWER_LAYOUT_INPUTS = $(POWER_DESIGN) $(POWER_SPEF) $(SDC_FILE) $(ADDITIONAL_LIBS) scripts/measure_power.tcl
$(eval $(call stage_sum,power_activity,$(POWER_SIM_INPUTS),POWER_NETLIST))
$(eval $(call stage_sum,power_layout,$(POWER_LAYOUT_INPUTS),POWER_DESIGN POWER_SPEF))

# Behind an adapter the netlist lies one level further down, in fb_tb.dut.dut, and is dumped and
# read there. The SAIF keeps the name fb_tb.dut, under which the power analysis reads it.
POWER_SIM_FILES = $(POWER_NETLIST) $(CELL_MODELS) $(SRAM_MODELS) $(BENCH_FILES) scripts/power_dump.sv
POWER_DUMP_LEVELS := $(if $(DUT_ADAPTER),+activity_levels=2)
ACTIVITY_SCOPE := $(if $(DUT_ADAPTER),--scope fb_tb.dut.dut)
power_plusargs = $(strip +test=$(call power_run,$(1)) $(BENCH_PLUSARGS) +activity=$(2) $(POWER_DUMP_LEVELS))
activity_options = $(strip $(ACTIVITY_SCOPE) $(if $(filter x,$(call power_seed,$(1))),,--max-unknown 0))

$(POWER_DIR)/%.vcd: $(SUM_DIR)/power_activity.sum | $(POWER_DIR)
	$(if $(filter x,$(call power_seed,$*)),$(call SIMULATE_GATES,fb_tb,$(POWER_SIM_FILES) \
	  $(call power_plusargs,$*,$@)),$(call SIMULATE_GATES_RANDOM,fb_tb,$(POWER_SIM_FILES) \
	  $(call power_plusargs,$*,$@),$(call power_seed,$*),$(DESIGN_NAME))) > $(POWER_DIR)/$*.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$*.log; exit 1; }
	@grep -E "^(BENCH|FIGURE)" $(POWER_DIR)/$*.log; grep -q "^BENCH PASS" $(POWER_DIR)/$*.log

# The dumps are large and go once their SAIF is written, and the SAIF is kept. A run from drawn
# contents may leave no net unknown.
.SECONDARY: $(foreach case,$(POWER_CASES),$(POWER_DIR)/$(case).saif)

$(POWER_DIR)/%.saif: $(POWER_DIR)/%.vcd
	python3 scripts/activity.py $< $(POWER_DIR)/$*.log $(POWER_NETLIST) $@ \
	  $(call activity_options,$*) --unknown-list $(POWER_DIR)/$*.unknown
	rm -f $<

$(POWER_DIR)/%.power: $(POWER_DIR)/%.saif $(SUM_DIR)/power_layout.sum
	POWER_RUN=$* POWER_DESIGN=$(POWER_DESIGN) POWER_SDC=$(SDC_FILE) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$< \
	  POWER_RESULT=$@ $(MEASURE_TCL) scripts/measure_power.tcl > $(POWER_DIR)/$*.power.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/$*.power.log; exit 1; }
	@grep -E "^$*: " $(POWER_DIR)/$*.power.log

# POWER_LIMITS (RUN=SHARE ...) tightens the limits, and POWER_REFERENCE names a folder of results
# of another build whose full-load and idle power may rise by no more than 1%.
POWER_CHECK_ARGS = $(foreach limit,$(POWER_LIMITS),--limit $(limit)) $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE))
power: $(foreach case,$(POWER_CASES),$(POWER_DIR)/$(case).power)
	python3 scripts/check_power.py $(POWER_CHECK_ARGS) $^ > $(POWER_DIR)/check.log; status=$$?; cat $(POWER_DIR)/check.log; \
	  exit $$status

# POWER BREAKDOWN
# Not a check: each run's power by unit and by class of cell, for the run records, from the
# contents of BREAKDOWN_SEED. The ratios are also taken with the SRAM pins at half and at twice
# the abstract models' capacitance, to show how far those loads move them.
BREAKDOWN_SEED ?= 1
BREAKDOWN_CASES = $(foreach run,$(POWER_RUNS),$(run)_s$(BREAKDOWN_SEED))
$(POWER_DIR)/%.instances.csv: $(POWER_DIR)/%.saif $(SUM_DIR)/power_layout.sum
	POWER_RUN=$* POWER_DESIGN=$(POWER_DESIGN) POWER_SDC=$(SDC_FILE) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$< \
	  POWER_RESULT=$(POWER_DIR)/$*.breakdown POWER_INSTANCES=$@ $(MEASURE_TCL) scripts/measure_power.tcl \
	  > $(POWER_DIR)/$*.breakdown.log 2>&1 || { tail -20 $(POWER_DIR)/$*.breakdown.log; exit 1; }

.PHONY: power_breakdown
power_breakdown: $(foreach case,$(BREAKDOWN_CASES),$(POWER_DIR)/$(case).instances.csv)
	python3 scripts/power_breakdown.py $^ --netlist $(POWER_NETLIST) --lef $(CELLS_LEF) > $(POWER_DIR)/breakdown_s$(BREAKDOWN_SEED).txt; \
	  status=$$?; cat $(POWER_DIR)/breakdown_s$(BREAKDOWN_SEED).txt; exit $$status

PIN_SCALES := 0.5 2
.PHONY: power_pin_loads
power_pin_loads: $(foreach scale,$(PIN_SCALES),$(POWER_DIR)/pins_x$(scale)/check.log)

$(POWER_DIR)/pins_x%/check.log: $(foreach case,$(BREAKDOWN_CASES),$(POWER_DIR)/$(case).saif) $(SUM_DIR)/power_layout.sum \
  scripts/scale_pin_caps.py
	mkdir -p $(@D)
	for lib in $(ADDITIONAL_LIBS); do python3 scripts/scale_pin_caps.py $$lib $(@D)/$$(basename $$lib) $* || exit 1; done
	for case in $(BREAKDOWN_CASES); do \
	  POWER_RUN=$$case POWER_DESIGN=$(POWER_DESIGN) POWER_SDC=$(SDC_FILE) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$(POWER_DIR)/$$case.saif \
	    POWER_RESULT=$(@D)/$$case.power ADDITIONAL_LIBS="$(addprefix $(@D)/,$(notdir $(ADDITIONAL_LIBS)))" \
	    $(MEASURE_TCL) scripts/measure_power.tcl > $(@D)/$$case.power.log 2>&1 || { tail -20 $(@D)/$$case.power.log; exit 1; }; \
	done
	python3 scripts/check_power.py $(foreach case,$(BREAKDOWN_CASES),$(@D)/$(case).power) > $@.new; status=$$?; cat $@.new; \
	  mv $@.new $@; exit $$status

# The bad cases are results that miss both limits, and an activity dump with a net left unknown,
# which a run from drawn contents may not have.
power_bad: | $(MEASURE_DIR)
	@python3 scripts/check_power.py $(foreach run,power_full power_partial power_idle,tests/cases/power_bad_$(run).power) \
	  > $(MEASURE_DIR)/power_bad.log 2>&1; status=$$?; \
	python3 scripts/activity.py tests/cases/activity_bad.vcd tests/cases/activity_bad.log tests/cases/activity_bad.v \
	  $(MEASURE_DIR)/activity_bad.saif --max-unknown 0 >> $(MEASURE_DIR)/power_bad.log 2>&1 \
	  && echo "PASS activity: the dump with an unknown net was taken" >> $(MEASURE_DIR)/power_bad.log \
	  || echo "FAIL activity: the dump with an unknown net was refused" >> $(MEASURE_DIR)/power_bad.log; \
	cat $(MEASURE_DIR)/power_bad.log; \
	$(call expect_failure,$(MEASURE_DIR)/power_bad.log,tests/cases/power_bad.fails)

# SEEDING LINE BUFFER CHECK
# The check's own makefile takes its files and runs from design.json. Those of another design file
# are set here with override, which the plain assignments there leave in place. Behind the adapter
# the bad case forces the index one level further down.
ifneq ($(DESIGN_FILE),design.json)
override SEED_CHECK_SOURCES := $(SRAM_MODELS) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(RTL_FILES) \
  $(filter-out tb/fb_seed_checks.sv,$(BENCH_FILES)) tb/fb_seed_checks.sv tests/cases/seed_slot_bad_l6.sv
override SEED_CHECK_TESTS := $(shell python3 -c 'import json; \
  print(" ".join(run.replace(" ", ",") for run in json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))')
override SEED_CHECK_BAD_TEST := +test=partial $(BENCH_PLUSARGS)
endif
