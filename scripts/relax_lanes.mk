# RELAXATION AT OTHER LANE COUNTS AGAINST THE BAND SWEEP
# The engine at each count and the four-lane band sweep run the same iterations from the same
# memories, and every word of both fields must match. The bench also fails when a lane update
# takes more than 16 cycles from the newest read that it uses to its write.
RELAX_LANES_LIST ?= 3 5 6
RELAX_LANES_DIR := $(BUILD_DIR)/relax_lanes
RELAX_LANES_RTL := rtl/fb_relax.sv rtl/fb_relax_stream.sv rtl/fb_lane.sv rtl/fb_clock_gate.sv
RELAX_LANES_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RELAX_LANES_TIMEOUT_S := 300

.PHONY: relax_lanes relax_lanes_bad relax_lanes_bad_run

# relax_lanes_run FOLDER LANES RTL: one run, PASS or FAIL with the figures.
define relax_lanes_run
	@mkdir -p $(1)
	@timeout $(RELAX_LANES_TIMEOUT_S) $(call SIMULATE,relax_lanes_tb,-G LANES=$(2) $(3) tests/relax_lanes_tb.sv $(RELAX_LANES_MODELS)) \
	  > $(1)/lanes_$(2).log 2>&1; echo $$? > $(1)/lanes_$(2).status
endef

relax_lanes:
	@rm -rf $(RELAX_LANES_DIR) && mkdir -p $(RELAX_LANES_DIR)
	@failed=0; \
	for count in $(RELAX_LANES_LIST); do \
	  $(MAKE) --no-print-directory relax_lanes_$$count > /dev/null; \
	  log=$(RELAX_LANES_DIR)/lanes_$$count.log; \
	  runs=$$(grep -E '^iteration ' $$log); \
	  latency=$$(grep -E '^lane latency' $$log); \
	  if [ "$$(cat $(RELAX_LANES_DIR)/lanes_$$count.status)" = 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "PASS relax lanes $$count: $$runs; $$latency"; \
	  else \
	    echo "FAIL relax lanes $$count: $$(grep -m1 'BENCH FAIL' $$log || echo "exit status $$(cat $(RELAX_LANES_DIR)/lanes_$$count.status)")"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

relax_lanes_%:
	$(call relax_lanes_run,$(RELAX_LANES_DIR),$*,$(RELAX_LANES_RTL))

# BAD CASES
# Each patch breaks the engine in one way that one of the two checks must catch: a deeper main
# word queue at 5 lanes lets the reader run ahead past the 16-cycle bound, and a right word of
# row 0 read before the kept word was taken overwrites it at 6 lanes. The two mutants of the
# stream sweep that survive the sign-off's bench at 5 and 6 lanes must fail here too, and a step
# of one pixel at 6 lanes must trip the check of an even stream position.
RELAX_BAD_DIR := $(BUILD_DIR)/relax_lanes_bad
RELAX_BAD_CASES := latency:5:tests/cases/relax_latency_bad.patch:took \
  kept:6:tests/cases/relax_kept_bad.patch:differ \
  m004:6:tests/cases/mutants/lanes_m004_word_bit.patch:differ \
  m020:6:tests/cases/mutants/lanes_m020_group_step.patch:differ \
  odd:6:tests/cases/relax_odd_bad.patch:odd

relax_lanes_bad:
	@rm -rf $(RELAX_BAD_DIR)
	@failed=0; \
	for entry in $(RELAX_BAD_CASES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; count=$${rest%%:*}; rest=$${rest#*:}; patch=$${rest%%:*}; word=$${rest#*:}; \
	  copy=$(RELAX_BAD_DIR)/$$name; \
	  mkdir -p $$copy/rtl && cp $(RELAX_LANES_RTL) $$copy/rtl/; \
	  patch -d $$copy -p1 -s --no-backup-if-mismatch < $$patch || { echo "FAIL relax bad $$name: $$patch does not apply"; failed=1; continue; }; \
	  $(MAKE) --no-print-directory relax_lanes_bad_run RELAX_BAD_COPY=$$copy RELAX_BAD_LANES=$$count > /dev/null; \
	  if grep -q "^BENCH FAIL.*$$word" $$copy/lanes_$$count.log; then \
	    echo "PASS relax bad $$name: the bench fails at $$count lanes ($$(grep -m1 "^BENCH FAIL.*$$word" $$copy/lanes_$$count.log))"; \
	  else \
	    echo "FAIL relax bad $$name: the bench did not fail at $$count lanes"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

relax_lanes_bad_run:
	$(call relax_lanes_run,$(RELAX_BAD_COPY),$(RELAX_BAD_LANES),$(addprefix $(RELAX_BAD_COPY)/,$(RELAX_LANES_RTL)))
