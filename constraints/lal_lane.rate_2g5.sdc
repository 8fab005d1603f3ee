create_clock -name rxclk -period 16.0 [get_ports rxclk]
set_clock_uncertainty -setup 0.233 [get_clocks rxclk]
set_clock_uncertainty -hold 0.05 [get_clocks rxclk]
