# hand-off views of both levels for chip integration, from the final layouts, with the timing of each level taken
# from the sessions of the flat reports
include mk/reports.mk

HANDOFF ?= build/handoff
HANDOFF_LOGS ?= $(HANDOFF)-logs
HANDOFF_LANE_GDS ?= $(LANE)/lal_lane.gds
HANDOFF_LANE_NETLIST ?= $(LANE)/lal_lane.v
HANDOFF_TOP_GDS ?= $(TOP)/final/lal_top.gds
HANDOFF_TOP_NETLIST ?= $(TOP)/final/lal_top.v
HANDOFF_TOP_DEF ?= $(TOP)/final/lal_top.def
HANDOFF_TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_VIEWS ?= $(TOP)/views
VIEW_LIBS_TOP_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(LANE_VIEWS)/lal_lane_slow.lib
VIEW_LIBS_TOP_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(LANE_VIEWS)/lal_lane_typ.lib
VIEW_LIBS_TOP_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(LANE_VIEWS)/lal_lane_fast.lib

$(TOP_VIEWS)/lal_top.sdc: $(call content,$(SDC_lal_top))
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(call unstamp,$<) > $@

$(TOP_VIEWS)/lal_top.lef: $(call content,$(HANDOFF_TOP_ODB) flow/common/abstract.tcl)
	mkdir -p $(@D)
	VIEW_ODB=$(call unstamp,$<) VIEW_LEF=$@ $(call layout_script,flow/common/abstract.tcl)

$(TOP_VIEWS)/lal_top_%.lib: $(call content,$(HANDOFF_TOP_ODB) $(TOP_VIEWS)/lal_top.sdc flow/lal_lane/timing_view.tcl)
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_TOP_$*)" VIEW_ODB=$(call unstamp,$<) VIEW_SDC=$(TOP_VIEWS)/lal_top.sdc \
	  VIEW_SPEF=$(FLAT_TOP_NOMINAL_SPEF) VIEW_LIB=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/lal_lane/timing_view.tcl)

# parasitics of each view corner, the same files that the timing sessions read
FLAT_CORNER_typ := typ_1p20V_25C
FLAT_TOP_SPEF_typ ?= $(call flat_spef,$(FLAT_TOP_PARASITICS),typ,$(FLAT_TOP_NOMINAL_SPEF))
FLAT_LANE_SPEF_typ ?= $(call flat_spef,$(FLAT_LANE_PARASITICS),typ,$(LANE_RESULTS)/6_final.spef)
HANDOFF_SPEF_lal_lane = $(FLAT_LANE_SPEF_$(1))
HANDOFF_SPEF_lal_top = $(FLAT_TOP_SPEF_$(1))

# the lane is timed alone, the top with the lanes flat inside it
HANDOFF_SESSION_lal_lane := lane
HANDOFF_SESSION_lal_top := flat
HANDOFF_NETLISTS_lal_lane = $(FLAT_LANE_NETLIST)
HANDOFF_NETLISTS_lal_top = $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST)
HANDOFF_SESSION_SPEF_lal_lane = $(FLAT_LANE_SPEF_$(1))
HANDOFF_SESSION_SPEF_lal_top = $(FLAT_TOP_SPEF_$(1)) $(FLAT_LANE_SPEF_$(1))
HANDOFF_TIMING := $(foreach session,lane flat,$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(FLAT)/timing/$(session)_$(mode)_$(corner).tsv)))

# spare cells of each final layout
HANDOFF_SPARES_lal_lane = $(LANE)/lal_lane.spares.tsv
HANDOFF_SPARES_lal_top = $(TOP)/final/lal_top.spares.tsv
$(LANE)/lal_lane.spares.tsv: $(call content,$(LANE)/lal_lane.def scripts/spare_list.py)
	$(PYTHON) scripts/spare_list.py --def $(call unstamp,$<) --out $@
$(TOP)/final/lal_top.spares.tsv: $(call content,$(HANDOFF_TOP_DEF) scripts/spare_list.py)
	$(PYTHON) scripts/spare_list.py --def $(call unstamp,$<) --out $@

HANDOFF_LEVELS := lal_lane lal_top
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(level)/$(level).gds $(level)/$(level).lef $(level)/$(level).v \
  $(level)/$(level).spares.tsv \
  $(foreach corner,$(VIEW_CORNERS),$(level)/$(level)_$(corner).lib $(level)/$(level).$(corner).spef) \
  $(foreach mode,$(FLAT_MODES),$(level)/$(level).$(mode).sdc \
    $(foreach corner,$(FLAT_CORNERS),$(level)/timing/$(level).$(mode).$(corner).rpt)))

HANDOFF_NOTE_NETLIST := with fill, decap and tap cells
HANDOFF_NOTE_LANE_LIB := timing model on the layout flow's nominal extraction
HANDOFF_NOTE_TOP_LIB := ESTIMATE: timing model on the lane's timing model and the layout flow's nominal extraction

# $(call handoff_copy,FILE,SOURCE,NOTE): one view and its line in SOURCES
handoff_copy = cp $(2) $(HANDOFF)/$(1); printf '%s\t%s\t%s\n' $(1) $(2) "$(3)" >> $(HANDOFF)/SOURCES

# $(call handoff_spef,LEVEL,CORNER): sign-off's extraction of the corner as it is; the flow's nominal extraction
# where sign-off has made none, with a comment line on top, because nothing else in the file tells them apart
handoff_spef = if [ "$(notdir $(call HANDOFF_SPEF_$(1),$(2)))" = "$(FLAT_CORNER_$(2)).spef" ]; then \
    $(call handoff_copy,$(1)/$(1).$(2).spef,$(call HANDOFF_SPEF_$(1),$(2)),sign-off extraction at $(FLAT_CORNER_$(2))); \
  else \
    { echo "// nominal extraction of the layout flow, not extracted at $(FLAT_CORNER_$(2))"; \
      cat $(call HANDOFF_SPEF_$(1),$(2)); } > $(HANDOFF)/$(1)/$(1).$(2).spef; \
    printf '%s\t%s\t%s\n' $(1)/$(1).$(2).spef $(call HANDOFF_SPEF_$(1),$(2)) \
      "NOMINAL: the layout flow's extraction, the same at every corner" >> $(HANDOFF)/SOURCES; \
  fi

# $(call handoff_sdc,LEVEL,MODE,LIBS,ODB): the mode's constraints resolved on the final database
handoff_sdc = VIEW_LIBS="$(3)" VIEW_ODB=$(4) VIEW_SDC=constraints/$(1).$(2).sdc VIEW_OUT=$(HANDOFF)/$(1)/$(1).$(2).sdc \
    $(call layout_script,flow/common/write_sdc.tcl) > $(HANDOFF_LOGS)/$(1).$(2).sdc.log 2>&1 \
    || { tail -20 $(HANDOFF_LOGS)/$(1).$(2).sdc.log; exit 1; }; \
  $(call check_layout_log,$(HANDOFF_LOGS)/$(1).$(2).sdc.log) || exit 1; \
  printf '%s\t%s\t%s\n' $(1)/$(1).$(2).sdc constraints/$(1).$(2).sdc "resolved on $(4)" >> $(HANDOFF)/SOURCES

# $(call handoff_timing,LEVEL,MODE,CORNER): one session's summary and worst paths
handoff_timing = $(PYTHON) scripts/flat_reports.py handoff --design $(1) \
    --paths $(FLAT)/timing/$(HANDOFF_SESSION_$(1))_$(2)_$(3).paths \
    $(foreach netlist,$(HANDOFF_NETLISTS_$(1)),--netlist $(netlist)) \
    $(foreach spef,$(call HANDOFF_SESSION_SPEF_$(1),$(3)),--spef $(spef)) \
    --out $(HANDOFF)/$(1)/timing/$(1).$(2).$(3).rpt $(FLAT)/timing/$(HANDOFF_SESSION_$(1))_$(2)_$(3).tsv; \
  printf '%s\t%s\t%s\n' $(1)/timing/$(1).$(2).$(3).rpt $(FLAT)/timing/$(HANDOFF_SESSION_$(1))_$(2)_$(3).paths \
    "session $(HANDOFF_SESSION_$(1)) of the flat reports" >> $(HANDOFF)/SOURCES

.PHONY: handoff
handoff: $(LANE_VIEWS)/lal_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/lal_lane_$(corner).lib) \
  $(TOP_VIEWS)/lal_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/lal_top_$(corner).lib) $(HANDOFF_TOP_DEF) \
  $(HANDOFF_TIMING) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SPARES_$(level)))
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF)/lal_lane/timing $(HANDOFF)/lal_top/timing $(HANDOFF_LOGS)
	printf 'file\tmade from\tnote\n' > $(HANDOFF)/SOURCES

# layout, abstract, netlist and Liberty
	$(call handoff_copy,lal_lane/lal_lane.gds,$(HANDOFF_LANE_GDS),)
	$(call handoff_copy,lal_lane/lal_lane.lef,$(LANE_VIEWS)/lal_lane.lef,)
	$(call handoff_copy,lal_lane/lal_lane.v,$(HANDOFF_LANE_NETLIST),$(HANDOFF_NOTE_NETLIST))
	$(foreach corner,$(VIEW_CORNERS),\
	  $(call handoff_copy,lal_lane/lal_lane_$(corner).lib,$(LANE_VIEWS)/lal_lane_$(corner).lib,$(HANDOFF_NOTE_LANE_LIB));)
	$(call handoff_copy,lal_top/lal_top.gds,$(HANDOFF_TOP_GDS),)
	$(call handoff_copy,lal_top/lal_top.lef,$(TOP_VIEWS)/lal_top.lef,)
	$(call handoff_copy,lal_top/lal_top.v,$(HANDOFF_TOP_NETLIST),$(HANDOFF_NOTE_NETLIST))
	$(foreach corner,$(VIEW_CORNERS),\
	  $(call handoff_copy,lal_top/lal_top_$(corner).lib,$(TOP_VIEWS)/lal_top_$(corner).lib,$(HANDOFF_NOTE_TOP_LIB));)

# spare cells
	$(foreach level,$(HANDOFF_LEVELS),\
	  $(call handoff_copy,$(level)/$(level).spares.tsv,$(HANDOFF_SPARES_$(level)),spare list of the final DEF by scripts/spare_list.py);)

# parasitics and constraints
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(call handoff_spef,$(level),$(corner));))
	$(foreach mode,$(FLAT_MODES),$(call handoff_sdc,lal_lane,$(mode),$(SLOW_LIBS),$(LANE_RESULTS)/6_final.odb);)
	$(foreach mode,$(FLAT_MODES),$(call handoff_sdc,lal_top,$(mode),$(VIEW_LIBS_TOP_slow),$(HANDOFF_TOP_ODB));)

# timing of each mode and corner
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call handoff_timing,$(level),$(mode),$(corner));)))

# every view present and not empty
	@missing=0; \
	for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF)/$$file || { echo "handoff: $$file is missing or empty"; missing=$$((missing + 1)); }; \
	done; \
	test $$missing -eq 0
	cd $(HANDOFF) && find . -type f ! -name MD5SUMS | sort | xargs md5sum > MD5SUMS
	cat $(HANDOFF)/SOURCES $(HANDOFF)/MD5SUMS
