# the flow times both modes in one pass, so that hold is repaired on the shift paths too; sign-off holds
# scan_en and test_mode by case analysis in each mode. freed, they switch at the start of a clk_core or hclk
# cycle, the two clocks of the top's own flops, which gives the scan enable and reset bypass nets a buffer tree
# that settles within one period.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay 0.0 -clock clk_core [get_ports {scan_en test_mode}]
set_input_delay 0.0 -clock hclk -add_delay [get_ports {scan_en test_mode}]
