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
