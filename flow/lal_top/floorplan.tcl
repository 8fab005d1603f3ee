source $::env(LAL_TOP_FLOW)/lanes.tcl
source $::env(COMMON_DIR)/scan_swap.tcl

# the flow times both modes in one pass, so that hold is repaired on the shift paths too; sign-off holds
# scan_en and test_mode by case analysis in each mode. freed, they switch at the start of a cycle of any clock,
# which gives the scan enable and reset bypass nets a buffer tree that settles within one core period.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set first 1
foreach clock {clk_core rxclk0 rxclk1 rxclk2 rxclk3 hclk} {
  set add [expr {$first ? {} : {-add_delay}}]
  set_input_delay 0.0 -clock $clock {*}$add [get_ports {scan_en test_mode}]
  set first 0
}
