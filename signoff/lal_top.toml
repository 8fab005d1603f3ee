include = "signoff/lal_top.limits.toml"
design = "designs/lal_top.json"
patience = 3

[vars]
lane_views = "build/lal_lane/views"
lane_gds = "build/lal_lane/lal_lane.gds"

[files]
synth = "build/lal_top/synth/lal_top.v"
def = "build/lal_top/final/lal_top.def"
gds = "build/lal_top/final/lal_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lal_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lal_top.shift.sdc"]

[[macro]]
name = "lal_lane"
lef = "$lane_views/lal_lane.lef"
gds = "$lane_gds"
lib = { slow = "$lane_views/lal_lane_slow.lib", typical = "$lane_views/lal_lane_typ.lib", fast = "$lane_views/lal_lane_fast.lib" }

# scan ports have no functional budget; the small one keeps them from binding in functional timing
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.5]

# in shift the tester drives and samples every port a quarter of its 40 ns period outside
[[timing.port]]
name = ["rx_data*", "pkt_ready", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "scan_in*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 10.0]

# hresetn is released synchronously to hclk by the system and takes the bus input budget in both modes
[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["pkt_valid", "pkt_data*", "pkt_be*", "pkt_sop", "pkt_eop", "hreadyout", "hresp", "hrdata*", "irq", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# the three crossings into the lanes end in synchronizers inside the lane, which its own sign-off judges
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_lane*.rst_n"]
modes = ["func"]
reason = "the core reset enters each lane, which releases it through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rx_lock*"]
to = ["u_lane*.rx_lock"]
reason = "the SerDes lock pin passes a strip buffer to its lane, which takes it into clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["u_seq*.seq_rx_reset"]
to = ["u_lane*.seq_rx_reset"]
reason = "the sequencer's request asserts the lane's receive reset asynchronously, and the lane releases it through its own rxclk synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer in shift, so rst_n drives the reset pins of the top's clk_core flops and of the lanes directly; the tester drives it in step with the scan clocks, and its recovery and removal are timed against clk_core at the top and against each lane clock inside the lanes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset port; the top releases it through its own reset synchronizer, and the register block samples it through a two-flop synchronizer on hclk to see the core in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_request_q", "u_regs.config_request_q", "u_regs.event_acknowledge_q", "u_regs.u_core.access_acknowledge", "u_regs.u_core.config_acknowledge", "u_regs.u_core.event_request"]
reason = "request and acknowledge of the four-phase handshakes between hclk and clk_core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_operation_q", "u_regs.config_transfer_q", "u_regs.u_core.snapshot", "u_regs.u_core.event_transfer"]
reason = "words held stable while their handshake is open; the far side loads them only after the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after floorplan; scan_en is 0 in functional operation"
