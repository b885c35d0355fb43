# rdp_channel layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = rdp_channel
export DESIGN_NICKNAME = rdp_channel
export PLATFORM = asap7
export WORK_HOME = $(PROJECT_DIR)/build/rdp_channel

# Synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/rdp_channel/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/rdp_channel.sdc
export CORNER = WC

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The core holds 497 rows of 0.27 um and 1600 sites of 0.054 um, inside a margin of 0.54 um that keeps the M5 straps clear of the edge pins.
# Its 11,594 um2 put the routed cells and macros of the first routed run (6,021 um2) at 52%.
export DIE_AREA = 0 0 87.48 135.27
export CORE_AREA = 0.54 0.54 86.94 134.73
# The macro placer keeps cells off the macros by MACRO_PLACE_HALO even when the macros are already fixed, so it matches the row halo.
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/scripts/pins_channel.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/macro_place_channel.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn_channel.tcl

# Placement
export PLACE_DENSITY = 0.62
export SKIP_REPORT_METRICS = 1

# Scan chains are stitched by location once the cells have a first place.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/channel_cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/channel_cts_post.tcl
export CHANNEL_SDC = $(PROJECT_DIR)/flow/constraints/rdp_channel.sdc

# Timing repair
# The macro pins want about 50 ps of hold at every corner, and hold inside a partition reads a few ps worse in flat timing at the top.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 20

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
