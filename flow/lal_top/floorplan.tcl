source $::env(LAL_TOP_FLOW)/lanes.tcl
source $::env(COMMON_DIR)/scan_swap.tcl
source $::env(LAL_TOP_FLOW)/test_ports.tcl
