# functional change 1 on the routed top: a GROUP write clears the framing error count
ECO1 := build/lal_top_eco1
ECO1_RESULTS := $(ECO1)/flow/results/ihp-sg13g2/lal_top/base
ECO1_LOGS := $(ECO1)/flow/logs/ihp-sg13g2/lal_top/base
ECO1_REPORTS := $(ECO1)/reports
ECO1_FILES := flow/lal_top_eco1/eco.tcl flow/lal_top_eco1/group_clear.table flow/lal_top/config.mk \
  flow/lal_top/route_layers.tcl tools/tools.mk
ECO1_LIBS = SLOW_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_VIEWS)/lal_lane_slow.lib" \
  FAST_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(LANE_VIEWS)/lal_lane_fast.lib"
ECO1_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS *= *//p' flow/lal_top/config.mk)
ECO1_DONT_USE = $(SYNTH_DONT_USE) $(shell sed -n 's/^export DONT_USE_CELLS *+= *//p' flow/lal_top/config.mk)

# the change, the route of the touched nets and the fill, in one router session on the released database
$(ECO1_RESULTS)/5_route.odb: $(call content,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_LANE_VIEWS) $(ECO1_FILES))
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_LIBS) PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  ECO_INPUT_ODB=$(TOP_RESULTS)/6_final.odb ECO_INPUT_SDC=$(TOP_RESULTS)/6_final.sdc \
	  ECO_TABLE=flow/lal_top_eco1/group_clear.table ECO_ROUTE_LAYERS=flow/lal_top/route_layers.tcl \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 FILL_CELLS="$(ECO1_FILL_CELLS)" ECO_DONT_USE="$(ECO1_DONT_USE)" \
	  ECO_REPORTS=$(ECO1_REPORTS) ECO_OUTPUT_ODB=$@.tmp \
	  $(call layout_script,flow/lal_top_eco1/eco.tcl) > $(ECO1_LOGS)/5_eco.log 2>&1 || { tail -30 $(ECO1_LOGS)/5_eco.log; exit 1; }
	$(call check_layout_log,$(ECO1_LOGS)/5_eco.log)
	mv $@.tmp $@

# final database, DEF, netlist and parasitics, and the GDS with the lanes merged, by the stock flow's stages
$(ECO1_RESULTS)/6_final.odb: $(call content,$(ECO1_RESULTS)/5_route.odb $(LANE)/lal_lane.gds flow/lal_top/config.mk flow/lal_top_eco1/config.mk)
	$(call layout,lal_top_eco1,do-finish do-gds)
	$(call check_layout_log,$(ECO1_LOGS)/6_report.log)

$(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb ;

$(ECO1)/final/lal_top.def: $(call content,$(ECO1_RESULTS)/6_final.odb flow/common/write_views.tcl)
	mkdir -p $(@D)
	VIEW_ODB=$(call unstamp,$<) VIEW_DEF=$@ VIEW_NETLIST=$(@D)/lal_top.v $(call layout_script,flow/common/write_views.tcl)
	cp $(ECO1_RESULTS)/6_final.gds $(@D)/lal_top.gds
	cp $(ECO1_RESULTS)/6_final.spef $(@D)/lal_top.spef

# setup and hold at both corners on the extracted wires, of the released top and of the changed one
$(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_final.odb ;

ECO1_TIMING = $(ECO1_LIBS) PLATFORM_DIR=$(PLATFORM_DIR) $(call layout_script,flow/lal_top_eco1/timing.tcl)

$(ECO1_REPORTS)/timing_released.txt: $(call content,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef flow/lal_top_eco1/timing.tcl)
	mkdir -p $(@D)
	TIMING_ODB=$(TOP_RESULTS)/6_final.odb TIMING_SDC=$(TOP_RESULTS)/6_final.sdc TIMING_SPEF=$(TOP_RESULTS)/6_final.spef \
	  $(ECO1_TIMING) > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	grep -E '^(slow|fast) ' $@.log > $@

$(ECO1_REPORTS)/timing_eco.txt: $(call content,$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.spef flow/lal_top_eco1/timing.tcl)
	mkdir -p $(@D)
	TIMING_ODB=$(ECO1_RESULTS)/6_final.odb TIMING_SDC=$(ECO1_RESULTS)/6_final.sdc TIMING_SPEF=$(ECO1_RESULTS)/6_final.spef \
	  TIMING_THROUGH="eco1_*" $(ECO1_TIMING) > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	grep -E '^(slow|fast) ' $@.log > $@

.PHONY: eco-layout
eco-layout: $(ECO1)/final/lal_top.def $(ECO1_REPORTS)/timing_released.txt $(ECO1_REPORTS)/timing_eco.txt
	cat $(ECO1_REPORTS)/eco.txt $(ECO1_REPORTS)/timing_released.txt $(ECO1_REPORTS)/timing_eco.txt

# picture of the changed top, drawn by OpenROAD from the DEF as the frozen top's is
$(ECO1)/final/lal_top.png: $(call content,$(ECO1)/final/lal_top.def flow/lal_top/picture.tcl)
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(LANE_VIEWS)/lal_lane.lef" \
	  PICTURE_DEF=$(call unstamp,$<) PICTURE_PNG=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lal_top/picture.tcl

.PHONY: eco-picture
eco-picture: $(ECO1)/final/lal_top.png
