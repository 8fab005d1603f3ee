# core clock
create_clock -name clk_core -period 7.518 [get_ports clk_core]
set_clock_uncertainty -setup 0.226 [get_clocks clk_core]

# lane clocks
foreach lane {0 1 2 3} {
  create_clock -name rxclk$lane -period 7.758 [get_ports rxclk$lane]
  set_clock_uncertainty -setup 0.233 [get_clocks rxclk$lane]
}

# fabric clock
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.300 [get_clocks hclk]

set_clock_uncertainty -hold 0.05 [all_clocks]

# scan, reset bypass and clock-gate bypass are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# serdes words
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rxclk$lane]
  set_input_delay {*}$outside -max 3.1 [get_ports rx_data$lane*]
  set_input_delay {*}$outside -min 0.0 [get_ports rx_data$lane*]
}

# packet bus
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4.0 [get_ports pkt_ready]
set_input_delay {*}$outside -min 0.0 [get_ports pkt_ready]
set packet_outputs [get_ports {pkt_valid pkt_data* pkt_be* pkt_sop pkt_eop}]
set_output_delay {*}$outside -max 3.75 $packet_outputs
set_output_delay {*}$outside -min 0.0 $packet_outputs

# ahb-lite slave
# hresetn is asserted asynchronously but released synchronously to hclk by the system, as AMBA has it, so it takes
# the bus input budget like the other bus inputs
set outside [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set_input_delay {*}$outside -max 4.5 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
set bus_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_output_delay {*}$outside -max 5.0 $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# scan ports, each on the clock of its chain
# they carry nothing in functional operation, and the small budget keeps them from binding
set chain_clocks {rxclk0 clk_core rxclk1 clk_core rxclk2 clk_core rxclk3 clk_core clk_core hclk}
foreach chain {0 1 2 3 4 5 6 7 8 9} clock $chain_clocks {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 1.5 [get_ports scan_in[$chain]]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_in[$chain]]
  set_output_delay {*}$outside -max 1.5 [get_ports scan_out[$chain]]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out[$chain]]
}

# asynchronous inputs
# rst_n and rx_lock0 to rx_lock3 have no clock of their own and each lands on a synchronizer, so only the wire to it
# is bounded, to one core period, and hold is not timed
set async_inputs [get_ports {rst_n rx_lock*}]
set_max_delay 7.5 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# register handshakes between hclk and clk_core
# every word that crosses is held stable behind a four-phase handshake whose request and acknowledge pass two-flop
# synchronizers, so each path is bounded to one core period, less than the two cycles the request takes to be seen,
# and hold is not timed
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# lane receive reset requests
# seq_rx_reset is a clk_core flop that asserts a lane's receive reset asynchronously, and the lane releases that
# reset through its own rxclk synchronizer, so the path into each lane clock is bounded to one core period and
# hold is not timed
foreach lane {0 1 2 3} {
  set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rxclk$lane]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rxclk$lane]
}
