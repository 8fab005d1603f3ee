TOP := build/lal_top
TOP_RESULTS := $(TOP)/flow/results/ihp-sg13g2/lal_top/base
TOP_LOGS := $(TOP)/flow/logs/ihp-sg13g2/lal_top/base
TOP_REPORTS := $(TOP)/flow/reports/ihp-sg13g2/lal_top/base
TOP_LANE_VIEWS := $(LANE_VIEWS)/lal_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/lal_lane_$(corner).lib)

# synthesis keeps the lanes as black boxes; once the lane flow has written its views, their slow corner times
# the paths across the lane pins, and until then synthesis gives those pins its default budget
SYNTH_BLACKBOXES_lal_top = lal_lane
SYNTH_EXTRA_LIBS_lal_top = $(wildcard $(LANE_VIEWS)/lal_lane_slow.lib)
SYNTH_EXTRA_LEFS_lal_top = $(wildcard $(LANE_VIEWS)/lal_lane.lef)
$(TOP)/synth/lal_top.v: $(call content,$(SYNTH_EXTRA_LIBS_lal_top) $(SYNTH_EXTRA_LEFS_lal_top))

TOP_FLOORPLAN_FILES := flow/lal_top/config.mk flow/lal_top/tracks.tcl flow/lal_top/route_layers.tcl \
  flow/lal_top/floorplan.tcl flow/lal_top/test_ports.tcl flow/lal_top/lanes.tcl flow/lal_top/pins.tcl flow/lal_top/rows.tcl flow/lal_top/pdn.tcl \
  flow/common/scan_swap.tcl flow/common/check_supplies.tcl tools/tools.mk
TOP_PLACE_FILES := flow/lal_top/config.mk flow/common/scan_stitch.tcl flow/lal_top/port_buffers.tcl flow/lal_top/strip_clocks.tcl flow/lal_top/place_repair.tcl flow/common/check_placed.tcl \
  flow/lal_top/post_global_place.tcl flow/common/spares.tcl scripts/spare_sites.py tools/check_constraints.tcl

$(TOP_RESULTS)/1_synth.odb: $(call content,$(TOP)/synth/lal_top.v $(SDC_lal_top) flow/lal_top/config.mk $(TOP_LANE_VIEWS))
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/lal_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(SDC_lal_top) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,lal_top,do-1_synth)
	$(call check_layout_log,$(TOP_LOGS)/1_synth.log)

$(TOP_RESULTS)/2_floorplan.odb: $(call content,$(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_FILES))
	$(call layout,lal_top,do-floorplan)
	$(call check_layout_log,$(TOP_LOGS)/2_*.log)

$(TOP_RESULTS)/3_place.odb: $(call content,$(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_FILES))
	$(call layout,lal_top,do-place)
	$(call check_layout_log,$(TOP_LOGS)/3_*.log)

$(TOP)/place/lal_top.def: $(call content,$(TOP_RESULTS)/3_place.odb flow/common/write_views.tcl)
	mkdir -p $(@D)
	VIEW_ODB=$(call unstamp,$<) VIEW_DEF=$@ VIEW_NETLIST=$(@D)/lal_top.v $(call layout_script,flow/common/write_views.tcl)
	cp $(TOP_REPORTS)/scan_chains.txt $(@D)/scan_chains.txt

# picture of the placed top, drawn by OpenROAD from the DEF
$(TOP)/place/lal_top.png: $(call content,$(TOP)/place/lal_top.def flow/lal_top/picture.tcl)
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(LANE_VIEWS)/lal_lane.lef" \
	  PICTURE_DEF=$(call unstamp,$<) PICTURE_PNG=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lal_top/picture.tcl

# floorplan and scan targets of the placed top
$(TOP)/place/floorplan.pass: $(call content,$(TOP)/place/lal_top.def scripts/check_floorplan.py flow/lal_top/config.mk)
	$(PYTHON) scripts/check_floorplan.py --level top --def $(call unstamp,$<) --netlist $(TOP)/place/lal_top.v --config flow/lal_top/config.mk \
	  --lane-lef $(LANE_VIEWS)/lal_lane.lef
	touch $@

.PHONY: top-synth top-floorplan top-place top-early-placed
top-synth: $(TOP)/synth/lal_top.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP)/place/lal_top.def $(TOP)/place/lal_top.png $(TOP)/place/timing.txt $(TOP)/place/floorplan.pass

# constraints and taps against the placed top, beside the netlist run that CI makes
top-early-placed: $(TOP)/place/lal_top.def
	$(SIGNOFF) run signoff/lal_top.toml --early $(call unstamp,$<) --out build/signoff/lal_top-early-placed

# setup per clock at the slow corner, the band's use and the worst paths of each clock
$(TOP)/place/timing.txt: $(call content,$(TOP_RESULTS)/3_place.odb flow/lal_top/report_place.tcl)
	mkdir -p $(@D)
	REPORT_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_VIEWS)/lal_lane_slow.lib" \
	  REPORT_ODB=$(call unstamp,$<) REPORT_SDC=$(TOP_RESULTS)/3_place.sdc REPORT_FILE=$@ REPORT_PATHS=$(@D)/paths.txt \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(call layout_script,flow/lal_top/report_place.tcl)
	cat $@

# clock tree, routing and the final views of the top, which make signoff builds
TOP_CTS_FILES := flow/lal_top/config.mk flow/lal_top/clock_tree.tcl flow/lal_top/clock_trunk.tcl flow/lal_top/cts.tcl flow/lal_top/gate_balance.tcl

$(TOP_RESULTS)/4_cts.odb: $(call content,$(TOP_RESULTS)/3_place.odb $(TOP_CTS_FILES))
	$(call layout,lal_top,do-cts)
	$(call check_layout_log,$(TOP_LOGS)/4_*.log)

# slack by launch and capture clock at both corners on the built tree, with placement parasitics
$(TOP)/cts/timing.txt: $(call content,$(TOP_RESULTS)/4_cts.odb flow/common/report_timing.tcl)
	mkdir -p $(@D)
	REPORT_CORNERS="slow fast" SLOW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_VIEWS)/lal_lane_slow.lib" \
	  FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(LANE_VIEWS)/lal_lane_fast.lib" REPORT_ODB=$(call unstamp,$<) \
	  REPORT_SDC=$(TOP_RESULTS)/4_cts.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/common/report_timing.tcl) > $@
	grep -E '^(slow|fast) ' $@

$(TOP)/cts/lal_top.def: $(call content,$(TOP_RESULTS)/4_cts.odb flow/common/write_views.tcl)
	mkdir -p $(@D)
	VIEW_ODB=$(call unstamp,$<) VIEW_DEF=$@ VIEW_NETLIST=$(@D)/lal_top.v $(call layout_script,flow/common/write_views.tcl)

# the clk_core trunk, the trees below its taps and the hclk tree, drawn as their buffers
$(TOP)/cts/lal_top.png: $(call content,$(TOP)/cts/lal_top.def flow/lal_top/picture.tcl)
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(LANE_VIEWS)/lal_lane.lef" \
	  PICTURE_DEF=$(call unstamp,$<) PICTURE_PNG=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  PICTURE_HIGHLIGHT="clk_core_* clkbuf_*clk_core_tap* clkbuf_*hclk*" \
	  openroad -no_init -no_splash -exit flow/lal_top/picture.tcl

.PHONY: top-cts
top-cts: $(TOP)/cts/timing.txt $(TOP)/cts/lal_top.png

$(TOP_RESULTS)/5_1_grt.odb: $(call content,$(TOP_RESULTS)/4_cts.odb flow/lal_top/config.mk)
	$(call layout,lal_top,do-grt)

# slack at both corners with global routing parasitics
$(TOP)/grt/timing.txt: $(call content,$(TOP_RESULTS)/5_1_grt.odb flow/common/report_timing.tcl)
	mkdir -p $(@D)
	REPORT_CORNERS="slow fast" SLOW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_VIEWS)/lal_lane_slow.lib" \
	  FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(LANE_VIEWS)/lal_lane_fast.lib" REPORT_ODB=$(call unstamp,$<) \
	  REPORT_SDC=$(TOP_RESULTS)/5_1_grt.sdc REPORT_PARASITICS=global_routing PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/common/report_timing.tcl) > $@
	grep -E '^(slow|fast) ' $@

$(TOP_RESULTS)/5_route.odb: $(call content,$(TOP_RESULTS)/5_1_grt.odb flow/lal_top/config.mk)
	$(call layout,lal_top,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(TOP_RESULTS)/6_final.odb: $(call content,$(TOP_RESULTS)/5_route.odb $(LANE)/lal_lane.gds flow/lal_top/config.mk)
	$(call layout,lal_top,do-finish do-gds)

$(TOP)/final/lal_top.def: $(call content,$(TOP_RESULTS)/6_final.odb flow/common/write_views.tcl)
	mkdir -p $(@D)
	VIEW_ODB=$(call unstamp,$<) VIEW_DEF=$@ VIEW_NETLIST=$(@D)/lal_top.v $(call layout_script,flow/common/write_views.tcl)
	cp $(TOP_RESULTS)/6_final.gds $(@D)/lal_top.gds

.PHONY: top-grt
top-grt: $(TOP)/grt/timing.txt

$(TOP)/final/lal_top.png: $(call content,$(TOP)/final/lal_top.def flow/lal_top/picture.tcl)
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(LANE_VIEWS)/lal_lane.lef" \
	  PICTURE_DEF=$(call unstamp,$<) PICTURE_PNG=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lal_top/picture.tcl

.PHONY: top-layout
top-layout: $(TOP)/final/lal_top.def $(TOP)/final/lal_top.png
TOP_FINAL_TARGET := top-layout
