# Tool bindings: synthesis, the router, the simulator and the equivalence
# checker. Everything that names them or holds their options is here.

TOOL_THREADS = 4
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_EXE = gatesyn
LAYOUT_EXE = $(shell command -v laypnr)
SIM_EXE = poppy
EQUIV_EXE = eqcheck

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
CELL_LEFS = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)

# cells kept out of synthesis: the ungated latch clock gate, the bus
# holder, the platform's barred flop and the scan flops, which the layout
# flow swaps in itself
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*

# $(call synthesize,LEVEL,FILES,SDC[,OUT]): OUT defaults to build/LEVEL/synth
synthesize = env SYNTH_TOP=$(1) SYNTH_OUT=$(or $(4),build/$(1)/synth) SYNTH_THREADS=$(TOOL_THREADS) \
  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_LIBS="$(SLOW_LIBS) $(SYNTH_EXTRA_LIBS_$(1))" SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  SYNTH_LEFS="$(CELL_LEFS) $(SYNTH_EXTRA_LEFS_$(1))" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
  SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_SDC_DIR=/opt/signoff \
  $(SYNTH_EXE) $(TOOLS_DIR)/synth.tcl > $(or $(4),build/$(1)/synth)/synth.log 2>&1 \
  || { tail -30 $(or $(4),build/$(1)/synth)/synth.log; exit 1; }

# $(call layout,LEVEL,TARGETS): stages of the stock flow on the router
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath build/$(1)/flow) \
  OPENROAD_EXE=$(LAYOUT_EXE) OPENROAD_ARGS="-threads $(TOOL_THREADS)" NUM_CORES=$(TOOL_THREADS) \
  CONSTRAINT_CHECK_TCL=$(TOOLS_DIR)/check_constraints.tcl $(2)

# $(call layout_script,SCRIPT): one session of the router
layout_script = $(LAYOUT_EXE) -threads $(TOOL_THREADS) -no_splash -exit $(1)

# $(call check_layout_log,LOG): the router warns, and goes on, where a
# constraint names nothing; such a warning fails the stage here
check_layout_log = ! grep -H -E '^\[WARNING STA-[0-9]+\] .*(not found\.|does nothing)' $(1)

# $(call prove_placed,LEVEL,RTL,ODB,CLOCKS): placed netlist against the RTL,
# with several clocks (so no check of glitches or crossings) and scan held off
prove_placed = EQUIV_LIBS="$(SLOW_LIBS)" $(TOOLS_DIR)/prove_placed.sh $(1) $(3) "$(2)" "$(4)"

# $(call prove_unit,UNIT,SYNTH_DIR,BASE,RTL,CLOCKS): a unit's netlist against
# the same files at commit BASE, with scan held off and clock gates taken as
# enables; with several clocks, no check of glitches or crossings
prove_unit = EQUIV_LIBS="$(SLOW_LIBS)" $(TOOLS_DIR)/prove_unit.sh $(1) $(2) $(3) "$(4)" "$(5)"

# $(call sim_list,LIST,FILES,INCLUDE_DIRS,KIND): file list of the simulator;
# KIND netlist runs the cell models without their specify blocks, and the
# SRAM models are always taken in their functional form
sim_list = { $(if $(filter netlist,$(4)),echo -nospecify;) echo +define+FUNCTIONAL; \
  $(foreach dir,$(3),echo +incdir+$(dir);) printf '%s\n' $(2); } > $(1)

# $(call simulate,LIST,TOP,LOG,PLUSARGS): one four-state run from X, which
# exits non-zero on an error or a fatal of the testbench
SIM_SEED ?= 1
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) $(4) > $(3) 2>&1 \
  || { tail -40 $(3); exit 1; }

# $(call simulate_random_start,LIST,TOP,LOG,PLUSARGS,START,MODULE): one run in two states, every register and
# memory of MODULE starting from random values drawn with START
simulate_random_start = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads 1 --build-threads $(TOOL_THREADS) \
  --two-state=random:$(5) --two-state-module $(6) $(4) > $(3) 2>&1
