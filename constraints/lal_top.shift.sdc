# every clock comes from the tester at 25 MHz during shift
create_clock -name clk_core -period 40.0 [get_ports clk_core]
foreach lane {0 1 2 3} {
  create_clock -name rxclk$lane -period 40.0 [get_ports rxclk$lane]
}
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift: every flop takes its scan input, and the reset synchronizers and clock gates are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains, each on the clock of its chain
set chain_clocks {rxclk0 clk_core rxclk1 clk_core rxclk2 clk_core rxclk3 clk_core clk_core hclk}
foreach chain {0 1 2 3 4 5 6 7 8 9} clock $chain_clocks {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 10.0 [get_ports scan_in[$chain]]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_in[$chain]]
  set_output_delay {*}$outside -max 10.0 [get_ports scan_out[$chain]]
  set_output_delay {*}$outside -min 0.0 [get_ports scan_out[$chain]]
}

# functional ports, on their own clocks, with the tester's quarter period outside like the scan ports
foreach lane {0 1 2 3} {
  set outside [at_mean_arrival rxclk$lane]
  set_input_delay {*}$outside -max 10.0 [get_ports rx_data$lane*]
  set_input_delay {*}$outside -min 0.0 [get_ports rx_data$lane*]
}

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 10.0 [get_ports pkt_ready]
set_input_delay {*}$outside -min 0.0 [get_ports pkt_ready]
set packet_outputs [get_ports {pkt_valid pkt_data* pkt_be* pkt_sop pkt_eop}]
set_output_delay {*}$outside -max 10.0 $packet_outputs
set_output_delay {*}$outside -min 0.0 $packet_outputs

set outside [at_mean_arrival hclk]
set bus_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$outside -max 10.0 $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs
# hresetn, released synchronously to hclk by the system, keeps its functional bus budget
set_input_delay {*}$outside -max 4.5 [get_ports hresetn]
set_input_delay {*}$outside -min 0.0 [get_ports hresetn]
set bus_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_output_delay {*}$outside -max 10.0 $bus_outputs
set_output_delay {*}$outside -min 0.0 $bus_outputs

# reset from the tester
# test_mode bypasses every reset synchronizer, so rst_n drives the reset pins of the top's clk_core flops and of the
# lanes directly. The tester drives it in step with the scan clocks, and it is timed as an input, which checks
# recovery and removal in this mode too. Its lane-clock loads lie inside the lanes, whose own shift mode times them.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 10.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# asynchronous inputs
# rx_lock0 to rx_lock3 land on synchronizers, so only the wire to each is bounded, to one core period, and hold is
# not timed
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rx_lock*]
set_false_path -hold -from [get_ports rx_lock*]

# scan clocks
# the tester drives every scan clock from one time base, so they are timed together and no bound lies between them.
# with scan_en at 1 every path through the handshakes and synchronizers ends at a scan multiplexer that is switched
# off, and the receive reset requests into the lanes are timed against the full 40 ns period
# no flop takes its functional input while shifting and every chain keeps to one clock, so hold from one scan clock
# into another is no real check
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
foreach lane {0 1 2 3} {
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rxclk$lane]
}
