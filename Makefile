SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

PYTHON ?= /usr/bin/python3

# stages follow the content of their inputs, not their dates: each input has a
# checksum file that is rewritten only when the checksum changes
STAMPS := build/stamps
content = $(patsubst %,$(STAMPS)/%.md5,$(1))
unstamp = $(patsubst $(STAMPS)/%.md5,%,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ 2>/dev/null || md5sum $< > $@

.PHONY: FORCE
FORCE:

LEVELS := lal_lane lal_top

# sources and constraints of a level, as its design description lists them
design_key = $(shell $(PYTHON) -c 'import json,sys; d=json.load(open("designs/$(1).json")); v=eval("d"+sys.argv[1]); print(" ".join(v) if isinstance(v,list) else (v or ""))' '$(2)')
RTL_lal_lane ?= $(call design_key,lal_lane,["files"])
RTL_lal_top ?= $(call design_key,lal_top,["files"])
SDC_lal_lane ?= constraints/lal_lane.func.sdc
SDC_lal_top ?= constraints/lal_top.func.sdc

.PHONY: all synth lane floorplan place cts grt route final views model signoff ci clean-lane
all: place

# synthesis, either level
define synth_rule
build/$(1)/synth/$(1).v: $$(call content,$$(RTL_$(1)) $$(SDC_$(1)) tools/synth.tcl tools/tools.mk)
	mkdir -p build/$(1)/synth
	$$(call synthesize,$(1),$$(RTL_$(1)),$$(SDC_$(1)))
	grep -E 'FLOW-040' build/$(1)/synth/synth.log

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))
synth: synth-lal_lane

# lane layout, one database per stage
LANE := build/lal_lane
LANE_RESULTS := $(LANE)/flow/results/ihp-sg13g2/lal_lane/base
LANE_LOGS := $(LANE)/flow/logs/ihp-sg13g2/lal_lane/base
LANE_FLOORPLAN_FILES := flow/lal_lane/config.mk flow/lal_lane/tracks.tcl flow/lal_lane/routing_layers.tcl \
  flow/lal_lane/post_floorplan.tcl flow/lal_lane/macro_place.tcl flow/lal_lane/rows.tcl flow/lal_lane/pdn.tcl \
  flow/common/scan_swap.tcl flow/common/check_supplies.tcl tools/tools.mk
LANE_PLACE_FILES := flow/lal_lane/pins.tcl flow/common/scan_stitch.tcl flow/common/check_placed.tcl \
  tools/check_constraints.tcl
LANE_CTS_FILES := flow/lal_lane/cts.tcl
LANE_ROUTE_FILES :=

$(LANE_RESULTS)/1_synth.odb: $(call content,$(LANE)/synth/lal_lane.v $(SDC_lal_lane) flow/lal_lane/config.mk)
	mkdir -p $(LANE_RESULTS)
	cp $(LANE)/synth/lal_lane.v $(LANE_RESULTS)/1_2_yosys.v
	cp $(SDC_lal_lane) $(LANE_RESULTS)/1_2_yosys.sdc
	$(call layout,lal_lane,do-1_synth)
	$(call check_layout_log,$(LANE_LOGS)/1_synth.log)

$(LANE_RESULTS)/2_floorplan.odb: $(call content,$(LANE_RESULTS)/1_synth.odb $(LANE_FLOORPLAN_FILES))
	$(call layout,lal_lane,do-floorplan)
	$(call check_layout_log,$(LANE_LOGS)/2_*.log)

$(LANE_RESULTS)/3_place.odb: $(call content,$(LANE_RESULTS)/2_floorplan.odb $(LANE_PLACE_FILES))
	$(call layout,lal_lane,do-place)
	$(call check_layout_log,$(LANE_LOGS)/3_*.log)

$(LANE)/place/lal_lane.def: $(call content,$(LANE_RESULTS)/3_place.odb flow/common/write_views.tcl)
	mkdir -p $(@D)
	VIEW_ODB=$(call unstamp,$<) VIEW_DEF=$@ VIEW_NETLIST=$(@D)/lal_lane.v $(call layout_script,flow/common/write_views.tcl)

$(LANE)/place/timing.txt: $(call content,$(LANE_RESULTS)/3_place.odb flow/common/report_timing.tcl)
	REPORT_CORNERS="slow fast" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" REPORT_ODB=$(call unstamp,$<) \
	  REPORT_SDC=$(LANE_RESULTS)/3_place.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/common/report_timing.tcl) > $@
	grep -E '^(slow|fast) ' $@

$(LANE)/grt/timing.txt: $(call content,$(LANE_RESULTS)/5_1_grt.odb flow/common/report_timing.tcl)
	mkdir -p $(@D)
	REPORT_CORNERS="slow fast" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" REPORT_ODB=$(call unstamp,$<) \
	  REPORT_SDC=$(LANE_RESULTS)/5_1_grt.sdc REPORT_PARASITICS=global_routing PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/common/report_timing.tcl) > $@
	grep -E '^(slow|fast) ' $@

$(LANE)/place/lal_lane.png: $(call content,$(LANE)/place/lal_lane.def flow/common/picture.tcl)
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(CELL_LEFS)" PICTURE_DEF=$(call unstamp,$<) PICTURE_WIDTH=400 \
	  PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl

$(LANE_RESULTS)/4_cts.odb: $(call content,$(LANE_RESULTS)/3_place.odb $(LANE_CTS_FILES))
	$(call layout,lal_lane,do-cts)
	$(call check_layout_log,$(LANE_LOGS)/4_*.log)

$(LANE_RESULTS)/5_1_grt.odb: $(call content,$(LANE_RESULTS)/4_cts.odb $(LANE_ROUTE_FILES))
	$(call layout,lal_lane,do-grt)

$(LANE_RESULTS)/5_route.odb: $(call content,$(LANE_RESULTS)/5_1_grt.odb)
	$(call layout,lal_lane,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(LANE_RESULTS)/6_final.odb: $(call content,$(LANE_RESULTS)/5_route.odb)
	$(call layout,lal_lane,do-finish do-gds)

$(LANE)/lal_lane.def: $(call content,$(LANE_RESULTS)/6_final.odb flow/common/write_views.tcl)
	VIEW_ODB=$(call unstamp,$<) VIEW_DEF=$@ VIEW_NETLIST=$(LANE)/lal_lane.v $(call layout_script,flow/common/write_views.tcl)
	cp $(LANE_RESULTS)/6_final.gds $(LANE)/lal_lane.gds

# routed lane with its vertical signal layers, which carry the wires past the SRAMs
$(LANE)/lal_lane.png: $(call content,$(LANE)/lal_lane.def flow/common/picture.tcl)
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(CELL_LEFS)" PICTURE_DEF=$(call unstamp,$<) PICTURE_WIDTH=400 \
	  PICTURE_LAYERS="Metal2 Metal4" PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl

synth lane: $(LANE)/synth/lal_lane.v
floorplan: $(LANE_RESULTS)/2_floorplan.odb
place: $(LANE)/place/lal_lane.def $(LANE)/place/timing.txt
cts: $(LANE_RESULTS)/4_cts.odb
grt: $(LANE_RESULTS)/5_1_grt.odb $(LANE)/grt/timing.txt
route: $(LANE_RESULTS)/5_route.odb
final: $(LANE)/lal_lane.def

# lane views for the top: abstract and one timing view per corner, each
# from the functional constraints without their driving cells, written from
# the newest lane database
LANE_VIEWS := $(LANE)/views
LANE_VIEW_ODB ?= $(or $(firstword $(shell ls -t $(foreach stage,3_place 4_cts 5_route 6_final,$(LANE_RESULTS)/$(stage).odb) 2>/dev/null)),$(LANE_RESULTS)/3_place.odb)
LANE_VIEW_SPEF = $(if $(findstring 6_final,$(LANE_VIEW_ODB)),$(LANE_RESULTS)/6_final.spef)
VIEW_CORNERS := slow typ fast
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ = $(TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)

$(LANE_VIEWS)/lal_lane.sdc: $(call content,$(SDC_lal_lane))
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(call unstamp,$<) > $@

$(LANE_VIEWS)/lal_lane.lef: $(call content,$(LANE_VIEW_ODB) flow/lal_lane/abstract.tcl)
	mkdir -p $(@D)
	VIEW_ODB=$(call unstamp,$<) VIEW_LEF=$@ $(call layout_script,flow/lal_lane/abstract.tcl)

$(LANE_VIEWS)/lal_lane_%.lib: $(call content,$(LANE_VIEW_ODB) $(LANE_VIEWS)/lal_lane.sdc flow/lal_lane/timing_view.tcl)
	VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_ODB=$(call unstamp,$<) VIEW_SDC=$(LANE_VIEWS)/lal_lane.sdc \
	  VIEW_SPEF="$(LANE_VIEW_SPEF)" VIEW_LIB=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call layout_script,flow/lal_lane/timing_view.tcl)

views: $(LANE_VIEWS)/lal_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/lal_lane_$(corner).lib)

-include flow/lal_top/top.mk

# equivalence of the placed lane with its RTL
$(LANE)/equiv/pass: $(call content,$(LANE)/place/lal_lane.def $(RTL_lal_lane) tools/prove_placed.sh tools/equiv_netlist.tcl)
	$(call prove_placed,lal_lane,$(RTL_lal_lane),$(LANE_RESULTS)/3_place.odb,clk_core rxclk)
	touch $@

# floorplan and scan targets of the placed lane
$(LANE)/place/floorplan.pass: $(call content,$(LANE)/place/lal_lane.def scripts/check_floorplan.py flow/lal_lane/config.mk)
	$(PYTHON) scripts/check_floorplan.py --def $(call unstamp,$<) --netlist $(LANE)/place/lal_lane.v --config flow/lal_lane/config.mk
	touch $@

# checks of every landing; every step runs, also after one has failed
SIGNOFF := signoff
CI_STEPS := ci-lane-bench ci-top-bench ci-lane-place ci-lane-early ci-top-early ci-lane-floorplan ci-top-floorplan \
  ci-lane-equiv
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

.PHONY: $(CI_STEPS)
ci-lane-bench:
	$(SIGNOFF) run signoff/lal_lane.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-lal_lane-bench
ci-top-bench:
	$(SIGNOFF) run signoff/lal_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-lal_top-bench
ci-lane-place: $(LANE)/place/lal_lane.def $(LANE)/place/timing.txt
ci-lane-early: $(LANE)/place/lal_lane.def
	$(SIGNOFF) run signoff/lal_lane.toml --early $(call unstamp,$<) --out build/signoff/ci-lal_lane-early
ci-lane-floorplan: $(LANE)/place/floorplan.pass

# the top is synthesized and placed against the lane's views, which are
# written first in a make call of their own so that synthesis finds them
ci-top-floorplan:
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory $(TOP)/place/floorplan.pass
ci-lane-equiv: $(LANE)/equiv/pass

# the top's early run, on its synthesised netlist unless its own make
# include names a placed DEF in TOP_EARLY_INPUT
TOP_EARLY_INPUT ?= build/lal_top/synth/lal_top.v
ci-top-early: $(TOP_EARLY_INPUT)
	$(SIGNOFF) run signoff/lal_top.toml --early $(TOP_EARLY_INPUT) --out build/signoff/ci-lal_top-early

model:
	bash model/run_models.sh

# full rebuild of both levels, sign-off of each and the project's own checks
# on the result, outside CI; every step runs, also after one has failed
PROJECT_CHECKS := gatesim layout-checks flat-reports lane-edge-drc handoff
signoff:
	rm -rf build/lal_lane build/lal_top build/gatesim build/layoutcheck build/flat build/lane-edge-drc build/handoff
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory $(TOP_FINAL_TARGET)
	$(PYTHON) scripts/check_floorplan.py --def $(LANE)/lal_lane.def --netlist $(LANE)/lal_lane.v --config flow/lal_lane/config.mk
	$(PYTHON) scripts/check_floorplan.py --level top --def build/lal_top/final/lal_top.def --netlist build/lal_top/final/lal_top.v \
	  --config flow/lal_top/config.mk
	@failed=0; \
	for level in lal_lane lal_top; do \
	  echo "== sign-off $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --out build/signoff/$$level || { failed=$$((failed + 1)); echo "== $$level FAILED"; }; \
	done; \
	for check in $(PROJECT_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "== $$check FAILED"; }; \
	done; \
	echo "$$failed failed"; test $$failed -eq 0

clean-lane:
	rm -rf $(LANE)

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

# netlist simulations of the final layouts, on netlists given as variables so
# that they can run on a rebuilt layout: a shift through every scan chain,
# with lengths traced from the netlists, and a four-state reset, also on the RTL
GATESIM ?= build/gatesim
GATESIM_TOP_NETLIST ?= build/lal_top/final/lal_top.v
GATESIM_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
GATESIM_TOP_CHAIN_LIST ?= $(TOP_REPORTS)/scan_chains.txt
GATESIM_LANE_CHAIN_LIST ?= $(LANE)/flow/reports/ihp-sg13g2/lal_lane/base/scan_chains.txt
GATESIM_CHAINS ?= $(GATESIM)/chains.svh
GATESIM_RESET_PLUSARGS ?= +settle=0 +window=600
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS = $(foreach m,$(SRAMS),$(SRAM_DIR)/verilog/$(m).v) $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
GATESIM_NETLISTS = $(abspath $(GATESIM_TOP_NETLIST) $(GATESIM_LANE_NETLIST)) $(CELL_MODELS) $(SRAM_MODELS)
SCAN_CHAIN_CLOCKS := 0=rxclk0 1=clk_core 2=rxclk1 3=clk_core 4=rxclk2 5=clk_core 6=rxclk3 7=clk_core 8=clk_core 9=hclk

.PHONY: gatesim gatesim-chains gatesim-scan gatesim-reset gatesim-reset-rtl
gatesim: gatesim-scan gatesim-reset gatesim-reset-rtl

gatesim-chains:
	mkdir -p $(GATESIM)
	$(PYTHON) scripts/trace_scan_chains.py --top lal_top --chains 10 \
	  --netlist $(GATESIM_TOP_NETLIST) --netlist $(GATESIM_LANE_NETLIST) $(foreach f,$(CELL_MODELS) $(SRAM_MODELS),--model $(f)) \
	  --report lal_top=$(GATESIM_TOP_CHAIN_LIST) --report lal_lane=$(GATESIM_LANE_CHAIN_LIST) \
	  $(foreach c,$(SCAN_CHAIN_CLOCKS),--expect-clock $(c)) --include $(GATESIM)/chains.svh | tee $(GATESIM)/chains.txt

# the chain lengths come from the trace unless GATESIM_CHAINS names another include
gatesim-scan: $(if $(filter $(GATESIM)/chains.svh,$(GATESIM_CHAINS)),gatesim-chains)
	mkdir -p $(GATESIM)/scan
	cp $(GATESIM_CHAINS) $(GATESIM)/scan/chains.svh
	$(call sim_list,$(GATESIM)/scan/files.f,$(abspath tb/gate/scan_shift_tb.sv) $(GATESIM_NETLISTS),$(abspath $(GATESIM)/scan),netlist)
	$(call simulate,$(GATESIM)/scan/files.f,scan_shift_tb,$(GATESIM)/scan/run.log)
	sed -n '/^chain /,/^scan shift/p' $(GATESIM)/scan/run.log
	grep -q '^scan shift: all 10 chains PASS' $(GATESIM)/scan/run.log

gatesim-reset:
	mkdir -p $(GATESIM)/reset
	$(call sim_list,$(GATESIM)/reset/files.f,$(abspath tb/lal_line.sv tb/gate/reset_tb.sv) $(GATESIM_NETLISTS),,netlist)
	$(call simulate,$(GATESIM)/reset/files.f,reset_tb,$(GATESIM)/reset/run.log,$(GATESIM_RESET_PLUSARGS))
	sed -n '/^rst_n released/,$$p' $(GATESIM)/reset/run.log
	grep -q '^four-state reset: PASS' $(GATESIM)/reset/run.log

gatesim-reset-rtl:
	mkdir -p $(GATESIM)/reset-rtl
	$(call sim_list,$(GATESIM)/reset-rtl/files.f,$(abspath $(RTL_lal_top) tb/lal_line.sv tb/gate/reset_tb.sv) $(SRAM_MODELS),,rtl)
	$(call simulate,$(GATESIM)/reset-rtl/files.f,reset_tb,$(GATESIM)/reset-rtl/run.log,$(GATESIM_RESET_PLUSARGS))
	sed -n '/^rst_n released/,$$p' $(GATESIM)/reset-rtl/run.log
	grep -q '^four-state reset: PASS' $(GATESIM)/reset-rtl/run.log

# read latency stages and floorplan use of the final layouts, on inputs given
# as variables so that they can run on a rebuilt layout
LAYOUT_CHECKS ?= build/layoutcheck
LATENCY_TOP_NETLIST ?= $(TOP)/final/lal_top.v
LATENCY_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
UTILISATION_TOP_DEF ?= $(TOP)/final/lal_top.def
UTILISATION_LANE_DEF ?= $(LANE)/lal_lane.def
UTILISATION_LANE_LEF ?= $(LANE_VIEWS)/lal_lane.lef

.PHONY: layout-checks read-latency utilisation
layout-checks: read-latency utilisation

read-latency:
	mkdir -p $(LAYOUT_CHECKS)
	$(PYTHON) scripts/check_read_latency.py --top $(LATENCY_TOP_NETLIST) --lane $(LATENCY_LANE_NETLIST) \
	  | tee $(LAYOUT_CHECKS)/read_latency.txt

utilisation:
	mkdir -p $(LAYOUT_CHECKS)
	$(PYTHON) scripts/check_utilisation.py --lane-def $(UTILISATION_LANE_DEF) --top-def $(UTILISATION_TOP_DEF) \
	  --lane-lef $(UTILISATION_LANE_LEF) | tee $(LAYOUT_CHECKS)/utilisation.txt

# flat timing across the hierarchy, clock trees and reset trees, one router session for each level, mode and
# corner; netlists and parasitics are variables, so that the reports run on a rebuilt layout
FLAT ?= build/flat
FLAT_TOP_NETLIST ?= $(TOP)/final/lal_top.v
FLAT_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
FLAT_TOP_PARASITICS ?= build/signoff/lal_top/parasitics
FLAT_LANE_PARASITICS ?= build/signoff/lal_lane/parasitics
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_CORNER_slow := slow_1p08V_125C
FLAT_CORNER_fast := fast_1p32V_m40C
FLAT_LIBS_slow = $(SLOW_LIBS)
FLAT_LIBS_fast = $(FAST_LIBS)
FLAT_VIEW_slow = $(LANE_VIEWS)/lal_lane_slow.lib
FLAT_VIEW_fast = $(LANE_VIEWS)/lal_lane_fast.lib
FLAT_SDC_top_func ?= constraints/lal_top.func.sdc
FLAT_SDC_top_shift ?= constraints/lal_top.shift.sdc
FLAT_SDC_lane_func ?= constraints/lal_lane.func.sdc
FLAT_SDC_lane_shift ?= constraints/lal_lane.shift.sdc
FLAT_SDC_flat_func = $(FLAT_SDC_top_func)
FLAT_SDC_flat_shift = $(FLAT_SDC_top_shift)
# insertion and skew of each clock, and the SRAM clock slew at the slow corner, as the specification sets them
FLAT_CLOCK_LIMITS ?= clk_core=5.1,0.7 rxclk*=2.7,0.5
FLAT_SRAM_SLEW ?= 0.2
RESET_REPORT ?= doc/reset_report.rst

# sign-off's extraction of a corner where it has made one, else the flow's nominal one
flat_spef = $(firstword $(wildcard $(1)/$(FLAT_CORNER_$(2)).spef) $(3))
FLAT_TOP_SPEF_slow ?= $(call flat_spef,$(FLAT_TOP_PARASITICS),slow,$(TOP_RESULTS)/6_final.spef)
FLAT_TOP_SPEF_fast ?= $(call flat_spef,$(FLAT_TOP_PARASITICS),fast,$(TOP_RESULTS)/6_final.spef)
FLAT_LANE_SPEF_slow ?= $(call flat_spef,$(FLAT_LANE_PARASITICS),slow,$(LANE_RESULTS)/6_final.spef)
FLAT_LANE_SPEF_fast ?= $(call flat_spef,$(FLAT_LANE_PARASITICS),fast,$(LANE_RESULTS)/6_final.spef)

# $(call flat_design,LEVEL,CORNER,SDC): what one session reads
flat_design_flat = REPORT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST)" REPORT_DESIGN=lal_top \
  REPORT_LIBS="$(FLAT_LIBS_$(2))" REPORT_SPEF=$(FLAT_TOP_SPEF_$(2)) \
  REPORT_PARTITION=lal_lane REPORT_PARTITION_SPEF=$(FLAT_LANE_SPEF_$(2))
flat_design_lane = REPORT_NETLISTS=$(FLAT_LANE_NETLIST) REPORT_DESIGN=lal_lane REPORT_LIBS="$(FLAT_LIBS_$(2))" \
  REPORT_SPEF=$(FLAT_LANE_SPEF_$(2))
flat_design_top = REPORT_NETLISTS=$(FLAT_TOP_NETLIST) REPORT_DESIGN=lal_top \
  REPORT_LIBS="$(FLAT_LIBS_$(2)) $(FLAT_VIEW_$(2))" REPORT_SPEF=$(FLAT_TOP_SPEF_$(2))
flat_design = REPORT_LEVEL=$(1) REPORT_CORNER=$(2) REPORT_SDC=$(3) REPORT_MACROS="$(SRAMS) lal_lane" \
  $(flat_design_$(1))
flat_inputs_flat = $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) $(FLAT_TOP_SPEF_$(1)) $(FLAT_LANE_SPEF_$(1))
flat_inputs_lane = $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF_$(1))
flat_inputs_top = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_$(1)) $(FLAT_VIEW_$(1))
FLAT_SCRIPTS := flow/reports/load.tcl flow/reports/flat_exceptions.tcl

# slack by clock group at each level and flat, reset trees flat
define flat_timing_rule
$(FLAT)/timing/$(1)_$(2)_$(3).tsv: $$(call flat_inputs_$(1),$(3)) $$(FLAT_SDC_$(1)_$(2)) $(FLAT_SCRIPTS) flow/reports/timing.tcl
	mkdir -p $$(@D)
	$$(call flat_design,$(1),$(3),$$(FLAT_SDC_$(1)_$(2))) REPORT_MODE=$(2) REPORT_OUT=$$@.part \
	  REPORT_PATHS=$$(@D)/$(1)_$(2)_$(3).paths $$(call layout_script,flow/reports/timing.tcl) > $$(@D)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $$(@D)/$(1)_$(2)_$(3).log; exit 1; }
	mv $$@.part $$@
endef

define flat_reset_rule
$(FLAT)/resets/$(1)_$(2).tsv: $$(call flat_inputs_flat,$(2)) $$(FLAT_SDC_flat_$(1)) $(FLAT_SCRIPTS) flow/reports/resets.tcl
	mkdir -p $$(@D)
	$$(call flat_design,flat,$(2),$$(FLAT_SDC_flat_$(1))) REPORT_MODE=$(1) REPORT_OUT=$$@.part \
	  $$(call layout_script,flow/reports/resets.tcl) > $$(@D)/$(1)_$(2).log 2>&1 || { tail -20 $$(@D)/$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
endef

# clock trees in the functional mode, each level alone and flat
define flat_clock_rule
$(FLAT)/clocks/$(1)_$(2).tsv: $$(call flat_inputs_$(1),$(2)) $$(FLAT_SDC_$(1)_func) $(FLAT_SCRIPTS) flow/reports/clocks.tcl
	mkdir -p $$(@D)
	$$(call flat_design,$(1),$(2),$$(FLAT_SDC_$(1)_func)) REPORT_MODE=func REPORT_OUT=$$@.part \
	  $$(call layout_script,flow/reports/clocks.tcl) > $$(@D)/$(1)_$(2).log 2>&1 || { tail -20 $$(@D)/$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
endef

FLAT_LEVELS := lane top flat
$(foreach level,$(FLAT_LEVELS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(eval $(call flat_timing_rule,$(level),$(mode),$(corner))))))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_reset_rule,$(mode),$(corner)))))
$(foreach level,$(FLAT_LEVELS),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_clock_rule,$(level),$(corner)))))

FLAT_TIMING := $(foreach level,$(FLAT_LEVELS),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
  $(FLAT)/timing/$(level)_$(mode)_$(corner).tsv)))
FLAT_RESETS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/resets/$(mode)_$(corner).tsv))
FLAT_CLOCKS := $(foreach level,$(FLAT_LEVELS),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/clocks/$(level)_$(corner).tsv))
flat_parasitics = $(foreach corner,$(FLAT_CORNERS),--parasitics $(corner)=$(FLAT_TOP_SPEF_$(corner)),$(FLAT_LANE_SPEF_$(corner)))

.PHONY: flat-timing flat-clocks reset-report flat-reports
flat-timing: $(FLAT_TIMING)
	$(PYTHON) scripts/flat_reports.py timing $(flat_parasitics) $^ | tee $(FLAT)/timing.txt

flat-clocks: $(FLAT_CLOCKS)
	$(PYTHON) scripts/flat_reports.py clocks $(flat_parasitics) $(foreach limit,$(FLAT_CLOCK_LIMITS),--limit $(limit)) \
	  --sram-slew $(FLAT_SRAM_SLEW) $^ | tee $(FLAT)/clocks.txt

reset-report: $(FLAT_RESETS)
	$(PYTHON) scripts/flat_reports.py resets $(flat_parasitics) --netlists $(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST) \
	  --out $(RESET_REPORT) $^

flat-reports: flat-timing flat-clocks reset-report

# the kit's maximal deck on flattened windows round the north and south edge of
# every lane, where the top's own DRC reads the lanes as black boxes
LANE_EDGE_GDS ?= $(TOP)/final/lal_top.gds
LANE_EDGE_DRC ?= build/lane-edge-drc
LANE_EDGE_DECK ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
LANE_EDGE_PLANT ?= 1698.28,973.24
PYTHON_EXE ?= $(PYTHON)
KLAYOUT ?= klayout
lane_edge_check = $(PYTHON_EXE) -u scripts/check_lane_edges_drc.py --gds $(LANE_EDGE_GDS) --top lal_top \
  --deck $(LANE_EDGE_DECK) --klayout $(KLAYOUT) --jobs 4 --threads 1

.PHONY: lane-edge-drc lane-edge-drc-bad
lane-edge-drc:
	mkdir -p $(LANE_EDGE_DRC)
	$(lane_edge_check) --out $(LANE_EDGE_DRC) | tee $(LANE_EDGE_DRC)/check.txt

# a Metal2 square below the minimum area, 2 um inside the north edge of lane 2,
# must fail the check
lane-edge-drc-bad:
	mkdir -p $(LANE_EDGE_DRC)/bad
	! $(lane_edge_check) --out $(LANE_EDGE_DRC)/bad --plant-metal2 $(LANE_EDGE_PLANT) | tee $(LANE_EDGE_DRC)/bad/check.txt
	grep -q '^M2.d: ' $(LANE_EDGE_DRC)/bad/check.txt
