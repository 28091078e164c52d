# OTHER LANE COUNTS
# The bench passes no parameter to the block, so it is built against a copy of the top whose LANES
# default is changed, and +lanes tells it the count to check against.
LANES_DIR := $(BUILD_DIR)/lanes
LANES_LIST ?= 2 3 5 6
LANES_THREADS := 4
LANES_RUN_TIMEOUT_S := 300
LANES_TOP := rtl/flameback_hdr.sv
LANES_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LANES_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
LANES_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
LANES_MODELS := tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Runs of the sign-off, by name. An entry with more than +test=NAME leaves the list empty, and the
# target then fails.
LANES_RUNS ?= $(shell python3 -c 'import json, re; entries = json.load(open("design.json"))["bench"]["plusargs"]; \
  names = [re.fullmatch(r"\+test=(\w+)", entry) for entry in entries]; print(" ".join(name.group(1) for name in names) if all(names) else "")')

# The runs of the power frames lie outside the sign-off's list of twelve, and run at every count too,
# as do the fault runs, each written against a fault that the RTL had (verification notes, Fault
# runs).
LANES_POWER_RUNS := power_full power_partial power_idle
LANES_FAULT_RUNS := warp_direction missing_mosaic frame_budget frame_end_write stale_last_mosaic reset_core_rest

.PHONY: lanes ci_lanes power_frames_bad fault_runs
.PRECIOUS: $(LANES_DIR)/%/flameback_hdr.sv

# TOP WITH ANOTHER DEFAULT
$(LANES_DIR)/%/flameback_hdr.sv: $(LANES_TOP) tb/lanes.mk
	mkdir -p $(@D)
	@test "$$(grep -c '^  parameter int LANES = 4$$' $<)" -eq 1 \
	  || { echo "$< holds the line 'parameter int LANES = 4' not exactly once"; exit 1; }
	sed 's/^  parameter int LANES = 4$$/  parameter int LANES = $*/' $< > $@
	@test "$$(grep -c '^  parameter int LANES = $*$$' $@)" -eq 1 \
	  && test "$$(diff $< $@ | grep -c '^>')" -eq "$$(test $* -eq 4 && echo 0 || echo 1)" \
	  || { echo "$@ does not differ from $< in the LANES line alone"; exit 1; }

# BENCH
# The C++ is compiled without optimization. The bench's main process becomes one large function,
# which took about six minutes to compile at -O1 on 4 threads and one minute at -O0. The runs are
# then about five times slower, which still leaves them at a few seconds each.
$(LANES_DIR)/%/obj/bench: $(LANES_DIR)/%/flameback_hdr.sv $(LANES_RTL) $(LANES_BENCH) $(LANES_MODELS) design.json
	rm -rf $(@D)
	verilator --binary --timing -j $(LANES_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	  --top-module fb_tb -Mdir $(@D) -o bench \
	  $(LANES_MODELS) $< $(filter-out $(LANES_TOP),$(LANES_RTL)) $(LANES_BENCH) > $(LANES_DIR)/$*/build.log 2>&1 \
	  || { tail -20 $(LANES_DIR)/$*/build.log; exit 1; }

# RUNS
# Every run at one count, four at a time, then a line for each. A run passes as in the sign-off:
# exit status 0, BENCH PASS as its last line before the simulator's report (lines that begin with
# '- '), and no BENCH FAIL or error. Arguments: the lane count and the runs.
define lanes_runs
	@rm -f $(foreach run,$(2),$(LANES_DIR)/$(1)/run_$(run).log $(LANES_DIR)/$(1)/run_$(run).status)
	@printf '%s\n' $(2) | xargs -P $(LANES_THREADS) -I RUN sh -c \
	  'timeout $(LANES_RUN_TIMEOUT_S) $(LANES_DIR)/$(1)/obj/bench +test=RUN +lanes=$(1) +period_ns=$(LANES_PERIOD_NS) \
	     > $(LANES_DIR)/$(1)/run_RUN.log 2>&1; \
	   echo $$? > $(LANES_DIR)/$(1)/run_RUN.status'
	@failed=0; \
	for run in $(2); do \
	  log=$(LANES_DIR)/$(1)/run_$$run.log; \
	  figures="$$(grep -E '^FIGURE (cycles|iteration_cycles) ' $$log | sed 's/^FIGURE //' | paste -sd, - | sed 's/,/, /g')"; \
	  if [ "$$(cat $(LANES_DIR)/$(1)/run_$$run.status)" = 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] \
	    && ! grep -q '^BENCH FAIL\|%Error\|%Fatal' $$log; then \
	    echo "PASS lanes $(1) $$run$${figures:+ ($$figures)}"; \
	  else \
	    echo "FAIL lanes $(1) $$run$${figures:+ ($$figures)}: $$(grep -m1 '^BENCH FAIL\|%Error\|%Fatal' $$log || echo "exit status $$(cat $(LANES_DIR)/$(1)/run_$$run.status)")"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
endef

lanes_run_%: $(LANES_DIR)/%/obj/bench
	@test -n "$(LANES_RUNS)" || { echo "no runs: design.json has a plusargs entry other than +test=NAME"; exit 1; }
	$(call lanes_runs,$*,$(LANES_RUNS) $(LANES_POWER_RUNS) $(LANES_FAULT_RUNS))

# The fault runs alone, at four lanes
fault_runs: $(LANES_DIR)/4/obj/bench
	$(call lanes_runs,4,$(LANES_FAULT_RUNS))

# Every count is built and run, whatever failed before it.
lanes:
	@failed=0; \
	for count in $(LANES_LIST); do \
	  start=$$(date +%s); \
	  if ! $(MAKE) --no-print-directory $(LANES_DIR)/$$count/obj/bench; then \
	    echo "FAIL lanes $$count build"; failed=$$((failed + 1)); continue; \
	  fi; \
	  built=$$(date +%s); \
	  $(MAKE) --no-print-directory lanes_run_$$count || failed=$$((failed + 1)); \
	  echo "lanes $$count: build $$((built - start)) s, runs $$(( $$(date +%s) - built )) s"; \
	done; \
	echo "lanes: $$failed of $(words $(LANES_LIST)) lane counts failed"; \
	test $$failed -eq 0

ci_lanes:
	$(MAKE) --no-print-directory lanes LANES_LIST=2

# BAD INPUTS OF THE POWER FRAMES
# Each run of the power frames with each bad input that applies to it, on the four-lane build. A
# case passes only when the run prints BENCH FAIL with the message that its fault must raise and
# never BENCH PASS. The bench ends a failed run by $finish, so its exit status is not read.
POWER_FAULT_CASES := \
  power_full:overrun:slot.1.lasted.*SLOT_PERIOD.is.9600 \
  power_partial:overrun:slot.1.lasted.*SLOT_PERIOD.is.9600 \
  power_full:short:slot.0.lasted.*SLOT_PERIOD.is.9600 \
  power_partial:short:slot.0.lasted.*SLOT_PERIOD.is.9600 \
  power_full:padding:tile.*is.relaxed.with.640.of.2048.pixels \
  power_partial:padding:tile.*is.relaxed.with.640.of.2048.pixels \
  power_full:long:watchdog:.power_full.ran.past.30000.cycles \
  power_partial:long:watchdog:.power_partial.ran.past.30000.cycles \
  power_idle:long:watchdog:.power_idle.ran.past.30000.cycles \
  power_full:early:flow.out.of.slot.1.not.complete

power_frames_bad: $(LANES_DIR)/4/obj/bench
	@failed=0; \
	for case in $(POWER_FAULT_CASES); do \
	  run=$${case%%:*}; rest=$${case#*:}; fault=$${rest%%:*}; message=$${rest#*:}; \
	  log=$(LANES_DIR)/4/fault_$${run}_$$fault.log; \
	  timeout $(LANES_RUN_TIMEOUT_S) $< +test=$$run +lanes=4 +power_fault=$$fault +period_ns=$(LANES_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if grep -q "^BENCH FAIL.*$$message" $$log && ! grep -qx "BENCH PASS" $$log; then \
	    echo "PASS $$run with $$fault: $$(grep -m1 '^BENCH FAIL' $$log | cut -c1-120)"; \
	  else \
	    echo "FAIL $$run with $$fault: exit $$status, no BENCH FAIL matching '$$message'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "power_frames_bad: $$failed of $(words $(POWER_FAULT_CASES)) bad inputs went unreported"; \
	test $$failed -eq 0
