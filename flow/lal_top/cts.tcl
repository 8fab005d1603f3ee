# Port budgets count from the mean clock arrival, which exists only now
# that the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAL_TOP_FLOW)/test_ports.tcl
source $::env(LAL_TOP_FLOW)/gate_balance.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
