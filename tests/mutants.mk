# Module tests of the mutation run's survivors

.PHONY: check-mutants check-mutants-bad

MUTANT_DIR := $(CHECK_DIR)/mutants
MUTANT_THREADS ?= 4
MUTANT_TIMEOUT ?= 300

# Bench, RTL and plusargs of each test
MUTANT_TESTS := slot_reset counter_clear hold_off log_banks

TEST_BENCH.slot_reset := reorder_ctrl_tb
TEST_RTL.slot_reset := rtl/channel/rdp_reorder_ctrl.sv rtl/channel/rdp_sid_queues.sv rtl/channel/rdp_release_timer.sv \
  rtl/common/rdp_clock_gate.sv

TEST_BENCH.counter_clear := core_regs_tb
TEST_RTL.counter_clear := rtl/top/rdp_core_regs.sv rtl/top/rdp_sat_counter.sv rtl/common/rdp_sync_bit.sv \
  rtl/common/rdp_clock_gate.sv
TEST_ARGS.counter_clear := +test=counter_clear

TEST_BENCH.hold_off := core_regs_tb
TEST_RTL.hold_off := $(TEST_RTL.counter_clear)
TEST_ARGS.hold_off := +test=hold_off

TEST_BENCH.log_banks := error_log_tb
TEST_RTL.log_banks := rtl/top/rdp_error_log.sv rtl/top/rdp_log_fifo.sv rtl/common/rdp_log_ram.sv rtl/common/rdp_clock_gate.sv
TEST_MODELS.log_banks := tb/models/fakeram_256x64.v

# Survivor and the test that must fail on it
MUTANTS := 25 96 102 109
MUTANT_TEST.25 := slot_reset
MUTANT_TEST.96 := counter_clear
MUTANT_TEST.102 := hold_off
MUTANT_TEST.109 := log_banks

# Run one test on the RTL below a folder
# Call as $(call mutant_test,TEST,FOLDER,LOG); the clock gates take the kit's model from the scan check's cells.
define mutant_test
	@echo "$(1): simulating $(TEST_BENCH.$(1)) on $(2)/rtl"
	$(call simulate_check,$(3),$(TEST_BENCH.$(1)),$(SIM_RTL_OPTIONS),$(SCAN_DIR_CHECK)/cells.v $(TEST_MODELS.$(1)) \
	  $(addprefix $(2)/,$(TEST_RTL.$(1))) tests/mutants/$(TEST_BENCH.$(1)).sv,$(TEST_ARGS.$(1)))
	@grep -q "^$(1): PASS" $(3) || { echo "mutant tests: FAIL, $(1) printed no PASS line into $(3)"; exit 1; }
endef

# Keep the simulator to a few threads and a short run
mutant-test-%: override NUM_CORES := $(MUTANT_THREADS)
mutant-test-%: override CHECK_TIMEOUT := $(MUTANT_TIMEOUT)
mutant-bad-%: override NUM_CORES := $(MUTANT_THREADS)
mutant-bad-%: override CHECK_TIMEOUT := $(MUTANT_TIMEOUT)

mutant-test-%: $(SCAN_DIR_CHECK)/cells.v
	$(call mutant_test,$*,.,$(MUTANT_DIR)/$*.log)

mutant-bad-%: $(SCAN_DIR_CHECK)/cells.v
	python3 tests/mutants/apply_mutant.py $* $(MUTANT_DIR)/$*
	$(call mutant_test,$(MUTANT_TEST.$*),$(MUTANT_DIR)/$*,$(MUTANT_DIR)/$*/test.log)

# Every test on the RTL
check-mutants: $(SCAN_DIR_CHECK)/cells.v
	@failed=0; \
	for test in $(MUTANT_TESTS); do \
	  if $(MAKE) --no-print-directory mutant-test-$$test; then \
	    echo "check-mutants: $$test passes on the RTL"; \
	  else \
	    echo "check-mutants: $$test fails on the RTL, see $(MUTANT_DIR)/$$test.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-mutants: FAIL, $$failed of $(words $(MUTANT_TESTS)) tests fail on the RTL"; exit 1; fi; \
	echo "check-mutants: PASS, $(words $(MUTANT_TESTS)) tests pass on the RTL"

# Each test on the copy with its survivor
# A mutant counts as detected only when its test ran and printed its own FAIL verdict, so a copy that fails to build
# or a run that times out leaves the mutant unjudged, which fails the target as a survivor does.
check-mutants-bad: $(SCAN_DIR_CHECK)/cells.v
	@mkdir -p $(MUTANT_DIR); survived=0; unjudged=0; \
	for pair in $(foreach mutant,$(MUTANTS),$(mutant):$(MUTANT_TEST.$(mutant))); do \
	  mutant=$${pair%%:*}; test=$${pair#*:}; log=$(MUTANT_DIR)/$$mutant.make.log; sim=$(MUTANT_DIR)/$$mutant/test.log; \
	  echo "check-mutants-bad: running $$test on mutant $$mutant"; \
	  rm -f $$sim $$sim.status; \
	  if $(MAKE) --no-print-directory mutant-bad-$$mutant > $$log 2>&1; then \
	    echo "check-mutants-bad: mutant $$mutant survives, $$test passed on it, see $$log"; survived=$$((survived + 1)); \
	  elif [ "$$(cat $$sim.status 2>/dev/null)" = 1 ] && grep -q "$$test: FAIL" $$sim; then \
	    echo "check-mutants-bad: mutant $$mutant detected by $$test:"; \
	    grep -E "apply mutant" $$log | sed 's/^/    /'; \
	    { grep -m 1 "^ERROR:" $$sim; grep "$$test: FAIL" $$sim; } | sed 's/^/    /'; \
	  else \
	    echo "check-mutants-bad: mutant $$mutant not judged, $$test ended without its verdict, see $$log"; \
	    tail -n 5 $$log | sed 's/^/    /'; unjudged=$$((unjudged + 1)); \
	  fi; \
	done; \
	if [ $$survived -ne 0 ] || [ $$unjudged -ne 0 ]; then \
	  echo "check-mutants-bad: FAIL, $$survived of $(words $(MUTANTS)) mutants survive and $$unjudged were not judged"; exit 1; \
	fi; \
	echo "check-mutants-bad: PASS, all $(words $(MUTANTS)) mutants detected"

# Proofs that mutants 25 and 109 change no output of their miters
.PHONY: check-mutants-equiv check-mutants-equiv-bad

EQUIV_MUTANTS := 25 109
EQUIV_DIR := $(MUTANT_DIR)/equiv
EQUIV_TIMEOUT ?= 300

# Run each proof and print its verdict
# Only a proof passes, so a counterexample, a time-out or an undecided induction fails the mutant.
check-mutants-equiv: EQUIV_OPTIONS :=
check-mutants-equiv-bad: EQUIV_OPTIONS := --broken

check-mutants-equiv check-mutants-equiv-bad:
	@mkdir -p $(EQUIV_DIR); proved=0; failed=0; \
	for mutant in $(EQUIV_MUTANTS); do \
	  folder=$(EQUIV_DIR)/$${mutant}$(if $(EQUIV_OPTIONS),_broken); \
	  echo "$@: proving mutant $$mutant in $$folder"; \
	  if python3 tests/mutants/prove_mutant.py $$mutant $$folder --timeout $(EQUIV_TIMEOUT) $(EQUIV_OPTIONS); then \
	    proved=$$((proved + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$@: $$proved passed, $$failed failed"; \
	[ $$failed -eq 0 ]
