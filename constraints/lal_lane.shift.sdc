# clk_core
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# rxclk
create_clock -name rxclk -period 40.0 [get_ports rxclk]
set_clock_uncertainty -setup 1.2 [get_clocks rxclk]
set_clock_uncertainty -hold 0.05 [get_clocks rxclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: scan flops take scan_in
set_case_analysis 1 [get_ports scan_en]
# shift mode: raw rst_n on every flop, clock gates open
set_case_analysis 1 [get_ports test_mode]

# port loads and drivers
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl

# serdes word
set rx_outside [at_mean_arrival rxclk]
set_input_delay {*}$rx_outside -max 3.5 [get_ports rx_data*]
set_input_delay {*}$rx_outside -min 0.0 [get_ports rx_data*]

# configuration, sequencer and pop from top flops
set core_outside [at_mean_arrival clk_core]
set core_inputs [get_ports {cfg_* seq_* rd_pop}]
set_input_delay {*}$core_outside -max 3.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs

# status and read data into top flops
set core_outputs [get_ports {sts_* rd_data* rd_valid rd_count*}]
set_output_delay {*}$core_outside -max 3.5 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# scan enable from the tester, switching between shift and capture
set_input_delay {*}$core_outside -max 3.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$rx_outside -max 3.0 -add_delay [get_ports scan_en]
set_input_delay {*}$rx_outside -min 0.0 -add_delay [get_ports scan_en]

# scan chains, one per clock
set_input_delay {*}$rx_outside -max 3.0 [get_ports {scan_in[0]}]
set_input_delay {*}$rx_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$rx_outside -max 3.5 [get_ports {scan_out[0]}]
set_output_delay {*}$rx_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max 3.0 [get_ports {scan_in[1]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$core_outside -max 3.5 [get_ports {scan_out[1]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[1]}]

# reset from the tester
# test_mode bypasses both reset synchronizers, so rst_n drives the reset pins
# of both clocks directly. The tester drives it in step with the scan clocks,
# and it is timed against each of them, which checks recovery and removal in
# this mode too.
set_input_delay {*}$core_outside -max 15.0 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$rx_outside -max 15.0 -add_delay [get_ports rst_n]
set_input_delay {*}$rx_outside -min 0.0 -add_delay [get_ports rst_n]

# asynchronous input
# rx_lock has no clock outside and enters a synchronizer.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rx_lock]
# hold has no meaning on an asynchronous input
set_false_path -hold -from [get_ports rx_lock]

# scan clocks
# The tester drives both scan clocks from one time base, so they are timed
# together and no bound lies between them. With scan_en at 1 every path
# through the functional synchronizers ends at a scan multiplexer that is
# switched off, and what crosses is timed against the full period.
# No flop takes its functional input while shifting and every chain keeps to
# one clock, so hold from one scan clock into the other is no real check.
# Each reset pin keeps its removal check against its own clock.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rxclk]
set_false_path -hold -from [get_clocks rxclk] -to [get_clocks clk_core]
