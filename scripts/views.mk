# HAND-OFF VIEWS
# Beside the timing models, abstract, netlist and parasitics of the VIEWS section: the GDS, the
# stand-alone constraints of each mode and the scan chain order, then the view check. The power
# figures rest on the power measurements, so they have a target of their own, views_power,
# which the sign-off runs after the measurements.
VIEW_MODES := func shift
VIEW_NAME := $(VIEWS_DIR)/$(DESIGN_NAME)
VIEW_CORNERS := slow fast
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN_NAME)_$(mode)_$(corner).sdc))
VIEW_EXTRAS := $(VIEW_NAME).gds $(VIEW_NAME)_scan_chains.txt $(addprefix $(VIEWS_DIR)/,$(VIEW_SDCS))
.PHONY: views_power view_check views_bad view_files
views: $(VIEW_EXTRAS) view_check
view_files: $(VIEWS) $(VIEW_EXTRAS)

# The sign-off needs the views built, and checks them after its own run, whatever that gives.
signoff: $(VIEW_EXTRAS)

$(VIEW_NAME).gds: $(RESULTS_DIR)/$(FINAL_STAGE).odb | $(VIEWS_DIR)
	cp $(RESULTS_DIR)/final.gds $@

$(VIEW_NAME).lef: $(VIEW_NAME)_slow.lib scripts/abstract_lef.py
	python3 scripts/abstract_lef.py $(RESULTS_DIR)/11_abstract.lef $@

# The project's constraints with each clock's reference register, as the sign-off's timer finds it
# on the routed layout at one corner, in a file for each mode and corner.
# view_sdc MODE CORNER
define view_sdc
$(VIEW_NAME)_$(1)_$(2).sdc: constraints/$(SDC_NAME)_$(1).sdc $(RESULTS_DIR)/$(FINAL_STAGE).odb scripts/view_sdc.tcl $(CORNER_INPUTS) \
  | $(VIEWS_DIR) $(LOG_DIR)
	VIEW_DEF=$(RESULTS_DIR)/final.def VIEW_SPEF=$(RESULTS_DIR)/$(FINAL_STAGE).spef VIEW_SOURCE_SDC=$$< VIEW_SDC=$$@ VIEW_CORNER=$(2) \
	  $(MEASURE_TCL) scripts/view_sdc.tcl > $(LOG_DIR)/11_views_$(1)_$(2)_sdc.log 2>&1 || { tail -20 $(LOG_DIR)/11_views_$(1)_$(2)_sdc.log; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc,$(mode),$(corner)))))

$(VIEW_NAME)_scan_chains.txt: $(VIEW_NAME).v scripts/scan_chain_view.py
	python3 scripts/scan_chain_view.py $< $(SCAN_CHAINS) $@

POWER_RESULTS = $(foreach case,$(POWER_CASES),$(POWER_DIR)/$(case).power)
views_power: $(VIEW_NAME)_power.rst

$(VIEW_NAME)_power.rst: $(POWER_RESULTS) scripts/power_view.py scripts/check_power.py | $(VIEWS_DIR)
	python3 scripts/power_view.py $(POWER_RESULTS) $@

# VIEW CHECK
# The port slacks of the project's constraints are timed once, those of the views' constraints
# whenever these change. CHECKED_VIEWS names another folder of views to check, with its own
# CHECK_OUT. A table that can't be made leaves its item to fail.
VIEW_CHECK_DIR := $(BUILD_DIR)/view_check
CHECKED_VIEWS ?= $(VIEWS_DIR)
CHECK_OUT ?= $(VIEW_CHECK_DIR)/views
SLACK_RUNS := $(foreach mode,$(VIEW_MODES),$(mode)_slow $(mode)_fast)
VIEW_CHECK_TABLES = $(SLACK_RUNS:%=$(VIEW_CHECK_DIR)/project/%.txt) $(SLACK_RUNS:%=$(CHECK_OUT)/%.txt) $(CHECK_OUT)/lef_pins.txt

# port_slacks CORNER SDC
define port_slacks
	mkdir -p $(@D)
	PORT_SLACK_DEF=$(RESULTS_DIR)/final.def PORT_SLACK_SPEF=$(VIEW_NAME).spef PORT_SLACK_SDC=$(2) PORT_SLACK_CORNER=$(1) \
	  PORT_SLACK_RESULT=$@ $(MEASURE_TCL) scripts/port_slacks.tcl > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }
endef

define slack_rules
$(VIEW_CHECK_DIR)/project/%_$(1).txt: constraints/$(SDC_NAME)_%.sdc $(RESULTS_DIR)/$(FINAL_STAGE).odb $(VIEW_NAME).spef scripts/port_slacks.tcl
	$$(call port_slacks,$(1),$$<)

$(CHECK_OUT)/%_$(1).txt: $(CHECKED_VIEWS)/$(DESIGN_NAME)_%_$(1).sdc $(RESULTS_DIR)/$(FINAL_STAGE).odb $(VIEW_NAME).spef scripts/port_slacks.tcl
	$$(call port_slacks,$(1),$$<)
endef
$(foreach corner,slow fast,$(eval $(call slack_rules,$(corner))))

$(CHECK_OUT)/lef_pins.txt: $(CHECKED_VIEWS)/$(DESIGN_NAME).lef $(RESULTS_DIR)/$(FINAL_STAGE).odb scripts/lef_pins.tcl
	mkdir -p $(@D)
	LEF_PINS_LEF=$< LEF_PINS_DEF=$(RESULTS_DIR)/final.def LEF_PINS_RESULT=$@ $(MEASURE_TCL) scripts/lef_pins.tcl \
	  > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }

view_check: $(VIEWS) $(VIEW_EXTRAS)
	-@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(VIEW_CHECK_TABLES)
	@python3 scripts/check_views.py --lef-table $(CHECK_OUT)/lef_pins.txt \
	  --liberty $(CHECKED_VIEWS)/$(DESIGN_NAME)_slow.lib $(CHECKED_VIEWS)/$(DESIGN_NAME)_fast.lib \
	  --model-sdc $(VIEW_NAME)_model.sdc --config $(SIGNOFF_CONFIG) \
	  --sdc $(addprefix $(CHECKED_VIEWS)/,$(VIEW_SDCS)) --slacks $(VIEW_CHECK_DIR)/project $(CHECK_OUT) \
	  --chains $(CHECKED_VIEWS)/$(DESIGN_NAME)_scan_chains.txt $(SCAN_CHAIN_FILE) --chain-count $(SCAN_CHAINS)

# The check must fail on a copy of the views with one fault for each item, and name every item.
VIEWS_BAD_CASE ?= tests/cases/views_bad
VIEWS_BAD_DIR := $(VIEW_CHECK_DIR)/bad
views_bad: $(VIEWS) $(VIEW_EXTRAS)
	rm -rf $(VIEWS_BAD_DIR)
	python3 scripts/break_views.py $(VIEWS_BAD_CASE).txt $(VIEWS_DIR) $(VIEWS_BAD_DIR)/views $(DESIGN_NAME)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) view_check CHECKED_VIEWS=$(VIEWS_BAD_DIR)/views CHECK_OUT=$(VIEWS_BAD_DIR)/check \
	  > $(VIEWS_BAD_DIR)/check.log 2>&1; status=$$?; \
	grep -E "^(PASS|FAIL|check_views)" $(VIEWS_BAD_DIR)/check.log; \
	$(call expect_failure,$(VIEWS_BAD_DIR)/check.log,$(VIEWS_BAD_CASE).fails)
