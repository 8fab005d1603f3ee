# lane constraints that the top's constraints leave out, because they see each lane as a block, read after them
# when the lanes are timed flat

# lane crossings into clk_core
# Gray pointers, counts and status cross from each lane clock into clk_core through two-flop synchronizers inside
# the lane. The lane's constraints bound them like every crossing, and the top's bound only the other direction.
foreach lane_clock [get_clocks rxclk*] {
  if { $::env(REPORT_MODE) eq "func" } {
    set_max_delay 7.5 -ignore_clock_latency -from $lane_clock -to [get_clocks clk_core]
  }
  set_false_path -hold -from $lane_clock -to [get_clocks clk_core]
}

# reset from the tester in shift
# rst_n drives the lanes' rxclk reset pins directly. The top times it against clk_core alone and cuts hold into the
# lane clocks, so it is timed against each lane clock too, with the top's tester budget, to check removal there.
if { $::env(REPORT_MODE) eq "shift" } {
  foreach lane_clock [get_clocks rxclk*] {
    set outside [at_mean_arrival [get_name $lane_clock]]
    set_input_delay {*}$outside -max 10.0 -add_delay [get_ports rst_n]
    set_input_delay {*}$outside -min 0.0 -add_delay [get_ports rst_n]
  }
}
