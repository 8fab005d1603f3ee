# Port budgets count from the mean clock arrival, which exists only now
# that the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

# Hold repair keeps a small margin between the lane's own registers and a large one at the SRAM inputs, where
# sign-off's extraction reads hold up to 0.33 ns worse than the flow's estimate (0.04 ns at 19 of 20 register
# inputs), and at the registers behind the input ports, whose hold the top's timing view takes over.
# Their clock pins carry the difference as hold uncertainty, which the stages after this one keep.
set sram_clocks [get_pins -of_objects [get_cells -hierarchical *.u_macro] -filter "name == A_CLK || name == B_CLK"]
if { [llength $sram_clocks] != 6 } {
  utl::error FLW 830 "[llength $sram_clocks] SRAM clock pins, 6 expected"
}
set port_data [get_fanout -from [get_ports $::env(LANE_DATA_INPUTS)] -endpoints_only]
set port_registers [get_cells -of_objects [get_pins $port_data -filter "name == D"]]
set port_clocks [get_pins -of_objects $port_registers -filter "name == CLK"]
if { [llength $port_clocks] < 40 } {
  utl::error FLW 831 "[llength $port_clocks] clock pins of registers behind the input ports, at least 40 expected"
}
utl::info FLW 832 "[llength $sram_clocks] SRAM and [llength $port_clocks] port register clock pins keep the larger hold margin"
set_clock_uncertainty -hold $::env(LANE_WIDE_HOLD_UNCERTAINTY) [concat $sram_clocks $port_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
