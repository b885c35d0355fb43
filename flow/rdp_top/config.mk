# rdp_top layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = rdp_top
export DESIGN_NICKNAME = rdp_top
export PLATFORM = asap7
export WORK_HOME = $(PROJECT_DIR)/build/rdp_top

# Synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/rdp_top/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/rdp_top.sdc
export CORNER = WC

# Partition views and layout
export PARTITION_VIEWS ?= $(PROJECT_DIR)/build/rdp_channel/views_base
PARTITION_GDS ?= $(PROJECT_DIR)/build/rdp_channel/results/asap7/rdp_channel/eco/6_final.gds

# Libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PARTITION_VIEWS)/rdp_channel.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/rdp_channel_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/rdp_channel_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_VIEWS)/rdp_channel_typical.lib
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The core is 604 rows of 0.27 um by 7426 sites of 0.054 um inside a margin of 1.08 um. It holds the
# 34 um west column, four partitions of 87.48 x 135.27 um on a pitch of 91.584 um, the 24 um band
# below them and the 3 um strip above them.
export DIE_AREA = 0 0 403.164 165.24
export CORE_AREA = 1.08 1.08 402.084 164.16
export MACRO_ROWS_HALO_X = 2.3
export MACRO_ROWS_HALO_Y = 0.54
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/top_floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/top_scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/pdn_top.tcl

# Routing layers
# M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export HOLD_SLACK_MARGIN = 10
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_strip_fence.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/top_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_place_mend.tcl

# Scan chains 32 to 36 are stitched by location once the cells have a first place.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/top_global_place_post.tcl

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/top_cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_sink_slew 60 -max_skew 25 -clone_clock_gates
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/top_cts_post.tcl
export TOP_SDC = $(PROJECT_DIR)/flow/constraints/rdp_top.sdc

# Timing repair
# The flow's own mode leaves scan_en free at the 0.833 ns period, so the flow's repair at global route would
# chase a case that no sign-off mode has. Repair runs in the hooks after the tree and after global route,
# with scan_en held for setup.
export SETUP_SLACK_MARGIN = 10
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_grt_post.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/scripts/top_layer_rc.tcl
