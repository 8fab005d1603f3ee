include = "signoff/lal_lane.limits.toml"
name = "eco-trial-lane"
design = "designs/lal_lane.json"

# make eco-trial copies the routed lane it starts from into build/eco-trial/base and writes the changed lane
# as the flow variant eco-trial; -D layout=build/eco-trial/base times the start itself
[vars]
layout = "build/lal_lane/flow/results/ihp-sg13g2/lal_lane/eco-trial"

[files]
synth = "build/eco-trial/base/1_2_yosys.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Below Metal1 sign-off reads one layer of the kit, Cont. GatPoly, the technology LEF's other layer under
# Metal1, is not among its layers, and like the diffusion, wells and implants it is drawn only inside the
# cells, which base_layers holds in place, fill included. The router reaches the cells' pins on Metal1, so
# Metal1 and all above may change.
[frozen]
start = "build/eco-trial/base/6_final.def"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["Cont"]
reason = "a metal-only ECO puts placed spare cells into use and reroutes only the nets that it touches, so the base layers, the pins and the outline of the lane stay as they were"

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
name = ["sts_*", "rd_data*", "rd_valid", "rd_count*", "scan_out*"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["rst_n"]
modes = ["shift"]
input_ns = [0.0, 15.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers in shift, so rst_n drives the reset pins of both clocks directly; the tester drives it in step with the scan clocks, and its recovery and removal are timed against each of them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n enters only the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["seq_rx_reset"]
to = ["u_control.u_rx_reset.*"]
modes = ["func"]
reason = "the sequencer's receive reset request asserts the receive reset synchronizer; its other loads, the enables of the applied configuration, are clk_core logic timed by its input budget"

[[crossing]]
scheme = "synchroniser"
from = ["rx_lock"]
reason = "the SerDes lock flag is asynchronous to both clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_writer.write_gray_q"]
gated_by = ["seq_rd_clear"]
reason = "Gray write pointer into clk_core; the read-side clear holds its synchronizer at zero"

[[crossing]]
scheme = "synchroniser"
from = ["u_read_port.read_gray_q"]
reason = "Gray read pointer into rxclk for the full check"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.rx_up_q", "u_control.rx_toggle_q", "u_control.aligned_q", "u_control.u_code_errors.count_gray_q", "u_control.u_disparity_errors.count_gray_q", "u_control.overflows_gray_q"]
reason = "receive status flags and Gray-coded counts into clk_core"

[[crossing]]
scheme = "static"
from = ["u_control.applied_*"]
reason = "the applied configuration loads only while seq_rx_reset holds the receive side in reset and stays fixed from the release on; its rxclk copy rx_coding_q loads it while rx_up_q is low, last at the first edge out of reset, a full rxclk period after it settled, and is read by the path clock gates only together with rx_up_q"
