export DESIGN_NAME = lal_top
export DESIGN_NICKNAME = lal_top
export PLATFORM = ihp-sg13g2

export LAL_TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export COMMON_DIR := $(abspath $(LAL_TOP_FLOW)/../common)
PROJECT_DIR := $(abspath $(LAL_TOP_FLOW)/../..)
LANE_VIEWS ?= $(PROJECT_DIR)/build/lal_lane/views

# inputs from synthesis
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/lal_top/synth/lal_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/lal_top.func.sdc

# libraries and the four lanes
export ADDITIONAL_LEFS = $(LANE_VIEWS)/lal_lane.lef
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/lal_lane/lal_lane.gds
export ADDITIONAL_SLOW_LIBS = $(LANE_VIEWS)/lal_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(LANE_VIEWS)/lal_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(LANE_VIEWS)/lal_lane_typ.lib
export CORNERS = slow fast

# floorplan: 6,910 sites by 330 rows, of which the lanes cover rows 2 to 257
export DIE_AREA = 0 0 3316.8 1247.4
export CORE_AREA = 0 0 3316.8 1247.4
export MAKE_TRACKS = $(LAL_TOP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(LAL_TOP_FLOW)/route_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(LAL_TOP_FLOW)/floorplan.tcl
export SCAN_CLOCK_GATES = sg13g2_slgcp_1
export IO_CONSTRAINTS = $(LAL_TOP_FLOW)/pins.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(LAL_TOP_FLOW)/rows.tcl

# power grid
export PDN_TCL = $(LAL_TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(COMMON_DIR)/check_supplies.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = clk_core hclk
export SCAN_CHAIN_INDICES = 8 9
export SCAN_BAND_HEIGHT = 15.12
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(LAL_TOP_FLOW)/port_buffers.tcl
export SCAN_SYNC_FIRST_STAGE = *meta_q*
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LAL_TOP_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(LAL_TOP_FLOW)/place_repair.tcl

# clock tree: the clk_core trunk and H-tree are placed by script, and the tree builder works below their taps
# with leaves within the kit's fanout limit of 8 and skew bounded for the port registers; repair follows once the
# constraints are read again on the built tree
export PRE_CTS_TCL = $(LAL_TOP_FLOW)/clock_tree.tcl
export TOP_CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 100 -max_skew 0.25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAL_TOP_FLOW)/cts.tcl
export TOP_SDC = $(SDC_FILE)
# Repair keeps margins for what the flow's parasitics miss. On the routed top sign-off read the worst clk_core
# path, a reader output of 0.3 pF into the merge, 0.97 ns below the global-routing estimate, and a scan input
# into a lane 0.15 ns short of hold at the fast corner, which it reads with minimum RC.
export SETUP_SLACK_MARGIN = 1.0
export HOLD_SLACK_MARGIN = 0.15
# Design repair keeps the same kind of margin on load and slew, and never buffers with the weakest buffer. With the
# late join in deskew the routed top had a reader's slot flop at 324 fF against its 300 fF limit, and rebuffering
# had put single-strength buffers on long wires to the merge and the readers (290 fF at 1.8 ns of slew, 313 fF),
# which the estimates before routing had left alone; margins of 25% still left two pins over and setup 0.13 ns short.
export CAP_MARGIN = 40
export SLEW_MARGIN = 40
export DONT_USE_CELLS += sg13g2_buf_1

# reports
export SKIP_REPORT_METRICS = 1

# routing and finish: fill cells alone, since decap cells put in after
# detailed routing break the kit's Metal1 spacing rule (M1.b)
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
