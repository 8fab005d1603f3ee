include = "signoff/lal_lane.limits.toml"
design = "designs/lal_lane.json"

[files]
synth = "build/lal_lane/synth/lal_lane.v"
def = "build/lal_lane/lal_lane.def"
gds = "build/lal_lane/lal_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/lal_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lal_lane.shift.sdc"]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["rx_data*"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["cfg_*", "seq_*", "rd_pop", "scan_en", "scan_in*"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["sts_*", "rd_data*", "rd_valid", "rd_count*", "scan_out*"]
output_ns = [0.0, 3.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"
