# FUNCTIONAL ECO
# Release 1.1 is release 1.0 with the RTL patches of eco/ applied to a copy. The copy is
# synthesized as the reference of the change, and the change is carried into the routed
# database of release 1.0 as it is rebuilt here, without a new synthesis, placement or clock
# tree of the block. ECO_DIR is a build folder of its own, whose later steps are the ones of the
# release with FINAL_STAGE set to the ECO stage.
RELEASE_DIR := build/flow
ECO_DIR := build/eco
ECO_STAGE := 12_eco
DIE_WIDTH_UM := 275.562
DIE_HEIGHT_UM := 183.6
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
DESIGN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/,$(DESIGN_RTL))
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN_NAME)_eco.toml
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD_DIR=$(ECO_DIR) FINAL_STAGE=$(ECO_STAGE) \
  RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG)
.PHONY: eco_rtl eco_synth eco_final eco_views eco_signoff

# The ECO's own steps are made from the release's build folder only, since the sub-make of the
# ECO folder has rules of the same names for its synthesis.
ifneq ($(BUILD_DIR),$(ECO_DIR))

# eco_sum NAME INPUTS SETTINGS: the content sum of a step of the ECO folder.
define eco_sum
$(ECO_DIR)/sums/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); printf '%s\n' $(foreach name,$(3),'$(name)=$($(name))'); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# PATCHED RTL
eco_rtl: $(ECO_DIR)/design.json

$(ECO_DIR)/rtl/files.txt: $(DESIGN_RTL) $(ECO_PATCHES) design.json
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/rtl
	cp $(DESIGN_RTL) $(ECO_DIR)/rtl/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_DIR) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	printf '%s\n' $(ECO_RTL_FILES) > $@

$(ECO_DIR)/design.json: $(ECO_DIR)/rtl/files.txt design.json scripts/eco_design.py
	python3 scripts/eco_design.py design.json $(ECO_DIR) $@

# SYNTHESIS OF THE COPY
# The reference for the equivalence of the ECO netlist, and the source of the new cells.
eco_synth: $(ECO_DIR)/1_synth.v

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/rtl/files.txt FORCE
	@$(ECO_MAKE) synth

# PATCH
# What the copy's netlist adds to the frozen one, on the nets of the routed database.
$(eval $(call eco_sum,$(ECO_STAGE)_patch,$(ECO_DIR)/1_synth.v $(RELEASE_DIR)/1_synth.v $(RELEASE_DIR)/views/$(DESIGN_NAME).v \
  scripts/eco_patch.py scripts/netlist.py $(SC_LEF) $(ADDITIONAL_LEFS) $(LIB_FILES),))
$(ECO_DIR)/$(ECO_STAGE)_patch.tcl: $(ECO_DIR)/sums/$(ECO_STAGE)_patch.sum
	mkdir -p $(ECO_DIR)/reports
	python3 scripts/eco_patch.py --frozen $(RELEASE_DIR)/1_synth.v --changed $(ECO_DIR)/1_synth.v \
	  --routed $(RELEASE_DIR)/views/$(DESIGN_NAME).v --lef $(SC_LEF) $(ADDITIONAL_LEFS) --liberty $(LIB_FILES) \
	  --patch $@ --report $(ECO_DIR)/reports/$(ECO_STAGE)_patch.rpt

# LAYOUT
# The patch on the routed database of release 1.0, then extraction, fill and the GDS.
$(eval $(call eco_sum,$(ECO_STAGE),$(RELEASE_DIR)/10_eco.odb $(ECO_DIR)/$(ECO_STAGE)_patch.tcl $(SCRIPTS_DIR)/func_eco.tcl \
  $(SCRIPTS_DIR)/stream_gds.py $(CORNER_INPUTS) $(RCX_RULES) $(GDS_FILES),ECO_HOLD_SLACK_MARGIN ECO_HOLD_BUFFER \
  ECO_VT_SLACK ECO_VT_TARGET DRT_END_ITERATION FILL_CELLS $(REPAIR_SETTINGS)))
eco_final: $(ECO_DIR)/$(ECO_STAGE).odb

$(ECO_DIR)/$(ECO_STAGE).odb: $(ECO_DIR)/sums/$(ECO_STAGE).sum
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports ECO_STAGE=$(ECO_STAGE) RELEASE_DB=$(RELEASE_DIR)/10_eco.odb \
	  ECO_PATCH=$(ECO_DIR)/$(ECO_STAGE)_patch.tcl /usr/bin/time -f '$(ECO_STAGE) %e s %M kB' -o $(ECO_DIR)/logs/$(ECO_STAGE).time \
	  $(PLACE_AND_ROUTE) $(SCRIPTS_DIR)/func_eco.tcl > $(ECO_DIR)/logs/$(ECO_STAGE).log 2>&1 \
	  || { tail -30 $(ECO_DIR)/logs/$(ECO_STAGE).log; exit 1; }
	cat $(ECO_DIR)/logs/$(ECO_STAGE).time $(ECO_DIR)/reports/$(ECO_STAGE).rpt
	cp $(RELEASE_DIR)/scan_chains.txt $(ECO_DIR)/scan_chains.txt
	$(STREAM_GDS) $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(KLAYOUT_TECH) > $(ECO_DIR)/logs/$(ECO_STAGE)_gds.log 2>&1 \
	  || { rm -f $(ECO_DIR)/final.gds; tail -20 $(ECO_DIR)/logs/$(ECO_STAGE)_gds.log; exit 1; }

# VIEWS AND PICTURE
# The picture of the routed ECO with its added cells, re-clocked registers and removed buffers
# circled. The layout tool's picture draws no highlight without a window, so the circles are
# drawn onto the picture afterwards.
eco_views: $(ECO_DIR)/$(ECO_STAGE).odb $(ECO_DIR)/design.json
	@$(ECO_MAKE) view_files final_picture
	python3 scripts/mark_picture.py $(ECO_DIR)/final.png $(ECO_DIR)/$(ECO_STAGE)_cells.txt $(ECO_DIR)/final_eco.png \
	  --die $(DIE_WIDTH_UM) $(DIE_HEIGHT_UM) --resolution $(PICTURE_RESOLUTION)

# SIGN-OFF OF THE ECO
# Its own configuration, then the own measurements on the ECO netlist, held to the ECO's power
# targets against release 1.0's results, and the view check on the ECO's views.
ECO_MEASURES := MEASURE_NETLIST=$(ECO_DIR)/views/$(DESIGN_NAME).v MEASURE_DEF=$(ECO_DIR)/final.def \
  INSERTION_DESIGN=$(ECO_DIR)/final.def INSERTION_SPEF=$(ECO_DIR)/views/$(DESIGN_NAME).spef \
  POWER_DESIGN=$(ECO_DIR)/final.def POWER_SPEF=$(ECO_DIR)/views/$(DESIGN_NAME).spef \
  POWER_LIMITS="partial=0.55 idle=0.15" POWER_REFERENCE=$(RELEASE_DIR)/measure/power
ECO_SIGNOFF_ARGS ?=
.PHONY: eco_measure
eco_measure: eco_views
	$(ECO_MAKE) measure $(ECO_MEASURES)

.PHONY: eco_power_final eco_power_breakdown_final
eco_power_final eco_power_breakdown_final: eco_views
	$(ECO_MAKE) $(patsubst eco_%_final,%,$@) $(ECO_MEASURES)

eco_signoff: eco_views $(ECO_DIR)/design.json
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(NUM_THREADS) --out build/signoff/$(DESIGN_NAME)_eco $(ECO_SIGNOFF_ARGS) || status=1; \
	$(ECO_MAKE) measure $(ECO_MEASURES) || status=1; \
	$(ECO_MAKE) views_power $(ECO_MEASURES) || status=1; \
	$(ECO_MAKE) view_check || status=1; \
	$(ECO_MAKE) views_bad || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port_traces || status=1; \
	exit $$status
endif
