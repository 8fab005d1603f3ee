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
LANE_PLACE_FILES := flow/lal_lane/config.mk flow/lal_lane/pins.tcl flow/common/scan_stitch.tcl flow/common/check_placed.tcl \
  flow/common/spares.tcl scripts/spare_sites.py \
  tools/check_constraints.tcl
LANE_CTS_FILES := flow/lal_lane/config.mk flow/lal_lane/cts.tcl
LANE_ROUTE_FILES := flow/lal_lane/config.mk flow/lal_lane/grt_downsize.tcl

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

$(LANE_RESULTS)/5_route.odb: $(call content,$(LANE_RESULTS)/5_1_grt.odb flow/lal_lane/config.mk)
	$(call layout,lal_lane,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(LANE_RESULTS)/6_final.odb: $(call content,$(LANE_RESULTS)/5_route.odb flow/lal_lane/config.mk)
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
$(LANE)/equiv/pass: $(call content,$(LANE)/place/lal_lane.def $(RTL_lal_lane) tools/prove_placed.sh tools/equiv_run.sh tools/equiv_netlist.tcl)
	$(call prove_placed,lal_lane,$(RTL_lal_lane),$(LANE_RESULTS)/3_place.odb,clk_core rxclk)
	touch $@

# floorplan and scan targets of the placed lane
$(LANE)/place/floorplan.pass: $(call content,$(LANE)/place/lal_lane.def scripts/check_floorplan.py flow/lal_lane/config.mk)
	$(PYTHON) scripts/check_floorplan.py --def $(call unstamp,$<) --netlist $(LANE)/place/lal_lane.v --config flow/lal_lane/config.mk
	touch $@

# checks of every landing; every step runs, also after one has failed
SIGNOFF := signoff
CI_STEPS := ci-lane-bench ci-top-bench ci-join-phase ci-lane-place ci-lane-early ci-top-early ci-lane-floorplan \
  ci-top-floorplan ci-lane-equiv ci-model-check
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

# a restarted lane's lane_up at a subset of the phases and lags round the group's align pop at 5.15625 Gbaud
ci-join-phase: bench-join-phase-ci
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

# the reference model's self-check, and the same check seen to fail on a changed line model
ci-model-check:
	$(MAKE) --no-print-directory model-check
	$(MAKE) --no-print-directory model-check-bad

# the top's early run, on its synthesised netlist unless its own make
# include names a placed DEF in TOP_EARLY_INPUT
TOP_EARLY_INPUT ?= build/lal_top/synth/lal_top.v
ci-top-early: $(TOP_EARLY_INPUT)
	$(SIGNOFF) run signoff/lal_top.toml --early $(TOP_EARLY_INPUT) --out build/signoff/ci-lal_top-early

model:
	bash model/run_models.sh

# full rebuild of both levels, sign-off of each, and the project's own checks
# on the final layouts, outside CI; every step runs, also after one has failed
PROJECT_CHECKS := gatesim restart-netlist layout-checks flat-reports clock-gates spares-check handoff
SIGNOFF_LEVELS := lal_lane lal_top
SIGNOFF_RUN ?= make-signoff
# --record after a change that moves the figures, to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff:
	rm -rf build/lal_lane build/lal_top build/gatesim build/restart-netlist build/layoutcheck build/flat build/handoff
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory $(TOP_FINAL_TARGET)
	$(PYTHON) scripts/check_floorplan.py --def $(LANE)/lal_lane.def --netlist $(LANE)/lal_lane.v --config flow/lal_lane/config.mk
	$(PYTHON) scripts/check_floorplan.py --level top --def build/lal_top/final/lal_top.def --netlist build/lal_top/final/lal_top.v \
	  --config flow/lal_top/config.mk
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "== sign-off $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) --out build/signoff/$$level || { failed=$$((failed + 1)); echo "== $$level FAILED"; }; \
	done; \
	commit=$$(git rev-parse --short HEAD); \
	for check in $(PROJECT_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check RESET_REPORT_RUN=$(SIGNOFF_RUN) RESET_REPORT_COMMIT=$$commit \
	    || { failed=$$((failed + 1)); echo "== $$check FAILED"; }; \
	done; \
	echo "$$failed failed"; test $$failed -eq 0

clean-lane:
	rm -rf $(LANE)

include mk/handoff.mk mk/gatesim.mk mk/bench.mk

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

include mk/reports.mk mk/power.mk
include mk/units.mk
include mk/spares.mk
include mk/eco_trial.mk
