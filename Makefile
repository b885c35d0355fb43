# Sajama-RDP build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

.PHONY: all synth-channel place-channel synth-top model test ci \
  ci-channel early-channel early-top check-floorplan clean-channel \
  cts-channel grt-channel route-channel eco-channel views-channel equiv-channel scan-channel signoff-channel

all: place-channel

# RTL by level
CHANNEL_RTL := $(sort $(wildcard rtl/channel/*.sv)) rtl/common/rdp_clock_gate.sv rtl/common/rdp_rob_ram.sv
TOP_RTL := $(sort $(wildcard rtl/top/*.sv rtl/common/*.sv))
CHANNEL_SDC := flow/constraints/rdp_channel.sdc
TOP_SDC := flow/constraints/rdp_top.sdc
REGFILE_LIB := $(LIB_COPY_DIR)/fakeregfile_64x64.lib
LOGRAM_LIB := $(LIB_COPY_DIR)/fakeram_256x64.lib

# Synthesis
synth-channel: build/synth/rdp_channel/synth.v
build/synth/rdp_channel/synth.v: $(CHANNEL_RTL) $(CHANNEL_SDC) tools/synth.tcl $(SS_LIBS) $(REGFILE_LIB)
	$(call synthesize,rdp_channel,$(CHANNEL_RTL),$(CHANNEL_SDC),$(REGFILE_LIB))
	python3 flow/scripts/vt_share.py $@

# The partition stays a black box in the top's own netlist.
synth-top: build/synth/rdp_top/synth.v
build/synth/rdp_top/synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SS_LIBS) $(LOGRAM_LIB)
	$(call synthesize,rdp_top,$(TOP_RTL),$(TOP_SDC),$(LOGRAM_LIB))
	python3 flow/scripts/vt_share.py $@

# Layout of a level through detailed placement
# A level NAME needs flow/NAME/config.mk; any change of netlist, constraints or layout scripts restarts it from the floorplan.
define place_level
build/$(1)/placed.def: build/synth/$(1)/synth.v flow/$(1)/config.mk flow/constraints/$(1).sdc $(wildcard flow/scripts/*.tcl)
	$$(call run_layout,$(1))
endef
$(eval $(call place_level,rdp_channel))

place-channel: build/rdp_channel/placed.def

ci-channel: build/rdp_channel/placed.def
	$(call gate_layout,rdp_channel)

check-floorplan: build/rdp_channel/placed.def
	$(call check_level,rdp_channel) --pending signoff/pending

# Partition past placement
# Each target picks up at the first stage whose inputs changed; clean_cts or clean_route under ORFS forces a stage again.
CHANNEL_BASE := build/rdp_channel/results/asap7/rdp_channel/base
CHANNEL_RESULTS := build/rdp_channel/results/asap7/rdp_channel/eco

cts-channel: build/rdp_channel/placed.def
	$(call layout_stages,rdp_channel,cts)
	$(call report_stage,rdp_channel,4_cts)

grt-channel: cts-channel
	$(call layout_stages,rdp_channel,grt)
	$(call report_stage,rdp_channel,5_1_grt)

route-channel: grt-channel
	$(call layout_stages,rdp_channel,finish)
	$(call report_stage,rdp_channel,6_final)
	$(MAKE) --no-print-directory eco-channel

# Scan-input ECO on the routed partition, as the flow variant eco
# The routed database before fill is copied, and the port buffers of the scan inputs are judged on the base run's
# extraction, func setup at SS in one session and shift hold at FF in the next. The variant is then routed again
# where it changed, filled, reported and streamed as usual.
eco-channel:
	rm -rf $(CHANNEL_RESULTS) build/rdp_channel/logs/asap7/rdp_channel/eco build/rdp_channel/reports/asap7/rdp_channel/eco
	mkdir -p $(CHANNEL_RESULTS)
	cp -p $(CHANNEL_BASE)/[1-4]_* $(CHANNEL_BASE)/5_1_* $(CHANNEL_BASE)/5_2_route.odb $(CHANNEL_BASE)/route.guide $(CHANNEL_RESULTS)/
	for step in setup hold; do \
	  $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/rdp_channel/config.mk FLOW_VARIANT=eco ECO_STEP=$$step \
	    ECO_SPEF=$(CURDIR)/$(CHANNEL_BASE)/6_final.spef RUN_SCRIPT=$(CURDIR)/flow/scripts/channel_eco.tcl \
	    RUN_LOG_NAME_STEM=5_2_eco_$$step run || exit 1; \
	done
	grep -h "^eco:" build/rdp_channel/logs/asap7/rdp_channel/eco/5_2_eco_*.log
	touch $(CHANNEL_RESULTS)/5_2_route.odb
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/rdp_channel/config.mk FLOW_VARIANT=eco \
	  -o $(CURDIR)/$(CHANNEL_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(CHANNEL_RESULTS)/1_2_yosys.sdc \
	  -o $(CURDIR)/$(CHANNEL_RESULTS)/5_2_route.odb finish

# Abstract and timing views for the top, one corner a session
# The views' SDC drops set_driving_cell, whose delay would otherwise count into every arc of the views.
# The top is built against the views of the base layout and signed off against those of the ECO variant. The ECO
# only slows a few scan-input port buffers, and a rebuilt top would take a new synthesis and placement from it.
CHANNEL_VIEWS := build/rdp_channel/views
CHANNEL_BASE_VIEWS := build/rdp_channel/views_base
views-channel: $(CHANNEL_RESULTS)/6_final.odb $(CHANNEL_BASE)/6_final.odb flow/scripts/channel_views.tcl $(CHANNEL_SDC)
	mkdir -p $(CHANNEL_VIEWS) $(CHANNEL_BASE_VIEWS)
	for variant in base eco; do \
	  grep -v "^set_driving_cell" $(CHANNEL_SDC) > build/rdp_channel/results/asap7/rdp_channel/$$variant/rdp_channel_views.sdc; \
	done
	for corner in slow fast typical; do \
	  $(call write_views,rdp_channel,$$corner,$(CHANNEL_VIEWS),eco) || exit 1; \
	  $(call write_views,rdp_channel,$$corner,$(CHANNEL_BASE_VIEWS),base) || exit 1; \
	done

# Macro Liberty for power and IR, without the placeholder internal power
MACRO_POWER_DIR := build/lib/power
$(MACRO_POWER_DIR)/%.lib: $(NLDM_DIR)/%.lib flow/scripts/strip_internal_power.py
	mkdir -p $(dir $@)
	python3 flow/scripts/strip_internal_power.py $< $@

# Equivalence of the routed partition to its RTL
equiv-channel: $(CHANNEL_RESULTS)/6_final.v build/lib/fakeregfile_64x64.lib $(SS_LIBS)
	$(call equiv_level,rdp_channel,$(CHANNEL_RTL))

# Scan shift through every chain of the routed partition
SCAN_DIR := build/rdp_channel/scan
SCAN_CELL_SOURCES := $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101,\
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
$(SCAN_DIR)/cells.v: flow/scripts/scan_models.py
	mkdir -p $(dir $@)
	python3 flow/scripts/scan_models.py $@ $(SCAN_CELL_SOURCES)

scan-channel: $(SCAN_DIR)/cells.v $(CHANNEL_RESULTS)/6_final.v flow/rdp_channel/scan_shift_tb.sv
	$(call simulate_scan,scan_shift_tb,flow/rdp_channel/scan_shift_tb.sv $(SCAN_DIR)/cells.v tb/models/fakeregfile_64x64.v $(CHANNEL_RESULTS)/6_final.v,\
	  +flops=$$(grep -cE "^ *SDF[HL]x[0-9]_ASAP7" $(CHANNEL_RESULTS)/6_final.v))

# Sign-off of the partition
signoff-channel: $(MACRO_POWER_DIR)/fakeregfile_64x64.lib
	signoff run signoff/rdp_channel.toml --out build/so/rdp_channel -j 8

# Early sign-off
early-channel: build/rdp_channel/placed.def
	signoff run signoff/rdp_channel.toml --early build/rdp_channel/placed.def

early-top: build/synth/rdp_top/synth.v
	signoff run signoff/rdp_top.toml --early build/synth/rdp_top/synth.v

# Murphi models
model:
	$(MAKE) -C model model

# Landing checks, as CI runs them
test ci:
	bash tests/run_ci.sh

clean-channel:
	rm -rf build/rdp_channel/results build/rdp_channel/logs build/rdp_channel/reports build/rdp_channel/objects build/rdp_channel/placed.def

# Picture of the placed partition
runs/rdp_channel_placed.png: build/rdp_channel/placed.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	  PICTURE_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl

# Picture of the routed partition, supplies hidden
runs/rdp_channel_routed.png: $(CHANNEL_RESULTS)/6_final.def flow/scripts/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	  PICTURE_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  $(OPENROAD) -no_splash -exit flow/scripts/routed_picture.tcl
	convert $@ -colors 32 PNG8:$@

# Top-level layout, kept in its own file
include flow/rdp_top/top.mk
include tests/checks.mk
include tests/ci.mk
include tests/mutants.mk

# Hand-off views of both levels, from their signed-off databases
include flow/handoff.mk

# Every level from the RTL to GDS, then sign-off and the project's own checks
# Each level's figures are recorded in runs/signoff.csv, which is committed after a change that moves them.
.PHONY: signoff
# A failing level does not stop the run, so that every verdict is seen; the target fails at the end.
SIGNOFF_PARTS := rdp_channel rdp_top checks
signoff: $(MACRO_POWER_DIR)/fakeregfile_64x64.lib $(MACRO_POWER_DIR)/fakeram_256x64.lib
	mkdir -p build/so
	$(MAKE) route-channel views-channel
	signoff run signoff/rdp_channel.toml --out build/so/rdp_channel -j 8 --record; echo $$? > build/so/rdp_channel.status
	$(MAKE) place-top
	$(MAKE) route-top eco-top bumps-top
	signoff run signoff/rdp_top.toml --out build/so/rdp_top -j 8 --record; echo $$? > build/so/rdp_top.status
	$(MAKE) -k check-targets check-scan check-xprop flat-timing check-shift-timing check-gating check-test-enables check-mutants check-mutants-bad check-bench; echo $$? > build/so/checks.status
	@for part in $(SIGNOFF_PARTS); do echo "make signoff: $$part exit $$(cat build/so/$$part.status)"; done
	@test "$$(cd build/so && cat $(addsuffix .status,$(SIGNOFF_PARTS)) | sort -u)" = 0

# Release bars at every level, on the databases that make signoff built and recorded
.PHONY: release
RELEASE_LEVELS := rdp_channel rdp_top
release:
	for level in $(RELEASE_LEVELS); do \
	  signoff run signoff/$$level.toml --out build/so/release_$$level -j 8 --release; echo $$? > build/so/release_$$level.status; \
	done
	@for level in $(RELEASE_LEVELS); do echo "make release: $$level exit $$(cat build/so/release_$$level.status)"; done
	@test "$$(cd build/so && cat $(foreach level,$(RELEASE_LEVELS),release_$(level).status) | sort -u)" = 0
