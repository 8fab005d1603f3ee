source $::env(COMMON_DIR)/scan_swap.tcl
