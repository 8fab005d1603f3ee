source $::env(LAL_TOP_FLOW)/lanes.tcl
source $::env(COMMON_DIR)/scan_swap.tcl
source $::env(LAL_TOP_FLOW)/test_ports.tcl

# the library allows 2.5 ns of slew, so repair left weak gates and flops driving the long wires from the readers
# to the merge at 0.9 to 1.7 ns, which cost the worst clk_core path more than a nanosecond once routed
set_max_transition 0.75 [current_design]
