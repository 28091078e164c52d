# SEEDING LINE BUFFER CHECK
# The bench with the line index assertion bound into the seeding unit. The bad case forces the index
# past the buffer when +seed_slot_bad is given, in a run that upsamples.
SEED_CHECK_DIR := $(BUILD_DIR)/seedchk
SEED_CHECK_THREADS ?= 4
SEED_CHECK_PLATFORM ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
SEED_CHECK_BAD_TEST ?= +test=partial
SEED_CHECK_MESSAGE := seed line buffer read past its 17 slots: line_slot 17
SEED_CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SEED_CHECK_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SEED_CHECK_TESTS := $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") for run in json.load(open("design.json"))["bench"]["plusargs"]))')
SEED_CHECK_SOURCES := tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
  $(SEED_CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SEED_CHECK_RTL) \
  $(filter-out tb/fb_seed_checks.sv,$(SEED_CHECK_BENCH)) tb/fb_seed_checks.sv tests/cases/seed_slot_bad.sv
SEED_CHECK_BINARY := $(SEED_CHECK_DIR)/obj/bench

.PHONY: seed_check seed_check_bad seed_slot_proof seed_slot_proof_bad

$(SEED_CHECK_BINARY): $(SEED_CHECK_SOURCES) design.json
	rm -rf $(SEED_CHECK_DIR)/obj && mkdir -p $(SEED_CHECK_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(SEED_CHECK_THREADS) --output-groups $(SEED_CHECK_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module fb_tb -Itb -Irtl -Mdir $(SEED_CHECK_DIR)/obj -o bench \
	  $(SEED_CHECK_SOURCES) > $(SEED_CHECK_DIR)/build.log 2>&1 || { tail -20 $(SEED_CHECK_DIR)/build.log; exit 1; }

# Every run of the bench must pass with the assertion in place.
seed_check: $(SEED_CHECK_BINARY)
	@status=0; \
	for test in $(SEED_CHECK_TESTS); do \
	  log=$(SEED_CHECK_DIR)/$${test#+}.log; \
	  timeout 120 $(SEED_CHECK_BINARY) $$(echo $$test | tr , ' ') +period_ns=0.889 > $$log 2>&1; \
	  if grep -v "^- " $$log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "Assertion failed\|BENCH FAIL" $$log; then echo "PASS $$test"; \
	  else echo "FAIL $$test"; grep -m3 "Error\|BENCH FAIL" $$log; status=1; fi; \
	done; \
	exit $$status

# The forced run must stop on the assertion and must not pass. The seeding unit lies under the
# bench's dut, or one level further down where a bench adapter holds the design as its dut.
seed_check_bad: $(SEED_CHECK_BINARY)
	@log=$(SEED_CHECK_DIR)/seed_slot_bad.log; \
	timeout 120 $(SEED_CHECK_BINARY) $(SEED_CHECK_BAD_TEST) +seed_slot_bad +period_ns=0.889 > $$log 2>&1; status=$$?; \
	grep -m1 "Assertion failed" $$log; \
	if grep -Eq "Assertion failed in fb_tb\.dut(\.dut)?\.u_seed\.u_seed_checks: $(SEED_CHECK_MESSAGE)" $$log \
	  && ! grep -qx "BENCH PASS" $$log && test $$status -ne 0; then \
	  echo "PASS seed_check_bad: the forced run failed on the assertion (exit $$status)"; \
	else \
	  echo "FAIL seed_check_bad: the forced index went unreported (exit $$status)"; tail -5 $$log; exit 1; \
	fi

# LINE INDEX PROOF
# k-induction on the seeding unit alone, with every input free, scan enable included. The bad task
# bounds the index below 16, which the counterexample must reach.
SEED_PROOF_DIR := $(SEED_CHECK_DIR)/proof

seed_slot_proof:
	mkdir -p $(SEED_PROOF_DIR)
	(cd tests/cases && timeout 600 sby -f -d $(CURDIR)/$(SEED_PROOF_DIR)/prove seed_slot.sby prove) \
	  > $(SEED_PROOF_DIR)/prove.log 2>&1; status=$$?; \
	grep "summary:\|DONE" $(SEED_PROOF_DIR)/prove.log; \
	grep -q "yosys-smt2-assert .*seed_slot_props.sv" $(SEED_PROOF_DIR)/prove/model/design_smt2.smt2 \
	  || { echo "the proof holds no line index assertion"; exit 1; }; \
	test $$status -eq 0 && grep -q "^PASS" $(SEED_PROOF_DIR)/prove/status \
	  && grep -q "successful proof by k-induction" $(SEED_PROOF_DIR)/prove.log

seed_slot_proof_bad:
	mkdir -p $(SEED_PROOF_DIR)
	(cd tests/cases && timeout 600 sby -f -d $(CURDIR)/$(SEED_PROOF_DIR)/bad seed_slot.sby bad) \
	  > $(SEED_PROOF_DIR)/bad.log 2>&1; status=$$?; \
	grep "summary:\|DONE" $(SEED_PROOF_DIR)/bad.log; \
	test $$status -eq 2 && grep -q "^FAIL" $(SEED_PROOF_DIR)/bad/status \
	  && grep -q "returned FAIL for basecase" $(SEED_PROOF_DIR)/bad.log \
	  && grep -q "failed assertion .*seed_slot_props.sv:.* step" $(SEED_PROOF_DIR)/bad.log
