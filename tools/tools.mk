# Tool bindings of the flow

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
NUM_CORES ?= 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_COPY_DIR := build/lib

# SS Liberty of every Vt flavour, decompressed once
VT_TAGS := L R SL
VT_NAMES := LVT RVT SLVT
SS_LIB_NAMES := $(foreach vt,$(VT_NAMES),\
  asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
  asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SS_LIBS := $(addprefix $(LIB_COPY_DIR)/,$(SS_LIB_NAMES))

$(LIB_COPY_DIR)/%.lib: $(NLDM_DIR)/%.lib.gz
	mkdir -p $(dir $@)
	gunzip -c $< > $@

$(LIB_COPY_DIR)/%.lib: $(NLDM_DIR)/%.lib
	mkdir -p $(dir $@)
	cp $< $@

SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# DFFHQx4 and DFFLQx4 have no scan twin, and the kit's scan cells and clock gates stay out of reach.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# Synthesis of one level: build/synth/NAME/synth.v
# Call as $(call synthesize,NAME,SOURCES,SDC,MACRO_LIBS)
define synthesize
	mkdir -p build/synth/$(1)
	DESIGN_NAME=$(1) SYNTH_DIR=build/synth/$(1) NUM_CORES=$(NUM_CORES) \
	SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) \
	SYNTH_LIBS="$(SS_LIBS) $(4)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(GATESYN) tools/synth.tcl > build/synth/$(1)/synth.log 2>&1 || (tail -30 build/synth/$(1)/synth.log; exit 1)
	tail -25 build/synth/$(1)/synth.log
endef

# Synthesis of one level into a folder named apart from the design: build/synth/FOLDER/synth.v
# Call as $(call synthesize_into,NAME,FOLDER,SOURCES,SDC,MACRO_LIBS)
define synthesize_into
	mkdir -p build/synth/$(2)
	DESIGN_NAME=$(1) SYNTH_DIR=build/synth/$(2) NUM_CORES=$(NUM_CORES) \
	SYNTH_SOURCES="$(3)" SYNTH_SDC=$(4) \
	SYNTH_LIBS="$(SS_LIBS) $(5)" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(GATESYN) tools/synth.tcl > build/synth/$(2)/synth.log 2>&1 || (tail -30 build/synth/$(2)/synth.log; exit 1)
	tail -25 build/synth/$(2)/synth.log
endef

# Layout flow on the router, with synthesis taken as done
ORFS_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# Layout of one level from the netlist to detailed placement
# Make is told that the netlist and SDC copies are current, so the flow never runs its own synthesis.
define run_layout
	rm -rf build/$(1)/results build/$(1)/logs build/$(1)/reports build/$(1)/objects
	mkdir -p build/$(1)/results/asap7/$(1)/base
	cp build/synth/$(1)/synth.v build/$(1)/results/asap7/$(1)/base/1_2_yosys.v
	cp flow/constraints/$(1).sdc build/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  -o $(CURDIR)/build/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
	  -o $(CURDIR)/build/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc place
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=3_9_report run
endef

# Landing gate and floorplan check of a placed level
define gate_layout
	sh tools/gate_layout.sh $(1)
endef

define check_level
	python3 flow/scripts/check_floorplan.py build/$(1)/placed.def flow/$(1)/config.mk
endef

# Later stages of one level on the router, from its placed database
# Call as $(call layout_stages,NAME,TARGETS); ORFS redoes only the stages whose inputs are newer.
# The tree builder of laypnr takes limits on sink slew and skew that OpenROAD lacks, so they are given here by level.
CTS_LIMITS.rdp_channel := -max_sink_slew 60 -max_skew 25

define layout_stages
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	  $(if $(CTS_LIMITS.$(1)),CTS_ARGS="-sink_clustering_enable -repair_clock_nets $(CTS_LIMITS.$(1))") \
	  -o $(CURDIR)/build/$(1)/results/asap7/$(1)/base/1_2_yosys.v \
	  -o $(CURDIR)/build/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc $(2)
endef

# Report of one stage: timing at both corners, clock skew and area
# Call as $(call report_stage,NAME,STAGE) with STAGE 4_cts, 5_1_grt or 6_final
define report_stage
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk REPORT_STAGE=$(2) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/report_stage.tcl RUN_LOG_NAME_STEM=$(2)_report run
	grep "^report:" build/$(1)/logs/asap7/$(1)/base/$(2)_report.log
endef

# Views of one level at one corner, in a session of its own
# Call as $(call write_views,NAME,CORNER,DIR,VARIANT); the views' SDC must already lie in the variant's results folder.
define write_views
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk FLOW_VARIANT=$(4) CORNERS=$(2) VIEWS_DIR=$(CURDIR)/$(3) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/channel_views.tcl RUN_LOG_NAME_STEM=views_$(2) run
endef

# Hand-off session of one level on the router, with the flow's libraries and LEFs
# Call as $(call handoff_session,NAME,WORK,SCRIPT,STEM,SETTINGS); SETTINGS are the variables that SCRIPT reads, and the log is WORK/STEM.log.
define handoff_session
	mkdir -p $(2)
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(abspath $(2)) $(5) \
	  RUN_SCRIPT=$(CURDIR)/$(3) RUN_LOG_NAME_STEM=$(4) run > $(2)/$(4).log 2>&1 || (tail -20 $(2)/$(4).log; exit 1)
	grep "^handoff" $(2)/$(4).log
endef

# Equivalence of a routed level to its RTL, scan held off
# Call as $(call equiv_level,NAME,SOURCES)
define equiv_level
	sh tools/equiv.sh $(1) $(2)
endef

# Gate-level simulation with delay-free cells and no timing checks
# Call as $(call simulate_scan,TOP,SOURCES,PLUSARGS)
define simulate_scan
	poppy sim -nospecify --threads $(NUM_CORES) --top $(1) $(2) $(3)
endef

# Netlist of a placed level, written by the router from its placed database
# Call as $(call write_placed_netlist,NAME)
define write_placed_netlist
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk PLACED_NETLIST=$(CURDIR)/build/$(1)/placed.v \
	  RUN_SCRIPT=$(CURDIR)/tests/ci/write_placed_netlist.tcl RUN_LOG_NAME_STEM=3_9_netlist run
endef

# Equivalence of the placed partition to its RTL, for the landing checks
define equiv_placed
	EQUIV_NETLIST=build/$(1)/placed.v EQUIV_NAME=$(1)_placed sh tools/equiv.sh $(1) $(2)
endef
