# setup repair once the cells have their places; slews of over a nanosecond on weak cells and unbuffered long
# wires are the misses here, and the check of the placed top follows
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_wns
report_tns

source $::env(COMMON_DIR)/check_placed.tcl
