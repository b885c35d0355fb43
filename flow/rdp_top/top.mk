# Top-level layout targets

.PHONY: abstract-channel synth-top-netlist place-top picture-top clean-top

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

# Picture of the placed top
picture-top: runs/rdp_top_placed.png
runs/rdp_top_placed.png: build/rdp_top/placed.def flow/scripts/top_picture.tcl
	QT_QPA_PLATFORM=offscreen PARTITION_LEF=$(PARTITION_VIEWS)/rdp_channel.lef \
	  PLACED_DEF=build/rdp_top/placed.def PICTURE=$@ \
	  $(OPENROAD) -no_splash -exit flow/scripts/top_picture.tcl

clean-top:
	rm -rf build/rdp_top/results build/rdp_top/logs build/rdp_top/reports build/rdp_top/objects build/rdp_top/placed.def
