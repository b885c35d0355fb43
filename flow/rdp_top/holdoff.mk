# Release 1.1 refusal hold-off, a functional ECO on the signed-off top

.PHONY: holdoff-synth holdoff-patch holdoff-eco

# Patched top, synthesized as release 1.0 was
# The partition stays a black box, timed by its slow view.
HOLDOFF_SYNTH := build/synth/rdp_top_holdoff
HOLDOFF_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
HOLDOFF_MACRO_LIBS := $(LOGRAM_LIB) $(PARTITION_VIEWS)/rdp_channel_slow.lib

$(HOLDOFF_SYNTH)/synth.v: $(ECO_SRC)/applied $(TOP_SDC) tools/synth.tcl $(SS_LIBS) $(HOLDOFF_MACRO_LIBS)
	$(call synthesize_into,rdp_top,rdp_top_holdoff,$(HOLDOFF_TOP_RTL),$(TOP_SDC),$(HOLDOFF_MACRO_LIBS))
	python3 flow/scripts/vt_share.py $@

holdoff-synth: $(HOLDOFF_SYNTH)/synth.v

# Patch: the changed and new registers' cones of the patched netlist, mapped onto the routed top
# The released netlist and layout are named by full path, so that make takes them as given and never
# builds release 1.0 again.
RELEASED_SYNTH := $(CURDIR)/build/synth/rdp_top/synth.v
RELEASED_TOP := $(CURDIR)/build/rdp_top/results/asap7/rdp_top/eco
HOLDOFF_PATCH := $(HOLDOFF_SYNTH)/patch/holdoff_patch.tcl
HOLDOFF_LIBS := $(SS_LIBS) $(HOLDOFF_MACRO_LIBS)

$(HOLDOFF_PATCH): $(HOLDOFF_SYNTH)/synth.v $(RELEASED_SYNTH) $(RELEASED_TOP)/6_final.v \
  flow/eco/holdoff_patch.py flow/eco/holdoff_netlist.py
	mkdir -p $(dir $@)
	python3 flow/eco/holdoff_patch.py --old $(RELEASED_SYNTH) --new $(HOLDOFF_SYNTH)/synth.v \
	  --routed $(RELEASED_TOP)/6_final.v --lib $(HOLDOFF_LIBS) \
	  --share --tcl $@.tmp --report $(dir $@)holdoff_patch.rpt
	mv $@.tmp $@

holdoff-patch: $(HOLDOFF_PATCH)

# Tracks beside the partition clock feeds of the released top, which the ECO keeps free while it routes
HOLDOFF_KEEPOUT := $(HOLDOFF_SYNTH)/patch/feed_keepout.tcl

$(HOLDOFF_KEEPOUT): $(RELEASED_TOP)/6_final.def flow/eco/feed_keepout.py
	mkdir -p $(dir $@)
	python3 flow/eco/feed_keepout.py --def $(RELEASED_TOP)/6_final.def --tcl $@.tmp
	mv $@.tmp $@

# ECO stage on the routed top, as the flow variant holdoff
# The released layout is copied, patched and routed where it changed, then reported and streamed by the flow.
# New cells keep 3 um from the cells that drive a partition clock feed, and only nets with a wire on M1 to M4
# within 1 um of a new cell may be rerouted besides the patch's own.
HOLDOFF_RESULTS := build/rdp_top/results/asap7/rdp_top/holdoff
HOLDOFF_LOGS := build/rdp_top/logs/asap7/rdp_top/holdoff
HOLDOFF_REPORTS := build/rdp_top/reports/asap7/rdp_top/holdoff
HOLDOFF_MAKE = $(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/rdp_top/config.mk FLOW_VARIANT=holdoff

$(HOLDOFF_RESULTS)/6_1_fill.odb: NUM_CORES = 4
$(HOLDOFF_RESULTS)/6_1_fill.odb: $(HOLDOFF_PATCH) $(HOLDOFF_KEEPOUT) $(RELEASED_TOP)/6_final.odb $(RELEASED_TOP)/6_final.spef \
  flow/eco/holdoff_eco.tcl flow/scripts/top_report.tcl
	rm -rf $(HOLDOFF_RESULTS) $(HOLDOFF_LOGS) $(HOLDOFF_REPORTS) build/rdp_top/objects/asap7/rdp_top/holdoff
	mkdir -p $(HOLDOFF_RESULTS)
	cp -p $(RELEASED_TOP)/* $(HOLDOFF_RESULTS)/
	rm -f $(HOLDOFF_RESULTS)/6_1_fill.odb $(HOLDOFF_RESULTS)/6_1_fill.sdc
	$(HOLDOFF_MAKE) REPORT_STAGE=6_final REPORT_MODE=func RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl \
	  RUN_LOG_NAME_STEM=6_0_released_top_report_func run > /dev/null
	grep "^top report:" $(HOLDOFF_LOGS)/6_0_released_top_report_func.log
	$(HOLDOFF_MAKE) HOLDOFF_PATCH=$(CURDIR)/$(HOLDOFF_PATCH) HOLDOFF_KEEPOUT=$(CURDIR)/$(HOLDOFF_KEEPOUT) \
	  HOLDOFF_FEED_HALO=3 HOLDOFF_FREE_REACH=1 HOLDOFF_SPEF=$(CURDIR)/$(HOLDOFF_RESULTS)/6_final.spef \
	  RUN_SCRIPT=$(CURDIR)/flow/eco/holdoff_eco.tcl RUN_LOG_NAME_STEM=6_1_holdoff_eco run > /dev/null
	grep "^holdoff eco:" $(HOLDOFF_LOGS)/6_1_holdoff_eco.log | grep -v "removed cell\|  moved"
	test -s $@

# Final report, netlist, parasitics and merged GDS of the variant, as the flow makes them
HOLDOFF_GIVEN := $(foreach file,1_2_yosys.v 1_2_yosys.sdc 6_1_fill.odb 6_1_fill.sdc,-o $(CURDIR)/$(HOLDOFF_RESULTS)/$(file))

$(HOLDOFF_RESULTS)/6_final.gds: NUM_CORES = 4
$(HOLDOFF_RESULTS)/6_final.gds: $(HOLDOFF_RESULTS)/6_1_fill.odb
	$(HOLDOFF_MAKE) $(HOLDOFF_GIVEN) finish
	test $@ -nt $< && test $(HOLDOFF_RESULTS)/6_final.def -nt $<

# Layout netlist against the patched synthesis, scan held off
$(HOLDOFF_LOGS)/holdoff_check.log: $(HOLDOFF_RESULTS)/6_final.gds $(HOLDOFF_SYNTH)/synth.v \
  flow/eco/holdoff_check.py flow/eco/holdoff_netlist.py
	python3 flow/eco/holdoff_check.py --synth $(HOLDOFF_SYNTH)/synth.v --layout $(HOLDOFF_RESULTS)/6_final.v \
	  --lib $(HOLDOFF_LIBS) > $@.tmp || (cat $@.tmp; exit 1)
	mv $@.tmp $@
	cat $@

# Slack after the ECO in mode func, and the figures of the stage
$(HOLDOFF_RESULTS)/holdoff_figures.txt: NUM_CORES = 4
$(HOLDOFF_RESULTS)/holdoff_figures.txt: $(HOLDOFF_RESULTS)/6_final.gds $(HOLDOFF_LOGS)/holdoff_check.log \
  flow/scripts/top_report.tcl
	$(HOLDOFF_MAKE) REPORT_STAGE=6_final REPORT_MODE=func RUN_SCRIPT=$(CURDIR)/flow/scripts/top_report.tcl \
	  RUN_LOG_NAME_STEM=6_final_top_report_func run > /dev/null
	{ echo "Patch"; grep -v "^  new \|^  changed u_core_regs" $(HOLDOFF_SYNTH)/patch/holdoff_patch.rpt; \
	  echo; echo "Stage"; grep "^holdoff eco:" $(HOLDOFF_LOGS)/6_1_holdoff_eco.log; \
	  echo; echo "Released top"; grep "^top report:" $(HOLDOFF_LOGS)/6_0_released_top_report_func.log; \
	  echo; echo "Patched top"; grep "^top report:" $(HOLDOFF_LOGS)/6_final_top_report_func.log; \
	  echo; echo "Check"; cat $(HOLDOFF_LOGS)/holdoff_check.log; } > $@.tmp
	grep -q "^top report: 6_final func fast" $@.tmp
	mv $@.tmp $@
	grep -A4 "^Released top\|^Patched top" $@

holdoff-eco: $(HOLDOFF_RESULTS)/holdoff_figures.txt

# Picture of the west half of the patched top, with the ECO's cells highlighted
runs/rdp_top_holdoff.png: $(HOLDOFF_RESULTS)/6_final.def flow/pictures/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=build/rdp_top/holdoff_full.png PICTURE_WIDTH=3000 \
	  PICTURE_AREA="0 0 202 56" PICTURE_LEFS="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PARTITION_VIEWS)/rdp_channel.lef" \
	  $(OPENROAD) -gui -no_splash -exit flow/pictures/eco_picture.tcl
	convert build/rdp_top/holdoff_full.png -resize 1000x -colors 64 PNG8:$@
