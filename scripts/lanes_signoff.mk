# SIGN-OFF AT OTHER LANE COUNTS
# The function checks of the sign-off on the block built with another LANES default, one run for
# every count. Each run has its own output folder, so two can run side by side.
LANES_SIGNOFF_LIST ?= 3 5 6
LANES_SIGNOFF_CHECKS ?= design,bench,coverage,mutants
LANES_SIGNOFF_THREADS ?= 4
LANES_SIGNOFF_PARALLEL ?= 2
LANES_SIGNOFF_CONFIG := signoff/$(DESIGN_NAME)_lanes.toml
LANES_SIGNOFF_DIR := build/lanes_signoff
LANES_SIGNOFF_VERDICTS ?= $(LANES_SIGNOFF_DIR)/verdicts.txt

.PHONY: lanes_signoff lanes_signoff_designs
.PRECIOUS: $(LANES_SIGNOFF_DIR)/%/flameback_hdr.sv $(LANES_SIGNOFF_DIR)/%/design.json

# TOP COPY
# The rule of tb/lanes.mk writes the copy, in this folder rather than in the one of make lanes, so
# that a bench build there never rewrites a file that a sign-off run is reading.
ifneq ($(LANES_DIR),$(LANES_SIGNOFF_DIR))
$(LANES_SIGNOFF_DIR)/%/flameback_hdr.sv: $(LANES_TOP) tb/lanes.mk
	@$(MAKE) --no-print-directory LANES_DIR=$(LANES_SIGNOFF_DIR) $@
endif

# DESIGN FILE
# design.json with the top replaced by its copy and +lanes added to every run of the bench.
$(LANES_SIGNOFF_DIR)/%/design.json: $(LANES_SIGNOFF_DIR)/%/flameback_hdr.sv design.json scripts/lanes_signoff.mk
	@python3 -c 'import json, sys; \
	  top, copy, count, target = sys.argv[1:]; \
	  design = json.load(open("design.json")); \
	  files = design["files"]; \
	  files.count(top) == 1 or sys.exit(f"design.json lists {top} not exactly once"); \
	  files[files.index(top)] = copy; \
	  design["bench"]["plusargs"] = [f"{entry} +lanes={count}" for entry in design["bench"]["plusargs"]]; \
	  open(target, "w").write(json.dumps(design, indent=2) + "\n")' $(LANES_TOP) $< $* $@

lanes_signoff_designs: $(foreach count,$(LANES_SIGNOFF_LIST),$(LANES_SIGNOFF_DIR)/$(count)/design.json)

# RUNS
# The design files are written first, then at most LANES_SIGNOFF_PARALLEL counts run at a time.
# A count passes only with SIGNOFF PARTIAL and no failed check, since --only leaves the other
# checks out and an open item would still be a miss at that count.
lanes_signoff: lanes_signoff_designs
	@rm -f $(LANES_SIGNOFF_VERDICTS)
	@printf '%s\n' $(LANES_SIGNOFF_LIST) | xargs -P $(LANES_SIGNOFF_PARALLEL) -I COUNT sh -c \
	  'rm -f build/signoff/lanes_COUNT/report.json; \
	   start=$$(date +%s); \
	   signoff run $(LANES_SIGNOFF_CONFIG) -D lanes=COUNT -j $(LANES_SIGNOFF_THREADS) --only $(LANES_SIGNOFF_CHECKS) \
	     --out build/signoff/lanes_COUNT > $(LANES_SIGNOFF_DIR)/COUNT/signoff.log 2>&1; \
	   echo $$? > $(LANES_SIGNOFF_DIR)/COUNT/signoff.status; \
	   echo $$(( $$(date +%s) - start )) > $(LANES_SIGNOFF_DIR)/COUNT/signoff.seconds'
	@failed=0; \
	for count in $(LANES_SIGNOFF_LIST); do \
	  log=$(LANES_SIGNOFF_DIR)/$$count/signoff.log; \
	  verdict="$$(grep '^SIGNOFF ' $$log | tail -1)"; \
	  report=build/signoff/lanes_$$count/report.json; \
	  checks="$$(python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	    print(", ".join("%s %s %.0f s" % (name, check["status"], check["seconds"]) for name, check in checks.items()))' $$report 2>&1)"; \
	  misses="$$(python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	    failed = [(name, check) for name, check in checks.items() if check["status"] not in ("pass", "n/a")]; \
	    lines = ["  %s %s: %s" % (name, item["name"], item["text"]) for name, check in failed \
	      for item in check["items"] if item["status"] not in ("pass", "n/a")]; \
	    lines += ["  %s: %s" % (name, check["status"]) for name, check in failed if not check["items"]]; \
	    print("\n".join(lines), end="")' $$report 2>&1)"; \
	  if [ "$$(cat $(LANES_SIGNOFF_DIR)/$$count/signoff.status)" = 0 ] \
	    && [ "$$(echo "$$verdict" | cut -d' ' -f1-2)" = "SIGNOFF PARTIAL" ] && [ -z "$$misses" ]; then \
	    result=PASS; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  { echo "$$result lanes_signoff $$count ($$(cat $(LANES_SIGNOFF_DIR)/$$count/signoff.seconds) s): $${verdict:-no verdict line}"; \
	    echo "  $$checks"; } | tee -a $(LANES_SIGNOFF_VERDICTS); \
	  test -z "$$misses" || echo "$$misses" | tee -a $(LANES_SIGNOFF_VERDICTS); \
	done; \
	echo "lanes_signoff: $$failed of $(words $(LANES_SIGNOFF_LIST)) lane counts failed" | tee -a $(LANES_SIGNOFF_VERDICTS); \
	test $$failed -eq 0
