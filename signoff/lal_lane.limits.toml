kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.518
uncertainty_ns = [0.05, 0.226]

[[timing.clock]]
name = "rxclk"
modes = ["func"]
period_ns = 7.758
uncertainty_ns = [0.05, 0.233]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# frozen outline of the lane partition at RTL freeze: 792.00 x 967.68 um
[[goal]]
figure = "die_area_um2"
max = 766403
