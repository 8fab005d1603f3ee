export DESIGN_NAME = lal_lane
export DESIGN_NICKNAME = lal_lane
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export COMMON_DIR := $(abspath $(FLOW_DIR)/../common)
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# inputs from synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/lal_lane/synth/lal_lane.v
export SDC_FILE = $(PROJECT_DIR)/constraints/lal_lane.func.sdc

# libraries and macros
export ADDITIONAL_LEFS = $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(LANE_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# floorplan: 1,650 sites by 256 rows, the core filling the die
export DIE_AREA = 0 0 792 967.68
export CORE_AREA = 0 0 792 967.68
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl

# macros: halos of 20 um, channels measured from macro edge to macro or die edge
export MACRO_PLACE_HALO = 20 20
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export LANE_AB_CHANNEL = 100
export LANE_NORTH_CHANNEL = 100
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(COMMON_DIR)/check_supplies.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/spares.tcl
export SCAN_CHAIN_CLOCKS = rxclk clk_core
export SCAN_SYNC_FIRST_STAGE = *meta_q*
export SCAN_BAND_HEIGHT = 15.12
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks -corner_avoidance 20
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/check_placed.tcl

# clock tree: leaves within the kit's fanout limit of 8, skew bounded so that
# port registers sit within 300 ps of the mean arrival, repair after the
# constraints are read again on the built tree
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 150 -max_skew 0.25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export LANE_SDC = $(SDC_FILE)
# Hold is repaired with 0.06 ns in hand between the lane's registers and
# 0.15 ns at the SRAM inputs and the registers behind the input ports: the
# clock's 0.05 ns of hold uncertainty becomes 0.14 ns at their clock pins.
# Sign-off reads the fast corner with minimum RC, and 0.1 ns left an SRAM
# data input 1 ps short there.
export HOLD_SLACK_MARGIN = 0.06
export LANE_WIDE_HOLD_UNCERTAINTY = 0.14
export LANE_DATA_INPUTS = rx_data* rx_lock cfg_* seq_* rd_pop

# global routing: cells off the critical paths are sized down once the
# repairs are done, with the routes' estimate
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_downsize.tcl
export DOWNSIZE_SETUP_MARGIN = 0.3

# routing and finish: fill cells alone, since decap cells put in after
# detailed routing break the kit's Metal1 spacing rule (M1.b)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
