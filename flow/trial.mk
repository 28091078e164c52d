# TRIAL LAYOUTS AT OTHER LANE COUNTS
# The flow runs through detailed placement, and then the clock tree with its repair, on a copy of the top with another LANES default, into a
# folder of its own. DIE_HEIGHT is left empty, so the floorplan takes the 3:2 outline that the
# utilization gives for that count's cells instead of the frozen one.
TRIAL_LANES ?= 6
TRIAL_DIR := build/trial/$(TRIAL_LANES)
TRIAL_TOP := $(TRIAL_DIR)/lanes/$(TRIAL_LANES)/flameback_hdr.sv
TRIAL_RTL := $(patsubst $(LANES_TOP),$(TRIAL_TOP),$(LANES_RTL))
TRIAL_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(TRIAL_DIR) RTL_FILES="$(TRIAL_RTL)" DIE_HEIGHT=

.PHONY: trial trial_summary

# Every step runs whatever failed before it, and the summary lists the verdicts.
trial:
	@case "$(TRIAL_LANES)" in 2|3|4|5|6) ;; *) echo "TRIAL_LANES must be 2 to 6, not $(TRIAL_LANES)"; exit 1 ;; esac
	@test "$(filter $(LANES_TOP),$(LANES_RTL))" = "$(LANES_TOP)" || { echo "design.json does not list $(LANES_TOP)"; exit 1; }
	@mkdir -p $(TRIAL_DIR)
	@rm -f $(TRIAL_DIR)/steps.txt $(TRIAL_DIR)/summary.txt $(TRIAL_DIR)/equiv/run.log $(TRIAL_DIR)/equiv_synth/run.log
	@for step in place cts picture equiv equiv_synth; do \
	  start=$$(date +%s); \
	  if [ $$step != place ] && ! grep -q '^PASS place' $(TRIAL_DIR)/steps.txt; then \
	    echo "FAIL $$step (not run, placement failed)" | tee -a $(TRIAL_DIR)/steps.txt; continue; \
	  fi; \
	  case $$step in \
	    equiv_synth) targets="equiv EQUIV_NETLIST=$(TRIAL_DIR)/1_synth.v EQUIV_DIR=$(TRIAL_DIR)/equiv_synth" ;; \
	    *) targets=$$step ;; \
	  esac; \
	  if $(TRIAL_MAKE) $$targets > $(TRIAL_DIR)/$$step.log 2>&1; then verdict=PASS; else verdict=FAIL; tail -20 $(TRIAL_DIR)/$$step.log; fi; \
	  echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)" | tee -a $(TRIAL_DIR)/steps.txt; \
	done
	@$(TRIAL_MAKE) trial_summary
	@! grep -q '^FAIL' $(TRIAL_DIR)/steps.txt

# SUMMARY
TRIAL_SUMMARY := $(TRIAL_DIR)/summary.txt
trial_summary:
	@grep -q '^PASS place' $(RESULTS_DIR)/steps.txt || { echo "no placed design in $(RESULTS_DIR)"; cat $(RESULTS_DIR)/steps.txt; exit 1; }
	$(PLACE_AND_ROUTE) $(SCRIPTS_DIR)/trial_paths.tcl > $(LOG_DIR)/6_trial_paths.log 2>&1 || { tail -20 $(LOG_DIR)/6_trial_paths.log; exit 1; }
	@{ \
	  echo "lanes                $(TRIAL_LANES)"; \
	  echo "rtl top              $(TRIAL_TOP)"; \
	  echo "cells synthesis      $$(awk '$$1 == "cells" { print $$2 }' $(REPORTS_DIR)/synth_summary.rpt)"; \
	  echo "cells placed         $$(awk '$$1 == "cells" { print $$2 }' $(REPORTS_DIR)/6_detail_place.rpt) (taps $$(awk '$$1 == "taps" { print $$2 }' $(REPORTS_DIR)/6_detail_place.rpt) apart)"; \
	  echo "die um               $$(awk '$$1 == "die_um" { print $$2, $$3, $$4 }' $(REPORTS_DIR)/2_floorplan.rpt) ($$(grep -q 'fixed outline' $(LOG_DIR)/2_floorplan.log && echo fixed || echo estimated))"; \
	  echo "core um              $$(awk '$$1 == "core_um" { print $$2, $$3, $$4 }' $(REPORTS_DIR)/2_floorplan.rpt)"; \
	  echo "utilization pct      $$(awk '$$1 == "utilization_pct" { print $$2 }' $(REPORTS_DIR)/2_floorplan.rpt) floorplan, $$(awk '$$1 == "utilization_pct" { print $$2 }' $(REPORTS_DIR)/6_detail_place.rpt) placed"; \
	  echo "slvt pct placed      $$(awk '$$1 == "slvt_pct" { print $$2 }' $(REPORTS_DIR)/6_detail_place.rpt)"; \
	  period=$$(awk '/clock clk \(rise edge\)/ && $$2 + 0 > 0 { print $$2; exit }' $(REPORTS_DIR)/6_timing.rpt); \
	  wns=$$(awk '$$1 == "wns_ps" { print $$2 }' $(REPORTS_DIR)/6_detail_place.rpt); \
	  echo "period ps            $$period"; \
	  echo "wns ps (SS)          $$wns ($$(awk -v wns=$$wns -v period=$$period 'BEGIN { printf "%+.1f", 100.0 * wns / period }')% of the period)"; \
	  echo "tns ps (SS)          $$(awk '$$1 == "tns_ps" { print $$2 }' $(REPORTS_DIR)/6_detail_place.rpt)"; \
	  echo "after the tree       setup $$(awk '$$1 == "setup_wns_ps" { print $$2 }' $(REPORTS_DIR)/7_cts.rpt) ps, hold $$(awk '$$1 == "hold_wns_ps" { print $$2 }' $(REPORTS_DIR)/7_cts.rpt) ps, $$(awk '$$1 == "cells" { print $$2 }' $(REPORTS_DIR)/7_cts.rpt) cells"; \
	  echo; \
	  echo "Steps"; \
	  cat $(RESULTS_DIR)/steps.txt; \
	  for folder in equiv equiv_synth; do \
	    echo "$$folder: $$(grep -h -m1 -o 'Verdict: [A-Z-]* (exit [0-9]*)' $(RESULTS_DIR)/$$folder/run.log 2>/dev/null || echo 'no verdict')"; \
	  done; \
	  echo "picture: $(RESULTS_DIR)/6_detail_place.png"; \
	  echo; \
	  echo "Worst paths (one per endpoint, SS)"; \
	  awk '/^Startpoint:/ { start = $$2 } /^Endpoint:/ { end = $$2 } /^Path Type: max/ { max = 1; levels = 0; delete seen } \
	    max && /\([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\)$$/ && !/\/CLK / && !/\/D / { levels++; master = $$NF; gsub(/[()]/, "", master); sub(/_ASAP7_75t_.*/, "", master); seen[master]++ } \
	    max && /slack \(/ && ++printed <= 10 { list = ""; for (master in seen) list = list " " master "*" seen[master]; \
	      printf "%8.1f ps  %d cells  %s -> %s\n          cells:%s\n", $$1, levels, start, end, list; } max && /slack \(/ { max = 0 }' $(REPORTS_DIR)/6_trial_paths.rpt; \
	  echo; \
	  echo "Failing endpoints by unit (SS)"; \
	  cat $(REPORTS_DIR)/6_trial_units.rpt; \
	} > $(TRIAL_SUMMARY)
	@cat $(TRIAL_SUMMARY)
