# ECO trial on a routed lane: the change table applied with spare cells alone, rerouted, finished and merged
# as the flow variant eco-trial, then judged by sign-off's frozen and timing groups
ECO_TRIAL_BASE ?= $(LANE_RESULTS)
ECO_TRIAL := build/eco-trial
ECO_TRIAL_TABLE ?= flow/eco/lane_trial.table
ECO_TRIAL_VARIANT := eco-trial
ECO_TRIAL_RESULTS := $(LANE)/flow/results/ihp-sg13g2/lal_lane/$(ECO_TRIAL_VARIANT)
ECO_TRIAL_LOGS := $(LANE)/flow/logs/ihp-sg13g2/lal_lane/$(ECO_TRIAL_VARIANT)
ECO_TRIAL_REPORTS := $(ECO_TRIAL)/reports
ECO_TRIAL_INPUTS := 6_final.odb 6_final.sdc 6_final.def 1_2_yosys.v
lane_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/lal_lane/config.mk)

# scratch copy of the routed lane, which is also the start of the frozen check
$(ECO_TRIAL)/base/6_final.odb: $(call content,$(addprefix $(ECO_TRIAL_BASE)/,$(ECO_TRIAL_INPUTS)))
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(addprefix $(ECO_TRIAL_BASE)/,$(ECO_TRIAL_INPUTS)) $(@D)

$(ECO_TRIAL_RESULTS)/6_1_fill.odb: $(call content,$(ECO_TRIAL)/base/6_final.odb $(ECO_TRIAL_TABLE) flow/eco/eco.tcl \
  flow/lal_lane/config.mk flow/lal_lane/routing_layers.tcl tools/tools.mk)
	mkdir -p $(ECO_TRIAL_RESULTS) $(ECO_TRIAL_LOGS) $(ECO_TRIAL_REPORTS)
	cp $(ECO_TRIAL)/base/6_final.sdc $(ECO_TRIAL_RESULTS)/6_1_fill.sdc
	cp $(ECO_TRIAL)/base/6_final.sdc $(ECO_TRIAL_RESULTS)/6_final.sdc
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_INPUT_ODB=$(ECO_TRIAL)/base/6_final.odb \
	  ECO_INPUT_SDC=$(ECO_TRIAL)/base/6_final.sdc ECO_TABLE=$(ECO_TRIAL_TABLE) \
	  ECO_ROUTE_LAYERS=flow/lal_lane/routing_layers.tcl MIN_ROUTING_LAYER=$(call lane_setting,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call lane_setting,MAX_ROUTING_LAYER) FILL_CELLS="$(call lane_setting,FILL_CELLS)" \
	  ECO_DONT_USE="$(SYNTH_DONT_USE)" ECO_REPORTS=$(ECO_TRIAL_REPORTS) ECO_OUTPUT_ODB=$@.tmp \
	  $(call layout_script,flow/eco/eco.tcl) > $(ECO_TRIAL_LOGS)/6_0_eco.log 2>&1 \
	  || { tail -30 $(ECO_TRIAL_LOGS)/6_0_eco.log; exit 1; }
	$(call check_layout_log,$(ECO_TRIAL_LOGS)/6_0_eco.log)
	mv $@.tmp $@

# final database, DEF, netlist and parasitics, and the GDS with the SRAMs merged, by the stock flow's stages
$(ECO_TRIAL_RESULTS)/6_final.odb: $(call content,$(ECO_TRIAL_RESULTS)/6_1_fill.odb flow/lal_lane/config.mk)
	$(call layout,lal_lane,do-6_report do-gds FLOW_VARIANT=$(ECO_TRIAL_VARIANT))
	$(call check_layout_log,$(ECO_TRIAL_LOGS)/6_report.log)

.PHONY: eco-trial eco-trial-layout
eco-trial-layout: $(ECO_TRIAL_RESULTS)/6_final.odb

# timing of the start as well, for comparison
eco-trial: eco-trial-layout
	cat $(ECO_TRIAL_REPORTS)/eco.txt
	$(SIGNOFF) run signoff/eco_trial_lane.toml -D layout=$(ECO_TRIAL)/base --only timing --out build/signoff/eco-trial-base
	$(SIGNOFF) run signoff/eco_trial_lane.toml --only frozen,timing --out build/signoff/eco-trial
