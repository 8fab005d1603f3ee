# Port budgets count from the mean clock arrival, which exists only now
# that the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

# Hold repair keeps a small margin at the registers and a large one at the SRAM inputs, where sign-off's
# extraction reads hold up to 0.33 ns worse than the flow's estimate (0.04 ns at 19 of 20 register inputs).
# The SRAM clock pins carry the difference as hold uncertainty, which the stages after this one keep.
set sram_clocks [get_pins -of_objects [get_cells -hierarchical *.u_macro] -filter "name == A_CLK || name == B_CLK"]
if { [llength $sram_clocks] != 6 } {
  utl::error FLW 830 "[llength $sram_clocks] SRAM clock pins, 6 expected"
}
set_clock_uncertainty -hold $::env(LANE_SRAM_HOLD_UNCERTAINTY) $sram_clocks
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
