# netlist simulations of the final layouts, on netlists given as variables so
# that they can run on a rebuilt layout: a shift through every scan chain,
# with lengths traced from the netlists, a four-state reset, also on the RTL,
# and lane restarts under traffic
GATESIM ?= build/gatesim
GATESIM_TOP_NETLIST ?= build/lal_top/final/lal_top.v
GATESIM_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
GATESIM_TOP_CHAIN_LIST ?= $(TOP_REPORTS)/scan_chains.txt
GATESIM_LANE_CHAIN_LIST ?= $(LANE)/flow/reports/ihp-sg13g2/lal_lane/base/scan_chains.txt
GATESIM_CHAINS ?= $(GATESIM)/chains.svh
GATESIM_RESET_PLUSARGS ?= +settle=0 +window=600
GATESIM_BENCH ?= tb
GATESIM_RESET_RTL ?= $(RTL_lal_top)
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
	$(call sim_list,$(GATESIM)/scan/files.f,$(abspath $(GATESIM_BENCH)/gate/scan_shift_tb.sv) $(GATESIM_NETLISTS),$(abspath $(GATESIM)/scan),netlist)
	$(call simulate,$(GATESIM)/scan/files.f,scan_shift_tb,$(GATESIM)/scan/run.log)
	sed -n '/^chain /,/^scan shift/p' $(GATESIM)/scan/run.log
	grep -q '^scan shift: all 10 chains PASS' $(GATESIM)/scan/run.log

gatesim-reset:
	mkdir -p $(GATESIM)/reset
	$(call sim_list,$(GATESIM)/reset/files.f,$(abspath $(GATESIM_BENCH)/lal_line.sv $(GATESIM_BENCH)/gate/reset_tb.sv) $(GATESIM_NETLISTS),,netlist)
	$(call simulate,$(GATESIM)/reset/files.f,reset_tb,$(GATESIM)/reset/run.log,$(GATESIM_RESET_PLUSARGS))
	sed -n '/^rst_n released/,$$p' $(GATESIM)/reset/run.log
	grep -q '^four-state reset: PASS' $(GATESIM)/reset/run.log

gatesim-reset-rtl:
	mkdir -p $(GATESIM)/reset-rtl
	$(call sim_list,$(GATESIM)/reset-rtl/files.f,$(abspath $(GATESIM_RESET_RTL) $(GATESIM_BENCH)/lal_line.sv $(GATESIM_BENCH)/gate/reset_tb.sv) $(SRAM_MODELS) $(CELL_MODELS),,rtl)
	$(call simulate,$(GATESIM)/reset-rtl/files.f,reset_tb,$(GATESIM)/reset-rtl/run.log,$(GATESIM_RESET_PLUSARGS))
	sed -n '/^rst_n released/,$$p' $(GATESIM)/reset-rtl/run.log
	grep -q '^four-state reset: PASS' $(GATESIM)/reset-rtl/run.log

# restart under traffic on the final netlists, one run a seed, outside CI;
# run the seeds side by side with make -j
RESTART_NETLIST ?= build/restart-netlist
RESTART_SEEDS ?= 1 2 3
RESTART_PLUSARGS ?=
RESTART_BENCH = $(abspath $(GATESIM_BENCH)/lal_line.sv $(GATESIM_BENCH)/lal_model.sv $(GATESIM_BENCH)/gate/restart_tb.sv)

.PHONY: restart-netlist restart-netlist-bad
restart-netlist: $(foreach seed,$(RESTART_SEEDS),restart-netlist-seed-$(seed))
	for seed in $(RESTART_SEEDS); do \
	  echo "seed $$seed: $$(grep -h '^simulated' $(RESTART_NETLIST)/seed-$$seed/run.log), wall $$(cat $(RESTART_NETLIST)/seed-$$seed/wall.txt)"; \
	  grep -h -A2 '^realignment:' $(RESTART_NETLIST)/seed-$$seed/run.log | tail -2; \
	  grep -h '^bytes checked\|^restart netlist:' $(RESTART_NETLIST)/seed-$$seed/run.log; \
	done
	for seed in $(RESTART_SEEDS); do grep -q '^restart netlist: PASS' $(RESTART_NETLIST)/seed-$$seed/run.log; done

restart-netlist-seed-%: SIM_SEED = $*
restart-netlist-seed-%:
	mkdir -p $(RESTART_NETLIST)/seed-$*
	$(call sim_list,$(RESTART_NETLIST)/seed-$*/files.f,$(RESTART_BENCH) $(GATESIM_NETLISTS),,netlist)
	start=$$(date +%s); status=0; \
	  ( $(call simulate,$(RESTART_NETLIST)/seed-$*/files.f,restart_tb,$(RESTART_NETLIST)/seed-$*/run.log,+seed=$* $(RESTART_PLUSARGS)) ) || status=1; \
	  echo "$$(( $$(date +%s) - start )) s" > $(RESTART_NETLIST)/seed-$*/wall.txt; exit $$status
	sed -n '/^seed /,$$p' $(RESTART_NETLIST)/seed-$*/run.log
	grep -q '^restart netlist: PASS' $(RESTART_NETLIST)/seed-$*/run.log

# bad inputs, each of which must fail the run: a lane netlist with one bit
# of the read pointer held at 0, a top netlist whose pkt_sop flop never
# resets, the bench dropping one byte, and a realignment limit of 0 sets
RESTART_BAD_BIT ?= 7
RESTART_BAD_LANE = $(RESTART_NETLIST)/bad-pointer/lal_lane.v
RESTART_BAD_TOP = $(RESTART_NETLIST)/bad-reset/lal_top.v
RESTART_CELLS = $(CELL_MODELS) $(SRAM_MODELS)

# $(call restart_must_fail,DIR,FILES,PLUSARGS)
restart_must_fail = $(call sim_list,$(1)/files.f,$(2),,netlist); \
  ( $(call simulate,$(1)/files.f,restart_tb,$(1)/run.log,+seed=$(firstword $(RESTART_SEEDS)) $(3)) ) || true; \
  grep -H '^error:\|^restart netlist:' $(1)/run.log; \
  grep -q '^restart netlist: FAIL' $(1)/run.log

restart-netlist-bad:
	mkdir -p $(foreach case,pointer reset drop realign,$(RESTART_NETLIST)/bad-$(case))
	sed '/read_pointer_q\[$(RESTART_BAD_BIT)\]$$_DFFE_PP0P_ /,/;/ s/\.D([^)]*)/.D(1'"'"'b0)/' $(GATESIM_LANE_NETLIST) > $(RESTART_BAD_LANE)
	sed '/u_output\.pkt_sop$$_DFFE_PP0P_ /,/;/ s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' $(GATESIM_TOP_NETLIST) > $(RESTART_BAD_TOP)
	diff $(GATESIM_LANE_NETLIST) $(RESTART_BAD_LANE) > $(RESTART_NETLIST)/bad-pointer/netlist.diff || true
	diff $(GATESIM_TOP_NETLIST) $(RESTART_BAD_TOP) > $(RESTART_NETLIST)/bad-reset/netlist.diff || true
	cat $(RESTART_NETLIST)/bad-pointer/netlist.diff $(RESTART_NETLIST)/bad-reset/netlist.diff
	test "$$(grep -c '^>' $(RESTART_NETLIST)/bad-pointer/netlist.diff)" = 1
	test "$$(grep -c '^>' $(RESTART_NETLIST)/bad-reset/netlist.diff)" = 1
	$(call restart_must_fail,$(RESTART_NETLIST)/bad-pointer,$(RESTART_BENCH) $(abspath $(GATESIM_TOP_NETLIST) $(RESTART_BAD_LANE)) $(RESTART_CELLS))
	$(call restart_must_fail,$(RESTART_NETLIST)/bad-reset,$(RESTART_BENCH) $(abspath $(RESTART_BAD_TOP) $(GATESIM_LANE_NETLIST)) $(RESTART_CELLS))
	$(call restart_must_fail,$(RESTART_NETLIST)/bad-drop,+define+RESTART_DROP_BYTE $(RESTART_BENCH) $(GATESIM_NETLISTS))
	$(call restart_must_fail,$(RESTART_NETLIST)/bad-realign,$(RESTART_BENCH) $(GATESIM_NETLISTS),+set_limit=0)
