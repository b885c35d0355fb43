# Sajama-RDP build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/tools.mk

.PHONY: all synth-channel place-channel synth-top model test ci \
  ci-channel early-channel early-top check-floorplan clean-channel

all: place-channel

# RTL by level
CHANNEL_RTL := $(sort $(wildcard rtl/channel/*.sv)) rtl/common/rdp_rob_ram.sv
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
	$(call check_level,rdp_channel)

# Early sign-off
early-channel: build/rdp_channel/placed.def
	signoff run signoff/rdp_channel.toml --early build/rdp_channel/placed.def

early-top: build/synth/rdp_top/synth.v
	signoff run signoff/rdp_top.toml --early build/synth/rdp_top/synth.v

# Murphi models
model:
	$(MAKE) -C model model

# Gate for each landing, assembled in .ci/run
test ci: ci-channel check-floorplan early-channel early-top

clean-channel:
	rm -rf build/rdp_channel/results build/rdp_channel/logs build/rdp_channel/reports build/rdp_channel/objects build/rdp_channel/placed.def

# Picture of the placed partition
runs/rdp_channel_placed.png: build/rdp_channel/placed.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	  PICTURE_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  $(OPENROAD) -no_splash -exit flow/scripts/picture.tcl

# Top-level layout, kept in its own file
include flow/rdp_top/top.mk
