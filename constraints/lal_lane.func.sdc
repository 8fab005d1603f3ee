# clk_core
create_clock -name clk_core -period 7.518 [get_ports clk_core]
set_clock_uncertainty -setup 0.226 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# rxclk
create_clock -name rxclk -period 7.758 [get_ports rxclk]
set_clock_uncertainty -setup 0.233 [get_clocks rxclk]
set_clock_uncertainty -hold 0.05 [get_clocks rxclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional mode: reset synchronizers and clock gates in use
set_case_analysis 0 [get_ports test_mode]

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

# asynchronous inputs
# rx_lock and rst_n have no clock outside, and each enters a synchronizer.
# The bound keeps their wires within one core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rx_lock rst_n}]
# hold has no meaning on an asynchronous input
set_false_path -hold -from [get_ports {rx_lock rst_n}]

# clock crossings
# Gray pointers, counts and status cross between the two clocks through
# two-flop synchronizers. The bound is under both periods, so bits of one
# Gray word arrive within a source cycle of each other.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks rxclk] -to [get_clocks clk_core]
# hold across asynchronous clocks is not a real check
set_false_path -hold -from [get_clocks rxclk] -to [get_clocks clk_core]
# The applied configuration and the receive reset request cross into
# rxclk, bounded like the pointers.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rxclk]
# hold across asynchronous clocks is not a real check
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rxclk]
