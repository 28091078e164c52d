# FOUR-LANE NETLIST AGAINST THE RELEASED LAYOUT
# The head is synthesized at its default of four lanes and must give the netlist of release 1.7
# byte for byte, so that the released layout stands for the head. The release's sources come from
# the repository's own history, and their make runs in a clean environment so that none of this
# make's exported settings reach it.
RELEASE_COMMIT := dedf0dd
RELEASE_NETLIST_DIR := $(BUILD_DIR)/release_netlist

.PHONY: release_netlist
release_netlist: $(RESULTS_DIR)/1_synth.v
	@rm -rf $(RELEASE_NETLIST_DIR) && mkdir -p $(RELEASE_NETLIST_DIR)/source
	@git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_NETLIST_DIR)/source
	@env -i PATH="$$PATH" HOME="$$HOME" TMPDIR="$${TMPDIR:-/tmp}" \
	  $(MAKE) --no-print-directory -C $(RELEASE_NETLIST_DIR)/source synth BUILD_DIR=build NUM_THREADS=$(NUM_THREADS) \
	  > $(RELEASE_NETLIST_DIR)/synth.log 2>&1 || { tail -20 $(RELEASE_NETLIST_DIR)/synth.log; exit 1; }
	@if cmp -s $(RELEASE_NETLIST_DIR)/source/build/1_synth.v $(RESULTS_DIR)/1_synth.v; then \
	  echo "PASS release_netlist: the four-lane netlist equals that of $(RELEASE_COMMIT) ($$(wc -l < $(RESULTS_DIR)/1_synth.v) lines, sha256 $$(sha256sum $(RESULTS_DIR)/1_synth.v | cut -c1-12))"; \
	else \
	  echo "FAIL release_netlist: the four-lane netlist differs from that of $(RELEASE_COMMIT)"; \
	  diff $(RELEASE_NETLIST_DIR)/source/build/1_synth.v $(RESULTS_DIR)/1_synth.v | head -10; exit 1; \
	fi
