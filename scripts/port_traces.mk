# PORT TRACES
# Every bench run of the sign-off on the frozen RTL and on the patched copy of release 1.1, with
# every port of the block traced at each rising edge of clk and cfg_clk. The two traces of each
# run must be equal sample by sample. The bad case is a third copy with a test fault on top of the
# patches, which the comparison must catch.
PORT_TRACE_DIR := build/port_traces
PORT_TRACE_JOBS := 4
PORT_TRACE_TIMEOUT_S := 300
PORT_TRACE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
PORT_TRACE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
PORT_TRACE_MODELS := $(SRAM_MODELS) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PORT_TRACE_INPUTS := $(PORT_TRACE_MODELS) $(PORT_TRACE_BENCH) scripts/port_trace.sv scripts/window_clock_check.sv design.json \
  $(TOOLS_DIR)/tools.mk

# Runs of the sign-off, by name. An entry with more than +test=NAME leaves the list empty, and the
# targets then fail.
PORT_TRACE_RUNS := $(shell python3 -c 'import json, re; entries = json.load(open("design.json"))["bench"]["plusargs"]; \
  names = [re.fullmatch(r"\+test=(\w+)", entry) for entry in entries]; print(" ".join(name.group(1) for name in names) if all(names) else "")')

.PHONY: port_traces port_traces_bad

# RUNS
# $(call port_trace_runs,SIDE,RTL): every run on one copy of the RTL, four at a time, with each
# run's exit status beside its log and trace. A failing bench does not stop the others, and the
# verdicts are drawn when the traces are compared.
define port_trace_runs
	@test -n "$(PORT_TRACE_RUNS)" || { echo "no runs: design.json has a plusargs entry other than +test=NAME"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	@start=$$(date +%s); \
	printf '%s\n' $(PORT_TRACE_RUNS) | xargs -P $(PORT_TRACE_JOBS) -I RUN sh -c \
	  'timeout $(PORT_TRACE_TIMEOUT_S) $(call SIMULATE,fb_tb,$(PORT_TRACE_MODELS) $(2) $(PORT_TRACE_BENCH) scripts/port_trace.sv scripts/window_clock_check.sv \
	     +test=RUN +period_ns=$(PORT_TRACE_PERIOD_NS) +port_trace=$(@D)/RUN.trace) > $(@D)/RUN.log 2>&1; \
	   echo $$? > $(@D)/RUN.status'; \
	echo "$(1): $(words $(PORT_TRACE_RUNS)) runs in $$(( $$(date +%s) - start )) s"
	printf '%s\n' $(PORT_TRACE_RUNS) > $@
endef

# One simulator thread for each run, since four run side by side.
$(PORT_TRACE_DIR)/%/runs.txt: override NUM_THREADS := 1

$(PORT_TRACE_DIR)/frozen/runs.txt: $(DESIGN_RTL) $(PORT_TRACE_INPUTS)
	$(call port_trace_runs,frozen,$(DESIGN_RTL))

$(PORT_TRACE_DIR)/eco/runs.txt: $(ECO_DIR)/rtl/files.txt $(PORT_TRACE_INPUTS)
	$(call port_trace_runs,eco,$(ECO_RTL_FILES))

# VERDICTS
# $(call port_trace_benches,SIDES): a bench passes as in the sign-off, with exit status 0, BENCH
# PASS as its last line before the simulator's report (lines that begin with '- ' and the window
# clock check's line) and no BENCH FAIL. The window clock check must pass in every run whose frame
# clock runs with the warp and merge gate closed, and in one run at least. The count of failures
# is left in the shell variable benches_failed.
define port_trace_benches
	benches_failed=0; \
	for side in $(1); do for run in $(PORT_TRACE_RUNS); do \
	  log=$(PORT_TRACE_DIR)/$$side/$$run.log; \
	  status=$$(cat $(PORT_TRACE_DIR)/$$side/$$run.status); \
	  if [ "$$status" != 0 ] || [ "$$(grep -v '^- \|^window_clock: ' $$log | tail -1)" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $$log; then \
	    echo "FAIL bench $$side $$run: $$(grep -m1 '^BENCH FAIL\|FATAL\|ERROR' $$log || echo "exit status $$status")"; \
	    benches_failed=$$((benches_failed + 1)); \
	  elif ! grep -q '^window_clock: \(PASS\|NONE\)' $$log; then \
	    echo "FAIL window clock $$side $$run: $$(grep -m1 '^window_clock: FAIL' $$log || echo "no verdict")"; \
	    benches_failed=$$((benches_failed + 1)); \
	  fi; \
	done; \
	grep -q '^window_clock: PASS' $(PORT_TRACE_DIR)/$$side/*.log || { \
	  echo "FAIL window clock $$side: no run has an edge with the warp and merge gate closed"; \
	  benches_failed=$$((benches_failed + 1)); }; \
	done
endef

# $(call port_trace_compare,REFERENCE,CANDIDATE,LOG): one line for each run, and the count of runs
# that differ in the shell variable runs_failed.
define port_trace_compare
	runs_failed=0; \
	for run in $(PORT_TRACE_RUNS); do \
	  python3 scripts/compare_traces.py $(PORT_TRACE_DIR)/$(1)/$$run.trace $(PORT_TRACE_DIR)/$(2)/$$run.trace \
	    || runs_failed=$$((runs_failed + 1)); \
	done > $(3); \
	cat $(3)
endef

port_traces: $(PORT_TRACE_DIR)/frozen/runs.txt $(PORT_TRACE_DIR)/eco/runs.txt scripts/compare_traces.py
	@$(call port_trace_benches,frozen eco); \
	$(call port_trace_compare,frozen,eco,$(PORT_TRACE_DIR)/compare.log); \
	echo "port_traces: $$runs_failed of $(words $(PORT_TRACE_RUNS)) runs differ, $$benches_failed benches failed"; \
	test $$runs_failed -eq 0 && test $$benches_failed -eq 0

# BAD CASE
# The patched copy with the test fault on top. Its benches may fail, but those on the frozen RTL
# must pass, and the comparison must fail on every run that the case lists, naming its port.
PORT_TRACE_BAD_PATCH := tests/cases/port_traces_bad.patch
PORT_TRACE_BAD_COPY := $(PORT_TRACE_DIR)/bad_copy
PORT_TRACE_BAD_RTL := $(addprefix $(PORT_TRACE_BAD_COPY)/,$(DESIGN_RTL))

$(PORT_TRACE_BAD_COPY)/files.txt: $(ECO_DIR)/rtl/files.txt $(PORT_TRACE_BAD_PATCH)
	rm -rf $(PORT_TRACE_BAD_COPY)
	mkdir -p $(PORT_TRACE_BAD_COPY)/rtl
	cp $(ECO_RTL_FILES) $(PORT_TRACE_BAD_COPY)/rtl/
	patch -d $(PORT_TRACE_BAD_COPY) -p1 -s --no-backup-if-mismatch < $(PORT_TRACE_BAD_PATCH)
	printf '%s\n' $(PORT_TRACE_BAD_RTL) > $@

$(PORT_TRACE_DIR)/bad/runs.txt: $(PORT_TRACE_BAD_COPY)/files.txt $(PORT_TRACE_INPUTS)
	$(call port_trace_runs,bad,$(PORT_TRACE_BAD_RTL))

port_traces_bad: $(PORT_TRACE_DIR)/frozen/runs.txt $(PORT_TRACE_DIR)/bad/runs.txt scripts/compare_traces.py
	@$(call port_trace_benches,frozen); \
	test $$benches_failed -eq 0 || { echo "port_traces_bad: $$benches_failed benches failed on the frozen RTL"; exit 1; }; \
	$(call port_trace_compare,frozen,bad,$(PORT_TRACE_DIR)/compare_bad.log); \
	status=$$runs_failed; \
	$(call expect_failure,$(PORT_TRACE_DIR)/compare_bad.log,tests/cases/port_traces_bad.fails)

# WINDOW CLOCK BAD CASE
# In 1.1 the window memories run on the warp and merge unit clock, which hides nothing only while
# their chip enables are low at every frame-clock edge where that unit's gate is closed. Every run
# above checks this on both copies. Here the chip enables stay high after the last read, and the
# workload run must fail the check.
WINDOW_CLOCK_BAD_PATCH := tests/cases/window_clock_bad.patch
WINDOW_CLOCK_BAD_COPY := $(PORT_TRACE_DIR)/window_clock_bad
.PHONY: window_clock_bad
window_clock_bad: override NUM_THREADS := 1
window_clock_bad: $(ECO_DIR)/rtl/files.txt $(WINDOW_CLOCK_BAD_PATCH) $(PORT_TRACE_INPUTS)
	rm -rf $(WINDOW_CLOCK_BAD_COPY)
	mkdir -p $(WINDOW_CLOCK_BAD_COPY)/rtl
	cp $(ECO_RTL_FILES) $(WINDOW_CLOCK_BAD_COPY)/rtl/
	patch -d $(WINDOW_CLOCK_BAD_COPY) -p1 -s --no-backup-if-mismatch < $(WINDOW_CLOCK_BAD_PATCH)
	@timeout $(PORT_TRACE_TIMEOUT_S) $(call SIMULATE,fb_tb,$(PORT_TRACE_MODELS) $(addprefix $(WINDOW_CLOCK_BAD_COPY)/,$(DESIGN_RTL)) \
	  $(PORT_TRACE_BENCH) scripts/port_trace.sv scripts/window_clock_check.sv +test=workload +period_ns=$(PORT_TRACE_PERIOD_NS) \
	  +port_trace=$(WINDOW_CLOCK_BAD_COPY)/workload.trace) > $(WINDOW_CLOCK_BAD_COPY)/workload.log 2>&1; \
	grep '^window_clock: ' $(WINDOW_CLOCK_BAD_COPY)/workload.log; \
	grep -q '^window_clock: FAIL chip enable high' $(WINDOW_CLOCK_BAD_COPY)/workload.log \
	  || { echo "window_clock_bad: the check did not fail on the bad case"; exit 1; }
	@echo "window_clock_bad: the check fails on the bad case, as it must"
