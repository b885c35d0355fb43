# Top-level layout targets

.PHONY: abstract-channel synth-top-netlist place-top report-top bumps-top picture-top clean-top

PARTITION_VIEWS ?= $(CURDIR)/build/rdp_channel/abstract
PARTITION_STAGE ?= 3_place
PARTITION_RESULTS := build/rdp_channel/results/asap7/rdp_channel/base
PARTITION_VIEW_FILES := $(PARTITION_VIEWS)/rdp_channel.lef \
  $(PARTITION_VIEWS)/rdp_channel_slow.lib $(PARTITION_VIEWS)/rdp_channel_fast.lib

# Partition abstract, one corner per session
# A session with both corners loaded gives the fast view the slow clock-to-output, which hides hold
# misses at the top.
abstract-channel: $(PARTITION_VIEW_FILES)
$(PARTITION_VIEW_FILES) &: $(PARTITION_RESULTS)/$(PARTITION_STAGE).odb $(CHANNEL_SDC) flow/scripts/top_abstract.tcl
	mkdir -p $(PARTITION_VIEWS)
	grep -v set_driving_cell $(CHANNEL_SDC) > $(PARTITION_VIEWS)/views.sdc
	for corner in slow fast; do \
	  $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/rdp_channel/config.mk CORNERS=$$corner \
	    ABSTRACT_STAGE=$(PARTITION_STAGE) ABSTRACT_DIR=$(PARTITION_VIEWS) \
	    ABSTRACT_SDC=$(PARTITION_VIEWS)/views.sdc LOG_DIR=$(PARTITION_VIEWS)/logs \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/top_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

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
