kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = "rxclk*"
modes = ["func"]
period_ns = 7.758
uncertainty_ns = [0.05, 0.233]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["pkt_ready"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["pkt_valid", "pkt_data*", "pkt_be*", "pkt_sop", "pkt_eop"]
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*", "irq"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[goal]]
figure = "bench_beats_per_kcycle"
min = 580

# frozen outline of the top at RTL freeze: 3,316.80 x 1,247.40 um
[[goal]]
figure = "die_area_um2"
max = 4137377
