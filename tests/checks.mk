# Checks outside sign-off

include tools/checks.mk

.PHONY: check-scan check-scan-bad check-scan-trial check-xprop check-xprop-bad flat-timing flat-timing-bad \
  check-targets check-targets-bad check-bad-inputs check-gating check-gating-bad check-test-enables \
  check-test-enables-bad check-gating-bad-expected check-bench check-bench-bad check-shift-timing \
  check-shift-timing-channel check-shift-timing-bad check-shift-timing-bad-expected

CHECK_DIR := build/checks
TOP_RESULTS := build/rdp_top/results/asap7/rdp_top/base
CHANNEL_SIGNOFF := build/so/rdp_channel
TOP_SIGNOFF := build/so/rdp_top

# Final database of each level
# Sign-off's own export is taken once its whole run has been made, so that netlist and parasitics come from one extraction.
ifneq ($(wildcard $(CHANNEL_SIGNOFF)/layout/final.v),)
CHANNEL_NETLIST ?= $(CHANNEL_SIGNOFF)/layout/final.v
CHANNEL_DEF ?= $(CHANNEL_SIGNOFF)/layout/final.def
CHANNEL_SPEF_SS ?= $(CHANNEL_SIGNOFF)/parasitics/SS.spef
CHANNEL_SPEF_FF ?= $(CHANNEL_SIGNOFF)/parasitics/FF.spef
else
CHANNEL_NETLIST ?= $(CHANNEL_RESULTS)/6_final.v
CHANNEL_DEF ?= $(CHANNEL_RESULTS)/6_final.def
CHANNEL_SPEF_SS ?= $(CHANNEL_RESULTS)/6_final.spef
CHANNEL_SPEF_FF ?= $(CHANNEL_RESULTS)/6_final.spef
endif

ifneq ($(wildcard $(TOP_SIGNOFF)/layout/final.v),)
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
TOP_DEF ?= $(TOP_SIGNOFF)/layout/final.def
TOP_SPEF_SS ?= $(TOP_SIGNOFF)/parasitics/SS.spef
TOP_SPEF_FF ?= $(TOP_SIGNOFF)/parasitics/FF.spef
else
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_DEF ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.def) build/rdp_top/placed.def)
TOP_SPEF_SS ?= $(TOP_RESULTS)/6_final.spef
TOP_SPEF_FF ?= $(TOP_RESULTS)/6_final.spef
endif

# Report a missing input as the check's failure
# Call as $(call need,CHECK,FILES)
define need
	@for file in $(2); do \
	  if [ ! -f "$$file" ]; then echo "$(1): FAIL, cannot run, $$file is missing"; exit 1; fi; \
	done
endef

# Scan shift through both levels
SCAN_DIR_CHECK := $(CHECK_DIR)/scan
SCAN_CHANNEL_SIM ?= $(CHANNEL_NETLIST)
SCAN_LOG ?= $(SCAN_DIR_CHECK)/shift.log

$(SCAN_DIR_CHECK)/cells.v: flow/scripts/scan_models.py
	mkdir -p $(dir $@)
	python3 flow/scripts/scan_models.py $@ $(SCAN_CELL_SOURCES)

check-scan: $(SCAN_DIR_CHECK)/cells.v
	$(call need,check-scan,$(TOP_NETLIST) $(CHANNEL_NETLIST) $(SCAN_CHANNEL_SIM))
	python3 tests/scan_shift/chains.py --top rdp_top --chains 37 \
	  --lengths $(SCAN_DIR_CHECK)/lengths.hex --inversions $(SCAN_DIR_CHECK)/inversions.hex \
	  $(TOP_NETLIST) $(CHANNEL_NETLIST)
	$(call simulate_check,$(SCAN_LOG),scan_top_tb,$(SIM_GATE_OPTIONS),tests/scan_shift/scan_top_tb.sv \
	  $(SCAN_DIR_CHECK)/cells.v tb/models/fakeregfile_64x64.v tb/models/fakeram_256x64.v \
	  $(TOP_NETLIST) $(SCAN_CHANNEL_SIM),+lengths=$(SCAN_DIR_CHECK)/lengths.hex +inversions=$(SCAN_DIR_CHECK)/inversions.hex)

# Same chains, simulated with one partition flop skipped
check-scan-bad: $(SCAN_DIR_CHECK)/cells.v
	$(call need,check-scan-bad,$(CHANNEL_NETLIST))
	python3 tests/scan_shift/break_chain.py $(CHANNEL_NETLIST) $(SCAN_DIR_CHECK)/channel_broken.v
	$(MAKE) --no-print-directory check-scan SCAN_CHANNEL_SIM=$(SCAN_DIR_CHECK)/channel_broken.v \
	  SCAN_LOG=$(SCAN_DIR_CHECK)/shift_bad.log

# Harness trial on the placed top, stitched here as the flow would
$(SCAN_DIR_CHECK)/rdp_top_trial.v: build/rdp_top/placed.def flow/scripts/top_scan_stitch.tcl tests/scan_shift/stitch_trial.tcl
	mkdir -p $(dir $@)
	TRIAL_PARTITION_LEF=$(PARTITION_VIEWS)/rdp_channel.lef TRIAL_DEF=build/rdp_top/placed.def \
	  TRIAL_STITCH=flow/scripts/top_scan_stitch.tcl TRIAL_NETLIST=$@ \
	  $(OPENROAD) -no_splash -threads 2 -exit tests/scan_shift/stitch_trial.tcl > $(SCAN_DIR_CHECK)/stitch_trial.log 2>&1 \
	  || (tail -20 $(SCAN_DIR_CHECK)/stitch_trial.log; exit 1)
	grep "scan stitch" $(SCAN_DIR_CHECK)/stitch_trial.log

check-scan-trial: $(SCAN_DIR_CHECK)/rdp_top_trial.v
	$(MAKE) --no-print-directory check-scan TOP_NETLIST=$< SCAN_LOG=$(SCAN_DIR_CHECK)/shift_trial.log

# Unknowns after reset, RTL and synthesized netlists
XPROP_DIR := $(CHECK_DIR)/xprop
XPROP_TOP_NETLIST ?= build/synth/rdp_top/synth.v
XPROP_CHANNEL_NETLIST ?= build/synth/rdp_channel/synth.v
XPROP_LOG ?= $(XPROP_DIR)/netlist.log
XPROP_MODELS := tb/models/fakeregfile_64x64.v tb/models/fakeram_256x64.v

check-xprop: $(SCAN_DIR_CHECK)/cells.v
	$(call need,check-xprop,$(XPROP_TOP_NETLIST) $(XPROP_CHANNEL_NETLIST))
	$(call simulate_check,$(XPROP_DIR)/rtl.log,xprop_tb,$(SIM_RTL_OPTIONS),tests/xprop/xprop_tb.sv \
	  $(SCAN_DIR_CHECK)/cells.v $(sort $(TOP_RTL) $(CHANNEL_RTL)) $(XPROP_MODELS),+label=rtl)
	$(call simulate_check,$(XPROP_LOG),xprop_tb,$(SIM_GATE_OPTIONS),tests/xprop/xprop_tb.sv \
	  $(SCAN_DIR_CHECK)/cells.v $(XPROP_MODELS) $(XPROP_TOP_NETLIST) $(XPROP_CHANNEL_NETLIST),+label=netlist)

# Top netlist with core_rst_n cut inside
check-xprop-bad:
	$(call need,check-xprop-bad,$(XPROP_TOP_NETLIST))
	mkdir -p $(XPROP_DIR)
	python3 tests/xprop/break_reset.py $(XPROP_TOP_NETLIST) $(XPROP_DIR)/rdp_top_broken.v
	$(MAKE) --no-print-directory check-xprop XPROP_TOP_NETLIST=$(XPROP_DIR)/rdp_top_broken.v XPROP_LOG=$(XPROP_DIR)/netlist_bad.log

# Flat timing of both levels
FLAT_DIR ?= $(CHECK_DIR)/flat
FLAT_BAD_DIR ?= $(FLAT_DIR)_bad
FLAT_SDC ?= $(TOP_SDC)
FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))
FLAT_MACRO_LIBS := $(LIB_COPY_DIR)/fakeregfile_64x64.lib $(LIB_COPY_DIR)/fakeram_256x64.lib

flat-timing: $(SS_LIBS) $(FF_LIBS) $(FLAT_MACRO_LIBS)
	$(call need,flat-timing,$(TOP_NETLIST) $(CHANNEL_NETLIST) $(TOP_SPEF_SS) $(TOP_SPEF_FF) $(CHANNEL_SPEF_SS) $(CHANNEL_SPEF_FF))
	FLAT_OUT=$(FLAT_DIR) FLAT_SDC=$(FLAT_SDC) FLAT_CHANNEL_SDC=$(CHANNEL_SDC) \
	  FLAT_SS_LIBS="$(SS_LIBS) $(FLAT_MACRO_LIBS)" FLAT_FF_LIBS="$(FF_LIBS) $(FLAT_MACRO_LIBS)" \
	  FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_CHANNEL_NETLIST=$(CHANNEL_NETLIST) \
	  FLAT_TOP_SPEF_SS=$(TOP_SPEF_SS) FLAT_TOP_SPEF_FF=$(TOP_SPEF_FF) \
	  FLAT_CHANNEL_SPEF_SS=$(CHANNEL_SPEF_SS) FLAT_CHANNEL_SPEF_FF=$(CHANNEL_SPEF_FF) \
	  bash tests/checks/flat_timing.sh

# Top constraints with the core clock at 250 ps
flat-timing-bad:
	mkdir -p $(FLAT_BAD_DIR)
	sed 's/set core_period 833/set core_period 250/' $(TOP_SDC) > $(FLAT_BAD_DIR)/rdp_top.sdc
	grep -q "set core_period 250" $(FLAT_BAD_DIR)/rdp_top.sdc
	$(MAKE) --no-print-directory flat-timing FLAT_SDC=$(FLAT_BAD_DIR)/rdp_top.sdc FLAT_DIR=$(FLAT_BAD_DIR)

# Shift timing of every scan flop at both levels, the gated ones included
# Call as $(call shift_timing,LEVEL,NETLIST,SDC,LIBS,LOG)
SHIFT_DIR := $(CHECK_DIR)/shift
SHIFT_CHANNEL_NETLIST ?= $(CHANNEL_NETLIST)

define shift_timing
	@mkdir -p $(SHIFT_DIR)
	@SHIFT_LIBS="$(4)" SHIFT_NETLIST=$(2) SHIFT_TOP=$(1) SHIFT_SDC=$(3) \
	  timeout 1800 sta -no_splash -exit tests/checks/shift_timing.tcl > $(5) 2>&1; status=$$?; \
	  grep "^shift timing:" $(5); \
	  if [ $$status -ne 0 ] || ! grep -q "^shift timing: PASS" $(5); then echo "shift timing: $(1) FAIL (exit $$status), see $(5)"; exit 1; fi
endef

check-shift-timing-channel: $(SS_LIBS) $(FLAT_MACRO_LIBS)
	$(call need,check-shift-timing-channel,$(SHIFT_CHANNEL_NETLIST))
	$(call shift_timing,rdp_channel,$(SHIFT_CHANNEL_NETLIST),$(CHANNEL_SDC),$(SS_LIBS) $(FLAT_MACRO_LIBS),$(SHIFT_DIR)/rdp_channel.log)

check-shift-timing: check-shift-timing-channel
	$(call need,check-shift-timing,$(TOP_NETLIST) $(CHANNEL_VIEWS)/rdp_channel_slow.lib)
	$(call shift_timing,rdp_top,$(TOP_NETLIST),$(TOP_SDC),$(SS_LIBS) $(FLAT_MACRO_LIBS) $(CHANNEL_VIEWS)/rdp_channel_slow.lib,$(SHIFT_DIR)/rdp_top.log)

# The partition constraints with the scan_en port held at 1 in shift, as before the scan flops' own enables took the case
check-shift-timing-bad: $(SS_LIBS) $(FLAT_MACRO_LIBS)
	$(call need,check-shift-timing-bad,$(SHIFT_CHANNEL_NETLIST))
	@mkdir -p $(SHIFT_DIR)
	cp $(CHANNEL_SDC) $(SHIFT_DIR)/rdp_channel_port_held.sdc
	printf 'if {$$mode eq "shift"} {\n  set_case_analysis 1 [get_ports scan_en]\n}\n' >> $(SHIFT_DIR)/rdp_channel_port_held.sdc
	$(call shift_timing,rdp_channel,$(SHIFT_CHANNEL_NETLIST),$(SHIFT_DIR)/rdp_channel_port_held.sdc,$(SS_LIBS) $(FLAT_MACRO_LIBS),$(SHIFT_DIR)/rdp_channel_bad.log)

# The landing checks' form of check-shift-timing-bad, which passes only when the check finds untimed scan flops
check-shift-timing-bad-expected:
	@mkdir -p $(SHIFT_DIR)
	@if $(MAKE) --no-print-directory check-shift-timing-bad > $(SHIFT_DIR)/bad.log 2>&1; then \
	  echo "shift timing: the constraints with scan_en held at the port passed, as they must not"; exit 1; \
	elif grep -q "^shift timing: FAIL, [1-9][0-9]* of" $(SHIFT_DIR)/bad.log; then \
	  grep "^shift timing: FAIL" $(SHIFT_DIR)/bad.log; echo "shift timing: the constraints with scan_en held at the port leave scan flops untimed, as they must"; \
	else \
	  tail -n 5 $(SHIFT_DIR)/bad.log; echo "shift timing: the bad input failed without finding untimed scan flops"; exit 1; \
	fi

# Targets that sign-off does not measure
TARGETS_DIR := $(CHECK_DIR)/targets
LATENCY_LOG ?= $(TARGETS_DIR)/latency.log

BENCH_SOURCES ?= tb/rdp_ref_model.sv tb/rdp_tb.sv

# The RTL's clock gates are the kit's cells, whose models come with the scan check's.
$(TARGETS_DIR)/latency.log: $(sort $(TOP_RTL) $(CHANNEL_RTL)) $(BENCH_SOURCES) $(SCAN_DIR_CHECK)/cells.v
	$(call simulate_check,$@,rdp_tb,$(SIM_RTL_OPTIONS),$(SCAN_DIR_CHECK)/cells.v $(XPROP_MODELS) \
	  $(sort $(TOP_RTL) $(CHANNEL_RTL)) $(BENCH_SOURCES),+test=latency)

define run_targets
	python3 tests/checks/targets.py --channel-def $(1) --channel-config flow/rdp_channel/config.mk \
	  --channel-netlist $(2) --top-def $(3) --top-netlist $(4) \
	  --partition-lef $(PARTITION_VIEWS)/rdp_channel.lef --latency-log $(5)
endef

check-targets: $(LATENCY_LOG)
	$(call run_targets,$(CHANNEL_DEF),$(CHANNEL_NETLIST),$(TOP_DEF),$(TOP_NETLIST),$(LATENCY_LOG))

# Copies with a fault for every target
check-targets-bad: $(LATENCY_LOG)
	$(call need,check-targets-bad,$(CHANNEL_DEF) $(CHANNEL_NETLIST) $(TOP_DEF))
	python3 tests/checks/break_targets.py --out $(TARGETS_DIR)/bad --channel-def $(CHANNEL_DEF) \
	  --channel-netlist $(CHANNEL_NETLIST) --top-def $(TOP_DEF) --latency-log $(LATENCY_LOG)
	$(call run_targets,$(TARGETS_DIR)/bad/channel.def,$(TARGETS_DIR)/bad/netlist.v,$(TARGETS_DIR)/bad/top.def,\
	  $(TARGETS_DIR)/bad/netlist.v,$(TARGETS_DIR)/bad/latency.log)

# Every check must fail on its bad input
check-bad-inputs:
	@mkdir -p $(CHECK_DIR); \
	for target in check-scan-bad check-xprop-bad check-targets-bad flat-timing-bad check-shift-timing-bad check-gating-bad check-test-enables-bad check-bench-bad; do \
	  echo "bad inputs: running $$target"; \
	  if $(MAKE) --no-print-directory $$target > $(CHECK_DIR)/$$target.log 2>&1; then \
	    echo "bad inputs: FAIL, $$target passed, see $(CHECK_DIR)/$$target.log"; exit 1; \
	  fi; \
	  echo "bad inputs: $$target failed as it must:"; \
	  grep -E "FAIL|ERROR" $(CHECK_DIR)/$$target.log | grep -v "^make" | head -n 6 | sed 's/^/    /'; \
	done; \
	echo "bad inputs: PASS"

# Equivalence of each level's synthesized netlist to the ungated RTL of release 1.1
# The clock gates must change no register's next state, so the gated netlist is proved against the RTL
# at the commit that folded release 1.1 in, taken from the repository's history.
GATING_REFERENCE := c4b5d3f
GATING_DIR := $(CHECK_DIR)/gating
GATING_RTL := $(GATING_DIR)/reference/rtl
GATING_CHANNEL_NETLIST ?= build/synth/rdp_channel/synth.v
GATING_TOP_NETLIST ?= build/synth/rdp_top/synth.v

# The reset repairs of commits 2dd9e6c and 3c59836 change function, so the reference takes them too, from the repository's history.
GATING_REPAIRS := 2dd9e6c 3c59836

$(GATING_RTL)/.taken: tests/checks.mk
	rm -rf $(GATING_DIR)/reference
	mkdir -p $(GATING_DIR)/reference
	git archive $(GATING_REFERENCE) rtl | tar -x -C $(GATING_DIR)/reference
	for commit in $(GATING_REPAIRS); do git diff $$commit~1 $$commit -- rtl | patch -d $(GATING_DIR)/reference -p1 || exit 1; done
	touch $@

check-gating: $(GATING_RTL)/.taken build/lib/fakeregfile_64x64.lib build/lib/fakeram_256x64.lib $(SS_LIBS)
	$(call need,check-gating,$(GATING_CHANNEL_NETLIST) $(GATING_TOP_NETLIST) $(CHANNEL_VIEWS)/rdp_channel_slow.lib)
	EQUIV_NETLIST=$(GATING_CHANNEL_NETLIST) EQUIV_NAME=gating_rdp_channel \
	  sh tools/equiv.sh rdp_channel $(sort $(wildcard $(GATING_RTL)/channel/*.sv)) $(GATING_RTL)/common/rdp_rob_ram.sv
	EQUIV_NETLIST=$(GATING_TOP_NETLIST) EQUIV_NAME=gating_rdp_top \
	  EQUIV_MACRO_LIBS="build/lib/fakeram_256x64.lib $(CHANNEL_VIEWS)/rdp_channel_slow.lib" \
	  EQUIV_BOXES="fakeram_256x64 rdp_channel" EQUIV_CLOCKS="core_clk apb_clk" EQUIV_SCAN_WIDTH=37 \
	  sh tools/equiv.sh rdp_top $(sort $(wildcard $(GATING_RTL)/top/*.sv)) \
	  $(filter-out %/rdp_rob_ram.sv,$(sort $(wildcard $(GATING_RTL)/common/*.sv)))

# The channel netlist with one clock gate always enabled
check-gating-bad: $(GATING_RTL)/.taken build/lib/fakeregfile_64x64.lib $(SS_LIBS)
	$(call need,check-gating-bad,$(GATING_CHANNEL_NETLIST))
	mkdir -p $(GATING_DIR)
	python3 tests/gating/break_gate.py $(GATING_CHANNEL_NETLIST) $(GATING_DIR)/rdp_channel_broken.v
	EQUIV_NETLIST=$(GATING_DIR)/rdp_channel_broken.v EQUIV_NAME=gating_rdp_channel_bad \
	  sh tools/equiv.sh rdp_channel $(sort $(wildcard $(GATING_RTL)/channel/*.sv)) $(GATING_RTL)/common/rdp_rob_ram.sv

# The landing checks' form of check-gating-bad, which passes only when the proof fails
check-gating-bad-expected:
	@mkdir -p $(GATING_DIR)
	@if $(MAKE) --no-print-directory check-gating-bad > $(GATING_DIR)/bad.log 2>&1; then \
	  echo "gating: the netlist with an always enabled gate passed, as it must not"; exit 1; \
	elif grep -q "equiv rdp_channel: FAIL (exit 1)" $(GATING_DIR)/bad.log; then \
	  grep -E "equiv|break gate" $(GATING_DIR)/bad.log; echo "gating: the netlist with an always enabled gate was found not equivalent, as it must"; \
	else \
	  tail -n 5 $(GATING_DIR)/bad.log; echo "gating: the bad input failed without a verdict of not equivalent"; exit 1; \
	fi

# Test enable of every clock gate at both levels
check-test-enables:
	$(call need,check-test-enables,$(CHANNEL_NETLIST) $(TOP_NETLIST))
	python3 tests/gating/test_enables.py $(CHANNEL_NETLIST) --top rdp_channel --at-least 500
	python3 tests/gating/test_enables.py $(TOP_NETLIST) --top rdp_top --at-least 90

# The partition netlist with one test enable tied low
check-test-enables-bad:
	$(call need,check-test-enables-bad,$(CHANNEL_NETLIST))
	mkdir -p $(GATING_DIR)
	python3 tests/gating/break_test_enable.py $(CHANNEL_NETLIST) $(GATING_DIR)/rdp_channel_no_test_enable.v
	python3 tests/gating/test_enables.py $(GATING_DIR)/rdp_channel_no_test_enable.v --top rdp_channel --at-least 500

# Every test of the top-level testbench in the four-state simulator
# Sign-off runs the bench two-state, where an unknown enable of a clock gate never shows.
BENCH_TESTS := workload reorder latency repair missing unprogrammed refusal log apb core_reset apb_reset disable saturate phy_reset reset_status apb_reset_access apb_reset_write
BENCH_DIR ?= $(CHECK_DIR)/bench
BENCH_RTL_ROOT ?= .
BENCH_THREADS ?= 4

bench-test-%: override NUM_CORES := $(BENCH_THREADS)
bench-test-%: $(SCAN_DIR_CHECK)/cells.v
	$(call simulate_check,$(BENCH_DIR)/$*.log,rdp_tb,$(SIM_RTL_OPTIONS),$(SCAN_DIR_CHECK)/cells.v $(XPROP_MODELS) \
	  $(addprefix $(BENCH_RTL_ROOT)/,$(sort $(TOP_RTL) $(CHANNEL_RTL))) $(BENCH_SOURCES),+test=$*) > /dev/null

check-bench: $(SCAN_DIR_CHECK)/cells.v
	@mkdir -p $(BENCH_DIR); failed=0; \
	for test in $(BENCH_TESTS); do \
	  $(MAKE) --no-print-directory bench-test-$$test > /dev/null 2>&1; \
	  result=$$(grep -E "^$$test: [0-9]+ cycles" $(BENCH_DIR)/$$test.log); \
	  if grep -q "^BENCH PASS" $(BENCH_DIR)/$$test.log; then \
	    echo "bench: $$result"; \
	  else \
	    echo "bench: FAIL $$test: $${result:-no result line}, see $(BENCH_DIR)/$$test.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench: FAIL, $$failed of $(words $(BENCH_TESTS)) tests fail"; exit 1; fi; \
	echo "bench: PASS, $(words $(BENCH_TESTS)) tests"

# Bench on the RTL before the strobe-loaded registers repeated their load condition
BENCH_BAD_COMMIT := ceff18d
check-bench-bad:
	rm -rf $(CHECK_DIR)/bench_bad && mkdir -p $(CHECK_DIR)/bench_bad/tree
	git archive $(BENCH_BAD_COMMIT) rtl | tar -x -C $(CHECK_DIR)/bench_bad/tree
	$(MAKE) --no-print-directory check-bench BENCH_RTL_ROOT=$(CHECK_DIR)/bench_bad/tree BENCH_DIR=$(CHECK_DIR)/bench_bad
