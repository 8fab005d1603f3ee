# flat timing across the hierarchy, clock trees and reset trees, one router session for each level, mode and
# corner; netlists and parasitics are variables, so that the reports run on a rebuilt layout
# read once, because the hand-off includes it for its timing sessions ahead of the Makefile
ifndef reports_read
reports_read := 1
FLAT ?= build/flat
FLAT_TOP_NETLIST ?= $(TOP)/final/lal_top.v
FLAT_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
FLAT_TOP_PARASITICS ?= build/signoff/lal_top/parasitics
FLAT_TOP_NOMINAL_SPEF ?= $(TOP_RESULTS)/6_final.spef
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
# registers designed without a reset (specification, section Clock gating): their reset pins are tied off
RESET_UNRESET := u_lane*/u_control.rx_coding_q*
# the register block's handshake words, designed without a reset (specification, section Clocks)
RESET_UNRESET += u_regs.access_operation_q* u_regs.config_transfer_q* u_regs.u_core.event_transfer*

# every reset domain of the report: the top's and each lane's clk_core, each lane's rxclk and hclk
RESET_DOMAINS := clk_core:top hclk:top $(foreach lane,0 1 2 3,clk_core:u_lane$(lane) rxclk$(lane):u_lane$(lane))

# sign-off's extraction of a corner where it has made one, else the flow's nominal one
flat_spef = $(firstword $(wildcard $(1)/$(FLAT_CORNER_$(2)).spef) $(3))
FLAT_TOP_SPEF_slow ?= $(call flat_spef,$(FLAT_TOP_PARASITICS),slow,$(FLAT_TOP_NOMINAL_SPEF))
FLAT_TOP_SPEF_fast ?= $(call flat_spef,$(FLAT_TOP_PARASITICS),fast,$(FLAT_TOP_NOMINAL_SPEF))
FLAT_LANE_SPEF_slow ?= $(call flat_spef,$(FLAT_LANE_PARASITICS),slow,$(LANE_RESULTS)/6_final.spef)
FLAT_LANE_SPEF_fast ?= $(call flat_spef,$(FLAT_LANE_PARASITICS),fast,$(LANE_RESULTS)/6_final.spef)

# $(call flat_design,LEVEL,CORNER,SDC,MODE): what one session reads; the lanes timed flat also take the crossing
# bounds of the lane's own constraints in that mode
flat_design_flat = REPORT_NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST)" REPORT_DESIGN=lal_top \
  REPORT_LIBS="$(FLAT_LIBS_$(2))" REPORT_SPEF=$(FLAT_TOP_SPEF_$(2)) \
  REPORT_PARTITION=lal_lane REPORT_PARTITION_SPEF=$(FLAT_LANE_SPEF_$(2)) REPORT_LANE_SDC=$(FLAT_SDC_lane_$(4))
flat_design_lane = REPORT_NETLISTS=$(FLAT_LANE_NETLIST) REPORT_DESIGN=lal_lane REPORT_LIBS="$(FLAT_LIBS_$(2))" \
  REPORT_SPEF=$(FLAT_LANE_SPEF_$(2))
flat_design_top = REPORT_NETLISTS=$(FLAT_TOP_NETLIST) REPORT_DESIGN=lal_top \
  REPORT_LIBS="$(FLAT_LIBS_$(2)) $(FLAT_VIEW_$(2))" REPORT_SPEF=$(FLAT_TOP_SPEF_$(2))
flat_design = REPORT_LEVEL=$(1) REPORT_CORNER=$(2) REPORT_SDC=$(3) REPORT_MODE=$(4) REPORT_MACROS="$(SRAMS) lal_lane" \
  $(flat_design_$(1))
flat_inputs_flat = $(FLAT_TOP_NETLIST) $(FLAT_LANE_NETLIST) $(FLAT_TOP_SPEF_$(1)) $(FLAT_LANE_SPEF_$(1)) \
  $(FLAT_SDC_lane_$(2))
flat_inputs_lane = $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF_$(1))
flat_inputs_top = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_$(1)) $(FLAT_VIEW_$(1))
FLAT_SCRIPTS := flow/reports/load.tcl flow/reports/flat_exceptions.tcl

# slack by clock group at each level and flat, reset trees flat
define flat_timing_rule
$(FLAT)/timing/$(1)_$(2)_$(3).tsv: $$(call flat_inputs_$(1),$(3),$(2)) $$(FLAT_SDC_$(1)_$(2)) $(FLAT_SCRIPTS) flow/reports/timing.tcl
	mkdir -p $$(@D)
	$$(call flat_design,$(1),$(3),$$(FLAT_SDC_$(1)_$(2)),$(2)) REPORT_OUT=$$@.part \
	  REPORT_PATHS=$$(@D)/$(1)_$(2)_$(3).paths $$(call layout_script,flow/reports/timing.tcl) > $$(@D)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $$(@D)/$(1)_$(2)_$(3).log; exit 1; }
	mv $$@.part $$@
endef

define flat_reset_rule
$(FLAT)/resets/$(1)_$(2).tsv: $$(call flat_inputs_flat,$(2),$(1)) $$(FLAT_SDC_flat_$(1)) $(FLAT_SCRIPTS) flow/reports/resets.tcl
	mkdir -p $$(@D)
	$$(call flat_design,flat,$(2),$$(FLAT_SDC_flat_$(1)),$(1)) REPORT_OUT=$$@.part \
	  REPORT_UNRESET="$(RESET_UNRESET)" $$(call layout_script,flow/reports/resets.tcl) > $$(@D)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $$(@D)/$(1)_$(2).log; exit 1; }
	mv $$@.part $$@
endef

# clock trees in the functional mode, each level alone and flat
define flat_clock_rule
$(FLAT)/clocks/$(1)_$(2).tsv: $$(call flat_inputs_$(1),$(2),func) $$(FLAT_SDC_$(1)_func) $(FLAT_SCRIPTS) flow/reports/clocks.tcl
	mkdir -p $$(@D)
	$$(call flat_design,$(1),$(2),$$(FLAT_SDC_$(1)_func),func) REPORT_OUT=$$@.part \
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

# the run and commit of the layouts go into the report, and must be named
reset-report: $(FLAT_RESETS)
	@test -n "$(RESET_REPORT_RUN)" -a -n "$(RESET_REPORT_COMMIT)" \
	  || { echo "reset-report: give the run and commit of the layouts as RESET_REPORT_RUN and RESET_REPORT_COMMIT"; exit 1; }
	git rev-parse --quiet --verify $(RESET_REPORT_COMMIT)^{commit}
	$(PYTHON) scripts/flat_reports.py resets $(flat_parasitics) --netlists $(FLAT_TOP_NETLIST),$(FLAT_LANE_NETLIST) \
	  --run $(RESET_REPORT_RUN) --commit $(RESET_REPORT_COMMIT) $(foreach domain,$(RESET_DOMAINS),--domain $(domain)) \
	  --modes "$(FLAT_MODES)" --corners "$(FLAT_CORNERS)" \
	  --out $(RESET_REPORT) $^

flat-reports: flat-timing flat-clocks reset-report

# each clock gate of a routed level at the slow corner: its place, the clock pins behind it, the arrival at
# its clock pin and at those pins, and the insertion that the gate and its own tree add
CLOCK_GATES ?= build/clock-gates
CLOCK_GATE_CELL := sg13g2_slgcp_1
CLOCK_GATES_ODB_lane ?= $(LANE_RESULTS)/6_final.odb
CLOCK_GATES_ODB_top ?= $(TOP_RESULTS)/6_final.odb
CLOCK_GATES_LIBS_lane = $(SLOW_LIBS)
CLOCK_GATES_LIBS_top = $(SLOW_LIBS) $(LANE_VIEWS)/lal_lane_slow.lib

.PHONY: clock-gates
clock-gates: $(CLOCK_GATES)/lane.tsv $(CLOCK_GATES)/top.tsv

$(CLOCK_GATES)/%.tsv: flow/reports/clock_gates.tcl FORCE
	mkdir -p $(@D)
	REPORT_LIBS="$(CLOCK_GATES_LIBS_$*)" REPORT_ODB=$(CLOCK_GATES_ODB_$*) REPORT_SDC=$(basename $(CLOCK_GATES_ODB_$*)).sdc \
	  REPORT_SPEF=$(basename $(CLOCK_GATES_ODB_$*)).spef REPORT_GATE_CELL=$(CLOCK_GATE_CELL) REPORT_OUT=$@.part \
	  $(call layout_script,flow/reports/clock_gates.tcl) > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	mv $@.part $@
	tail -n 1 $(@D)/$*.log

# power by unit of a sign-off run that included the power check, read from the run's own netlist and activity
POWER_RUN ?= build/signoff/lal_lane
POWER_BREAKDOWN_FLAGS ?=

.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUN) --netlist $(POWER_RUN)/layout/final.v \
	  --activity $(POWER_RUN)/activity/activity.tcl $(POWER_BREAKDOWN_FLAGS)

# standard-cell area of both levels by kind and by unit, final beside synthesized, and the lane's area by stage
# database and stage log (a measurement)
AREA ?= build/area-breakdown
AREA_LANE_DEF ?= $(LANE)/lal_lane.def
AREA_LANE_NETLIST ?= $(LANE)/lal_lane.v
AREA_LANE_SYNTH ?= $(LANE)/synth/lal_lane.v
AREA_LANE_RESULTS ?= $(LANE_RESULTS)
AREA_LANE_LOGS ?= $(LANE_LOGS)
AREA_TOP_DEF ?= $(TOP)/final/lal_top.def
AREA_TOP_NETLIST ?= $(TOP)/final/lal_top.v
AREA_TOP_SYNTH ?= $(TOP)/synth/lal_top.v
AREA_LANE_LEF ?= $(LANE_VIEWS)/lal_lane.lef
AREA_TIE_FANOUT ?= 8
AREA_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
  4_1_cts 5_1_grt 5_2_route 6_final

.PHONY: area-breakdown
area-breakdown: $(foreach stage,$(AREA_STAGES),$(AREA)/stages/$(stage).txt)
	$(PYTHON) scripts/area_breakdown.py --label lane --def $(AREA_LANE_DEF) --netlist $(AREA_LANE_NETLIST) \
	  --synth $(AREA_LANE_SYNTH) --tie-fanout $(AREA_TIE_FANOUT) --by-master > $(AREA)/lane.txt
	$(PYTHON) scripts/area_breakdown.py --label top --def $(AREA_TOP_DEF) --netlist $(AREA_TOP_NETLIST) \
	  --synth $(AREA_TOP_SYNTH) --macro-lef $(AREA_LANE_LEF) --tie-fanout $(AREA_TIE_FANOUT) --by-master > $(AREA)/top.txt
	$(PYTHON) scripts/area_breakdown.py --logs $(AREA_LANE_LOGS) \
	  $(foreach stage,$(AREA_STAGES),--stage $(stage)=$(AREA)/stages/$(stage).txt) > $(AREA)/lane-stages.txt
	cat $(AREA)/lane-stages.txt

$(AREA)/stages/%.txt: $(AREA_LANE_RESULTS)/%.odb flow/reports/stage_cells.tcl
	mkdir -p $(@D)
	REPORT_ODB=$< REPORT_OUT=$@.part $(call layout_script,flow/reports/stage_cells.tcl) > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; exit 1; }
	mv $@.part $@
endif
