# hand-off views of both levels for chip integration: GDS, LEF, one Liberty
# view per corner, netlist, the flow's own extraction and the constraints
HANDOFF := build/handoff
TOP_VIEWS := $(TOP)/views
VIEW_LIBS_TOP_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_VIEWS)/lal_lane_slow.lib
VIEW_LIBS_TOP_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(LANE_VIEWS)/lal_lane_typ.lib
VIEW_LIBS_TOP_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(LANE_VIEWS)/lal_lane_fast.lib

$(TOP_VIEWS)/lal_top.sdc: $(call content,$(SDC_lal_top))
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(call unstamp,$<) > $@

$(TOP_VIEWS)/lal_top.lef: $(call content,$(TOP_RESULTS)/6_final.odb flow/common/abstract.tcl)
	mkdir -p $(@D)
	VIEW_ODB=$(call unstamp,$<) VIEW_LEF=$@ $(call layout_script,flow/common/abstract.tcl)

$(TOP_VIEWS)/lal_top_%.lib: $(call content,$(TOP_RESULTS)/6_final.odb $(TOP_VIEWS)/lal_top.sdc flow/lal_lane/timing_view.tcl)
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_TOP_$*)" VIEW_ODB=$(call unstamp,$<) VIEW_SDC=$(TOP_VIEWS)/lal_top.sdc \
	  VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_LIB=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/lal_lane/timing_view.tcl)

.PHONY: handoff
handoff: $(LANE_VIEWS)/lal_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/lal_lane_$(corner).lib) \
  $(TOP_VIEWS)/lal_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/lal_top_$(corner).lib) $(TOP)/final/lal_top.def
	mkdir -p $(HANDOFF)/lal_lane $(HANDOFF)/lal_top
	cp $(LANE)/lal_lane.gds $(LANE)/lal_lane.v $(LANE_VIEWS)/lal_lane.lef $(LANE_VIEWS)/lal_lane_*.lib $(HANDOFF)/lal_lane/
	cp $(LANE_RESULTS)/6_final.spef $(HANDOFF)/lal_lane/lal_lane.spef
	for mode in func shift; do \
	  VIEW_LIBS="$(SLOW_LIBS)" VIEW_ODB=$(LANE_RESULTS)/6_final.odb VIEW_SDC=constraints/lal_lane.$$mode.sdc \
	    VIEW_OUT=$(HANDOFF)/lal_lane/lal_lane.$$mode.sdc $(call layout_script,flow/common/write_sdc.tcl); \
	  VIEW_LIBS="$(VIEW_LIBS_TOP_slow)" VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=constraints/lal_top.$$mode.sdc \
	    VIEW_OUT=$(HANDOFF)/lal_top/lal_top.$$mode.sdc $(call layout_script,flow/common/write_sdc.tcl); \
	done
	cp $(TOP)/final/lal_top.gds $(TOP)/final/lal_top.v $(TOP_VIEWS)/lal_top.lef $(TOP_VIEWS)/lal_top_*.lib $(HANDOFF)/lal_top/
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/lal_top/lal_top.spef
	cd $(HANDOFF) && find . -type f ! -name MD5SUMS | sort | xargs md5sum > MD5SUMS
	cat $(HANDOFF)/MD5SUMS
