# Top-level layout targets

.PHONY: synth-top-netlist place-top report-top bumps-top picture-top clean-top \
  cts-top grt-top route-top stage-report-top clock-top eco-top signoff-top

PARTITION_VIEWS ?= $(CURDIR)/build/rdp_channel/views_base
PARTITION_VIEW_FILES := $(PARTITION_VIEWS)/rdp_channel.lef \
  $(PARTITION_VIEWS)/rdp_channel_slow.lib $(PARTITION_VIEWS)/rdp_channel_fast.lib

# Top netlist with the partition as a black box, timed by its slow view
build/synth/rdp_top/synth.v: LOGRAM_LIB += $(PARTITION_VIEWS)/rdp_channel_slow.lib
build/synth/rdp_top/synth.v: $(PARTITION_VIEWS)/rdp_channel_slow.lib
synth-top-netlist: build/synth/rdp_top/synth.v

# Top layout through detailed placement
# The top keeps to 4 threads, so that it can run beside a partition run.
$(eval $(call place_level,rdp_top))
build/rdp_top/placed.def: NUM_CORES = 4
build/rdp_top/placed.def: $(PARTITION_VIEW_FILES)
place-top: build/rdp_top/placed.def

# Slack of the placed top in its sign-off modes
report-top: build/rdp_top/placed.def
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/rdp_top/config.mk NUM_CORES=4 \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl RUN_LOG_NAME_STEM=3_9_top_report run

# Supply bumps on the M9 straps, rewritten from the floorplan's grid
bumps-top: build/rdp_top/placed.def
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/rdp_top/config.mk NUM_CORES=4 \
	  BUMPS_FILE=$(CURDIR)/flow/rdp_top/bumps.toml \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_bumps.tcl RUN_LOG_NAME_STEM=2_9_bumps run

# Picture of the placed top
# The viewer skips cells smaller than a pixel, so the picture is drawn four times wider and scaled down.
picture-top: runs/rdp_top_placed.png
runs/rdp_top_placed.png: build/rdp_top/placed.def flow/scripts/top_picture.tcl
	QT_QPA_PLATFORM=offscreen PARTITION_LEF=$(PARTITION_VIEWS)/rdp_channel.lef \
	  PLACED_DEF=build/rdp_top/placed.def PICTURE=build/rdp_top/placed_full.png PICTURE_WIDTH=4000 \
	  $(OPENROAD) -no_splash -exit flow/scripts/top_picture.tcl
	convert build/rdp_top/placed_full.png -resize 1000x $@

clean-top:
	rm -rf build/rdp_top/results build/rdp_top/logs build/rdp_top/reports build/rdp_top/objects build/rdp_top/placed.def

# Top past placement
# Each target picks up at the first stage whose inputs changed. A changed hook does not count, so clean_cts
# or clean_route under ORFS forces its stage again.
TOP_RESULTS := build/rdp_top/results/asap7/rdp_top/base
REPORT_STAGE ?= 6_final

cts-top: NUM_CORES = 4
cts-top:
	$(call layout_stages,rdp_top,cts)

grt-top: NUM_CORES = 4
grt-top: cts-top
	$(call layout_stages,rdp_top,grt)

route-top: NUM_CORES = 4
route-top: grt-top
	$(call layout_stages,rdp_top,finish)

# Slack of a later stage in one sign-off mode
# Call as make stage-report-top REPORT_STAGE=4_cts (or 5_1_grt, 6_final) REPORT_MODE=func (or shift).
REPORT_MODE ?= func
stage-report-top:
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/rdp_top/config.mk NUM_CORES=4 REPORT_STAGE=$(REPORT_STAGE) \
	  REPORT_MODE=$(REPORT_MODE) RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl \
	  RUN_LOG_NAME_STEM=$(REPORT_STAGE)_top_report_$(REPORT_MODE) run
	grep "^top report:" build/rdp_top/logs/asap7/rdp_top/base/$(REPORT_STAGE)_top_report_$(REPORT_MODE).log

# Clock arrival at the port registers of both levels and the boundary paths, one corner a session
# Call as make clock-top REPORT_STAGE=4_cts (or 5_1_grt, 6_final).
clock-top: NUM_CORES = 4
clock-top:
	for corner in slow fast; do \
	  $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/rdp_top/config.mk CORNERS=$$corner REPORT_STAGE=$(REPORT_STAGE) \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/top_clock_report.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_clock_$$corner run || exit 1; \
	  grep "^clock report:" build/rdp_top/logs/asap7/rdp_top/base/$(REPORT_STAGE)_clock_$$corner.log; \
	done

# Sign-off of the top, on the layout of the ECO variant
# The macros' Liberty copies without internal power must exist first.
signoff-top: $(MACRO_POWER_DIR)/fakeram_256x64.lib $(MACRO_POWER_DIR)/fakeregfile_64x64.lib
	signoff run signoff/rdp_top.toml --out build/so/rdp_top -j 8

# Timing ECO on the routed top, as the flow variant eco
# The routed database before fill is copied, repaired on the base run's extracted parasitics, routed again
# where it changed, and then filled, reported and streamed as usual. Flat timing of the base layout in func comes
# first, because the ECO takes its reference arrivals from it, and its own verdict on the base is not used.
ECO_RESULTS := build/rdp_top/results/asap7/rdp_top/eco
ECO_FLAT_DIR := build/rdp_top/flat_base
eco-top: NUM_CORES = 4
eco-top:
	rm -rf $(ECO_RESULTS) $(ECO_FLAT_DIR) build/rdp_top/logs/asap7/rdp_top/eco build/rdp_top/reports/asap7/rdp_top/eco
	-$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO_FLAT_DIR) FLAT_MODES=func \
	  TOP_NETLIST=$(TOP_RESULTS)/6_final.v TOP_SPEF_SS=$(TOP_RESULTS)/6_final.spef TOP_SPEF_FF=$(TOP_RESULTS)/6_final.spef \
	  > build/rdp_top/flat_base.log 2>&1
	mkdir -p $(ECO_RESULTS)
	cp -p $(TOP_RESULTS)/[1-4]_* $(TOP_RESULTS)/5_1_* $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/route.guide $(ECO_RESULTS)/
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/rdp_top/config.mk FLOW_VARIANT=eco \
	  ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef ECO_FLAT_DIR=$(CURDIR)/$(ECO_FLAT_DIR) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco.tcl RUN_LOG_NAME_STEM=5_2_eco run
	touch $(ECO_RESULTS)/5_2_route.odb
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/rdp_top/config.mk FLOW_VARIANT=eco \
	  -o $(CURDIR)/$(ECO_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(ECO_RESULTS)/1_2_yosys.sdc \
	  -o $(CURDIR)/$(ECO_RESULTS)/5_2_route.odb finish

# Picture of the routed top after the ECO, supplies hidden
# Drawn four times wider and scaled down, so that thin wires still show.
runs/rdp_top_routed.png: $(ECO_RESULTS)/6_final.def flow/scripts/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=build/rdp_top/routed_full.png PICTURE_WIDTH=4000 \
	  PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PARTITION_VIEWS)/rdp_channel.lef" \
	  $(OPENROAD) -no_splash -exit flow/scripts/routed_picture.tcl
	convert build/rdp_top/routed_full.png -resize 1000x -colors 64 PNG8:$@

# Picture of the top's power grid after the ECO, signals and the layers below M5 hidden
runs/rdp_top_grid.png: $(ECO_RESULTS)/6_final.def flow/pictures/grid_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=build/rdp_top/grid_full.png PICTURE_WIDTH=4000 \
	  PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PARTITION_VIEWS)/rdp_channel.lef" \
	  $(OPENROAD) -no_splash -exit flow/pictures/grid_picture.tcl
	convert build/rdp_top/grid_full.png -resize 1000x -colors 64 PNG8:$@
