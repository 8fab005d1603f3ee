# lane constraints that the top's own leave out, because they see each lane as a block; read after the top's
# constraints when the lanes are timed flat

# lane crossings into clk_core
# Gray pointers, counts and status cross from each lane clock into clk_core through two-flop synchronizers inside
# the lane, which the lane's constraints bound like every crossing; the other direction is in the top's constraints
foreach lane_clock [get_clocks rxclk*] {
  if { $::env(REPORT_MODE) eq "func" } {
    set_max_delay 7.5 -ignore_clock_latency -from $lane_clock -to [get_clocks clk_core]
  }
  set_false_path -hold -from $lane_clock -to [get_clocks clk_core]
}

# reset from the tester in shift
# rst_n drives the lanes' rxclk reset pins directly, and the top times it against clk_core alone, which cuts its
# removal into the lane clocks; it is timed against each lane clock too, with the tester budget of the top
if { $::env(REPORT_MODE) eq "shift" } {
  foreach lane_clock [get_clocks rxclk*] {
    set outside [at_mean_arrival [get_name $lane_clock]]
    set_input_delay {*}$outside -max 10.0 -add_delay [get_ports rst_n]
    set_input_delay {*}$outside -min 0.0 -add_delay [get_ports rst_n]
  }
}
