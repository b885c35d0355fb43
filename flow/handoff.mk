# Hand-off views of both levels

.PHONY: handoff handoff-check handoff-check-bad

# Signed-off databases and constraints
# Each level is read from its sign-off export, and the GDS is the flow's stream of the layout that was signed off.
HANDOFF_CHANNEL_SIGNOFF ?= build/so/rdp_channel
HANDOFF_TOP_SIGNOFF ?= build/so/rdp_top
HANDOFF_CHANNEL_GDS ?= $(CHANNEL_RESULTS)/6_final.gds
HANDOFF_TOP_GDS ?= $(ECO_RESULTS)/6_final.gds
HANDOFF_CHANNEL_SDC ?= $(CHANNEL_SDC)
HANDOFF_TOP_SDC ?= $(TOP_SDC)
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work

HANDOFF_SIGNOFF.rdp_channel = $(HANDOFF_CHANNEL_SIGNOFF)
HANDOFF_SIGNOFF.rdp_top = $(HANDOFF_TOP_SIGNOFF)
HANDOFF_GDS.rdp_channel = $(HANDOFF_CHANNEL_GDS)
HANDOFF_GDS.rdp_top = $(HANDOFF_TOP_GDS)
HANDOFF_SDC.rdp_channel = $(HANDOFF_CHANNEL_SDC)
HANDOFF_SDC.rdp_top = $(HANDOFF_TOP_SDC)

# Levels, corners and modes
# Sign-off calls the flow's corners slow, typical and fast SS, TT and FF, and the hand-off keeps its names.
HANDOFF_LEVELS := rdp_channel rdp_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
CORNER_NAME.slow := SS
CORNER_NAME.typical := TT
CORNER_NAME.fast := FF
HANDOFF_SCRIPTS := flow/handoff/load.tcl

# Supply pins of each abstract, on the straps that the grid above meets
# The top's grid joins the partition's M5 straps, and the bumps land on the top's M9 straps.
HANDOFF_GRID_LAYER.rdp_channel := M5
HANDOFF_GRID_LAYER.rdp_top := M9

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),\
  $(level).gds $(level).lef $(level).v $(level).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(CORNER_NAME.$(corner)).lib $(level)_$(CORNER_NAME.$(corner)).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc))

# Boundary arcs of the top compared with its own timing
# Setup and hold of the view came within 0.42 ps of the top's timing at every corner, and clock-to-output within
# 0.72 ps (SS, phy_valid[0]), where the view is read between its 20 and 40 ps rows of clock slew. The fast view
# read against the slow timing is off by up to 233 ps.
HANDOFF_CHECK_INPUTS := tsv_lane[0] cmd_sid[0] apb_pwdata[0]
HANDOFF_CHECK_OUTPUTS := phy_valid[0] cmd_ready[0] irq_error
HANDOFF_TOLERANCE := 3

# Settings and input files of a session on one level
# Call as $(call handoff_inputs,NAME) and $(call handoff_layout,NAME,CORNERS).
# The top reads the partition through the views written here.
handoff_inputs = HANDOFF_DEF=$(abspath $(HANDOFF_SIGNOFF.$(1)))/layout/final.def \
  HANDOFF_PARASITICS=$(abspath $(HANDOFF_SIGNOFF.$(1)))/parasitics \
  PARTITION_VIEWS=$(abspath $(HANDOFF_WORK))/rdp_channel/views
handoff_layout = $(HANDOFF_SIGNOFF.$(1))/layout/final.def \
  $(foreach corner,$(2),$(HANDOFF_SIGNOFF.$(1))/parasitics/$(CORNER_NAME.$(corner)).spef) \
  $(if $(filter rdp_top,$(1)),$(HANDOFF_WORK)/rdp_channel/views/rdp_channel.lef \
    $(foreach corner,$(2),$(HANDOFF_WORK)/rdp_channel/views/rdp_channel_$(corner).lib))

# Views of one level at one corner
# Each corner has a session of its own, because with several loaded the fast view takes the slow clock-to-output.
# The slow session also writes the abstract and both netlists.
define handoff_views
$(HANDOFF_WORK)/$(1)/views/$(1)_$(2).lib: $(HANDOFF_WORK)/$(1)/$(1)_views.sdc flow/handoff/views.tcl $(HANDOFF_SCRIPTS) \
    $(call handoff_layout,$(1),$(2))
	$$(call handoff_session,$(1),$(HANDOFF_WORK)/$(1),flow/handoff/views.tcl,views_$(2),\
	  CORNERS=$(2) $(call handoff_inputs,$(1)) HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/$(1)/$(1)_views.sdc \
	  HANDOFF_VIEWS=$(abspath $(HANDOFF_WORK))/$(1)/views)

$(HANDOFF_DIR)/$(1)_$(CORNER_NAME.$(2)).lib: $(HANDOFF_WORK)/$(1)/views/$(1)_$(2).lib
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)_$(CORNER_NAME.$(2)).spef: $(HANDOFF_SIGNOFF.$(1))/parasitics/$(CORNER_NAME.$(2)).spef
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef

# Constraints of one level in one mode
# They are evaluated with every corner loaded, then read back into a fresh session at the typical corner.
define handoff_constraints
$(HANDOFF_WORK)/$(1)/$(1)_$(2).sdc: $(HANDOFF_SDC.$(1)) flow/handoff/constraints.tcl $(HANDOFF_SCRIPTS) \
    $(call handoff_layout,$(1),$(HANDOFF_CORNERS))
	$$(call handoff_session,$(1),$(HANDOFF_WORK)/$(1),flow/handoff/constraints.tcl,constraints_$(2),\
	  CORNERS="$(HANDOFF_CORNERS)" $(call handoff_inputs,$(1)) HANDOFF_SDC=$(abspath $(HANDOFF_SDC.$(1))) \
	  HANDOFF_MODE=$(2) HANDOFF_OUT=$(abspath $(HANDOFF_WORK))/$(1)/$(1)_$(2).sdc)

$(HANDOFF_WORK)/$(1)/readback/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)/$(1)_$(2).sdc flow/handoff/readback.tcl $(HANDOFF_SCRIPTS) \
    $(call handoff_layout,$(1),typical)
	$$(call handoff_session,$(1),$(HANDOFF_WORK)/$(1),flow/handoff/readback.tcl,readback_$(2),\
	  CORNERS=typical $(call handoff_inputs,$(1)) HANDOFF_SDC=$(abspath $(HANDOFF_WORK))/$(1)/$(1)_$(2).sdc \
	  HANDOFF_OUT=$(abspath $(HANDOFF_WORK))/$(1)/readback/$(1)_$(2).sdc)

$(HANDOFF_DIR)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)/$(1)_$(2).sdc $(HANDOFF_WORK)/$(1)/readback/$(1)_$(2).sdc \
    flow/handoff/plain_sdc.py
	python3 flow/handoff/plain_sdc.py $(HANDOFF_WORK)/$(1)/$(1)_$(2).sdc
	python3 flow/handoff/plain_sdc.py --again $(HANDOFF_WORK)/$(1)/readback/$(1)_$(2).sdc $(HANDOFF_WORK)/$(1)/$(1)_$(2).sdc
	mkdir -p $$(dir $$@)
	cp $(HANDOFF_WORK)/$(1)/$(1)_$(2).sdc $$@
endef

# Layout, abstract and netlists of one level
# The views' SDC drops set_driving_cell. OpenROAD's model writer counts the driver's delay into every arc, and
# the router's wrote the same top view with and without it.
define handoff_level
$(HANDOFF_WORK)/$(1)/$(1)_views.sdc: $(HANDOFF_SDC.$(1))
	mkdir -p $$(dir $$@)
	grep -v "^set_driving_cell" $$< > $$@

$(HANDOFF_WORK)/$(1)/views/$(1).lef $(HANDOFF_WORK)/$(1)/views/$(1).v $(HANDOFF_WORK)/$(1)/views/$(1).pg.v: \
    $(HANDOFF_WORK)/$(1)/views/$(1)_slow.lib ;

$(HANDOFF_DIR)/$(1).gds: $(HANDOFF_GDS.$(1)) flow/handoff/gds_cells.py
	python3 flow/handoff/gds_cells.py $$< $(1) $(if $(filter rdp_top,$(1)),rdp_channel)
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_DIR)/$(1).lef: $(HANDOFF_WORK)/$(1)/views/$(1).lef flow/handoff/lef_pins.py
	python3 flow/handoff/lef_pins.py $$< $(HANDOFF_GRID_LAYER.$(1))
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(foreach kind,v pg.v,
$(HANDOFF_DIR)/$(1).$(kind): $(HANDOFF_WORK)/$(1)/views/$(1).$(kind)
	mkdir -p $$(dir $$@)
	cp $$< $$@
)
endef

$(foreach level,$(HANDOFF_LEVELS),\
  $(eval $(call handoff_level,$(level)))\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_views,$(level),$(corner))))\
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_constraints,$(level),$(mode)))))

# Boundary timing of the top at one corner, with its handed-off func constraints
define handoff_timing
$(HANDOFF_WORK)/rdp_top/timing/rdp_top_$(CORNER_NAME.$(1)).rpt: $(HANDOFF_DIR)/rdp_top_func.sdc flow/handoff/timing.tcl \
    $(HANDOFF_SCRIPTS) $(call handoff_layout,rdp_top,$(1))
	mkdir -p $$(dir $$@)
	$$(call handoff_session,rdp_top,$(HANDOFF_WORK)/rdp_top,flow/handoff/timing.tcl,timing_$(1),\
	  CORNERS=$(1) $(call handoff_inputs,rdp_top) HANDOFF_SDC=$(abspath $(HANDOFF_DIR))/rdp_top_func.sdc \
	  HANDOFF_REPORT=$(abspath $(HANDOFF_WORK))/rdp_top/timing/rdp_top_$(CORNER_NAME.$(1)).rpt \
	  HANDOFF_INPUTS="$(HANDOFF_CHECK_INPUTS)" HANDOFF_OUTPUTS="$(HANDOFF_CHECK_OUTPUTS)")
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(corner))))

# Compare the top's view of one corner with the timing report of another
# Call as $(call handoff_compare,VIEW,REPORT) with sign-off's corner names
handoff_compare = python3 flow/handoff/compare_views.py --label $(2) --view $(HANDOFF_DIR)/rdp_top_$(1).lib \
  --report $(HANDOFF_WORK)/rdp_top/timing/rdp_top_$(2).rpt --sdc $(HANDOFF_DIR)/rdp_top_func.sdc \
  --inputs $(foreach port,$(HANDOFF_CHECK_INPUTS),'$(port)') --outputs $(foreach port,$(HANDOFF_CHECK_OUTPUTS),'$(port)') \
  --tolerance $(HANDOFF_TOLERANCE)

HANDOFF_CORNER_NAMES := $(foreach corner,$(HANDOFF_CORNERS),$(CORNER_NAME.$(corner)))
HANDOFF_CHECKED := $(foreach corner,$(HANDOFF_CORNER_NAMES),\
  $(HANDOFF_WORK)/rdp_top/timing/rdp_top_$(corner).rpt $(HANDOFF_DIR)/rdp_top_$(corner).lib)

handoff-check: $(HANDOFF_CHECKED)
	rm -f $(HANDOFF_DIR)/MANIFEST.txt
	for corner in $(HANDOFF_CORNER_NAMES); do \
	  $(call handoff_compare,$$corner,$$corner) || exit 1; \
	done

# Fast view against the slow timing, which must fail
handoff-check-bad: $(HANDOFF_CHECKED)
	$(call handoff_compare,FF,SS)

# Every file with its size and checksum, written once the check has passed
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) handoff-check
	cd $(HANDOFF_DIR) && { \
	  echo "# Sajama-RDP hand-off: size in bytes, SHA-256 and file"; \
	  for file in $(sort $(HANDOFF_FILES)); do \
	    printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file; \
	  done; } > MANIFEST.txt
	cat $(HANDOFF_DIR)/MANIFEST.txt
