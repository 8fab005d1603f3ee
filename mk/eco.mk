# first functional ECO on the routed top of Release 1.1: the frozen RTL and bench stay as they are, and the
# patches listed in eco/series are applied in order to a copy of them
ECO := build/lal_top_eco1
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(addprefix eco/,$(shell cat eco/series))
ECO_FROZEN_SOURCES := $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.svh tb/gate/*.sv))
ECO_RTL = $(call design_key,lal_top_eco1,["files"])
ECO_FINAL := $(ECO)/final
ECO_RESULTS := $(ECO)/flow/results/ihp-sg13g2/lal_top/base

# the release is the ECO'd top, so the project's checks and the hand-off take its layout, netlist and
# sign-off extraction, with the patched bench; the lane is the frozen one
GATESIM_TOP_NETLIST ?= $(ECO_FINAL)/lal_top.v
GATESIM_BENCH ?= $(ECO_SRC)/tb
GATESIM_RESET_RTL ?= $(ECO_RTL)
LATENCY_TOP_NETLIST ?= $(ECO_FINAL)/lal_top.v
UTILISATION_TOP_DEF ?= $(ECO_FINAL)/lal_top.def
FLAT_TOP_NETLIST ?= $(ECO_FINAL)/lal_top.v
FLAT_TOP_PARASITICS ?= build/signoff/lal_top_eco1/parasitics
FLAT_TOP_NOMINAL_SPEF ?= $(ECO_RESULTS)/6_final.spef
HANDOFF_TOP_GDS ?= $(ECO_FINAL)/lal_top.gds
HANDOFF_TOP_NETLIST ?= $(ECO_FINAL)/lal_top.v
HANDOFF_TOP_DEF ?= $(ECO_FINAL)/lal_top.def
HANDOFF_TOP_ODB ?= $(ECO_RESULTS)/6_final.odb
TOP_VIEWS ?= $(ECO)/views

$(ECO_SRC)/patched: $(call content,eco/series $(ECO_PATCHES) $(ECO_FROZEN_SOURCES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && find rtl tb -type f | sort | xargs md5sum > $(abspath $@)

# the patched RTL synthesized with the frozen level's script and settings
$(ECO)/synth/lal_top.v: $(call content,$(ECO_SRC)/patched $(SDC_lal_top) tools/synth.tcl tools/tools.mk $(SYNTH_EXTRA_LIBS_lal_top) \
  $(SYNTH_EXTRA_LEFS_lal_top))
	mkdir -p $(ECO)/synth
	$(call synthesize,lal_top,$(ECO_RTL),$(SDC_lal_top),$(ECO)/synth)
	grep -E 'FLOW-040' $(ECO)/synth/synth.log

.PHONY: eco-src eco-synth eco
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO)/synth/lal_top.v

# the layout stage of the ECO, on the routed top that make builds from the frozen files
-include flow/lal_top_eco1/eco.mk

eco: eco-synth eco-layout

# the patch's own size: the register block synthesized alone from the frozen and the patched sources, which
# bounds the ECO's cell counts in its sign-off goals
$(ECO)/size/size.txt: $(call content,$(ECO_SRC)/patched tools/patch_size.sh)
	tools/patch_size.sh $(ECO)/size . $(ECO_SRC) $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(PLATFORM_DIR)/lef/sg13g2_tech.lef > $@
	cat $@

.PHONY: eco-size
eco-size: $(ECO)/size/size.txt
