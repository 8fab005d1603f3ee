include = "signoff/lal_top.limits.toml"
design = "designs/lal_top.json"
patience = 8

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

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the register block treats SEQ and NONSEQ transfers alike, so only htrans[1] is read, and no register field lies above bit 13 of a written word"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after floorplan; scan_en is 0 in functional operation"

# the mutant flow's rewrite of the register block loses the LANE_CFG writes of lanes 1 to 3 in the
# bench's simulator (its bit-wise multiplexers), so every run fails with no mutant on; the block is
# simulated as written and its own mutants are listed as open in the pending list
[[mutants.keep]]
module = "lal_regs"
reason = "the mutant flow's rewrite of this block simulates wrongly in Verilator (the LANE_CFG writes of lanes 1 to 3 never arrive, with no mutant on), while the RTL as written passes every run"

# the chip's ring feeds each horizontal TopMetal2 stripe at its west and east ends, so the drop is
# judged from those ends rather than over the whole stripe; y follows the grid's offset and 30.24 um pitch
[power]
sources.VDD = [
  ["TopMetal2", 1.0, 3.50], ["TopMetal2", 3315.8, 3.50], ["TopMetal2", 1.0, 33.74], ["TopMetal2", 3315.8, 33.74],
  ["TopMetal2", 1.0, 63.98], ["TopMetal2", 3315.8, 63.98], ["TopMetal2", 1.0, 94.22], ["TopMetal2", 3315.8, 94.22],
  ["TopMetal2", 1.0, 124.46], ["TopMetal2", 3315.8, 124.46], ["TopMetal2", 1.0, 154.70], ["TopMetal2", 3315.8, 154.70],
  ["TopMetal2", 1.0, 184.94], ["TopMetal2", 3315.8, 184.94], ["TopMetal2", 1.0, 215.18], ["TopMetal2", 3315.8, 215.18],
  ["TopMetal2", 1.0, 245.42], ["TopMetal2", 3315.8, 245.42], ["TopMetal2", 1.0, 275.66], ["TopMetal2", 3315.8, 275.66],
  ["TopMetal2", 1.0, 305.90], ["TopMetal2", 3315.8, 305.90], ["TopMetal2", 1.0, 336.14], ["TopMetal2", 3315.8, 336.14],
  ["TopMetal2", 1.0, 366.38], ["TopMetal2", 3315.8, 366.38], ["TopMetal2", 1.0, 396.62], ["TopMetal2", 3315.8, 396.62],
  ["TopMetal2", 1.0, 426.86], ["TopMetal2", 3315.8, 426.86], ["TopMetal2", 1.0, 457.10], ["TopMetal2", 3315.8, 457.10],
  ["TopMetal2", 1.0, 487.34], ["TopMetal2", 3315.8, 487.34], ["TopMetal2", 1.0, 517.58], ["TopMetal2", 3315.8, 517.58],
  ["TopMetal2", 1.0, 547.82], ["TopMetal2", 3315.8, 547.82], ["TopMetal2", 1.0, 578.06], ["TopMetal2", 3315.8, 578.06],
  ["TopMetal2", 1.0, 608.30], ["TopMetal2", 3315.8, 608.30], ["TopMetal2", 1.0, 638.54], ["TopMetal2", 3315.8, 638.54],
  ["TopMetal2", 1.0, 668.78], ["TopMetal2", 3315.8, 668.78], ["TopMetal2", 1.0, 699.02], ["TopMetal2", 3315.8, 699.02],
  ["TopMetal2", 1.0, 729.26], ["TopMetal2", 3315.8, 729.26], ["TopMetal2", 1.0, 759.50], ["TopMetal2", 3315.8, 759.50],
  ["TopMetal2", 1.0, 789.74], ["TopMetal2", 3315.8, 789.74], ["TopMetal2", 1.0, 819.98], ["TopMetal2", 3315.8, 819.98],
  ["TopMetal2", 1.0, 850.22], ["TopMetal2", 3315.8, 850.22], ["TopMetal2", 1.0, 880.46], ["TopMetal2", 3315.8, 880.46],
  ["TopMetal2", 1.0, 910.70], ["TopMetal2", 3315.8, 910.70], ["TopMetal2", 1.0, 940.94], ["TopMetal2", 3315.8, 940.94],
  ["TopMetal2", 1.0, 971.18], ["TopMetal2", 3315.8, 971.18], ["TopMetal2", 1.0, 1001.42], ["TopMetal2", 3315.8, 1001.42],
  ["TopMetal2", 1.0, 1031.66], ["TopMetal2", 3315.8, 1031.66], ["TopMetal2", 1.0, 1061.90], ["TopMetal2", 3315.8, 1061.90],
  ["TopMetal2", 1.0, 1092.14], ["TopMetal2", 3315.8, 1092.14], ["TopMetal2", 1.0, 1122.38], ["TopMetal2", 3315.8, 1122.38],
  ["TopMetal2", 1.0, 1152.62], ["TopMetal2", 3315.8, 1152.62], ["TopMetal2", 1.0, 1182.86], ["TopMetal2", 3315.8, 1182.86],
  ["TopMetal2", 1.0, 1213.10], ["TopMetal2", 3315.8, 1213.10], ["TopMetal2", 1.0, 1243.34], ["TopMetal2", 3315.8, 1243.34],
]
sources.VSS = [
  ["TopMetal2", 1.0, 9.50], ["TopMetal2", 3315.8, 9.50], ["TopMetal2", 1.0, 39.74], ["TopMetal2", 3315.8, 39.74],
  ["TopMetal2", 1.0, 69.98], ["TopMetal2", 3315.8, 69.98], ["TopMetal2", 1.0, 100.22], ["TopMetal2", 3315.8, 100.22],
  ["TopMetal2", 1.0, 130.46], ["TopMetal2", 3315.8, 130.46], ["TopMetal2", 1.0, 160.70], ["TopMetal2", 3315.8, 160.70],
  ["TopMetal2", 1.0, 190.94], ["TopMetal2", 3315.8, 190.94], ["TopMetal2", 1.0, 221.18], ["TopMetal2", 3315.8, 221.18],
  ["TopMetal2", 1.0, 251.42], ["TopMetal2", 3315.8, 251.42], ["TopMetal2", 1.0, 281.66], ["TopMetal2", 3315.8, 281.66],
  ["TopMetal2", 1.0, 311.90], ["TopMetal2", 3315.8, 311.90], ["TopMetal2", 1.0, 342.14], ["TopMetal2", 3315.8, 342.14],
  ["TopMetal2", 1.0, 372.38], ["TopMetal2", 3315.8, 372.38], ["TopMetal2", 1.0, 402.62], ["TopMetal2", 3315.8, 402.62],
  ["TopMetal2", 1.0, 432.86], ["TopMetal2", 3315.8, 432.86], ["TopMetal2", 1.0, 463.10], ["TopMetal2", 3315.8, 463.10],
  ["TopMetal2", 1.0, 493.34], ["TopMetal2", 3315.8, 493.34], ["TopMetal2", 1.0, 523.58], ["TopMetal2", 3315.8, 523.58],
  ["TopMetal2", 1.0, 553.82], ["TopMetal2", 3315.8, 553.82], ["TopMetal2", 1.0, 584.06], ["TopMetal2", 3315.8, 584.06],
  ["TopMetal2", 1.0, 614.30], ["TopMetal2", 3315.8, 614.30], ["TopMetal2", 1.0, 644.54], ["TopMetal2", 3315.8, 644.54],
  ["TopMetal2", 1.0, 674.78], ["TopMetal2", 3315.8, 674.78], ["TopMetal2", 1.0, 705.02], ["TopMetal2", 3315.8, 705.02],
  ["TopMetal2", 1.0, 735.26], ["TopMetal2", 3315.8, 735.26], ["TopMetal2", 1.0, 765.50], ["TopMetal2", 3315.8, 765.50],
  ["TopMetal2", 1.0, 795.74], ["TopMetal2", 3315.8, 795.74], ["TopMetal2", 1.0, 825.98], ["TopMetal2", 3315.8, 825.98],
  ["TopMetal2", 1.0, 856.22], ["TopMetal2", 3315.8, 856.22], ["TopMetal2", 1.0, 886.46], ["TopMetal2", 3315.8, 886.46],
  ["TopMetal2", 1.0, 916.70], ["TopMetal2", 3315.8, 916.70], ["TopMetal2", 1.0, 946.94], ["TopMetal2", 3315.8, 946.94],
  ["TopMetal2", 1.0, 977.18], ["TopMetal2", 3315.8, 977.18], ["TopMetal2", 1.0, 1007.42], ["TopMetal2", 3315.8, 1007.42],
  ["TopMetal2", 1.0, 1037.66], ["TopMetal2", 3315.8, 1037.66], ["TopMetal2", 1.0, 1067.90], ["TopMetal2", 3315.8, 1067.90],
  ["TopMetal2", 1.0, 1098.14], ["TopMetal2", 3315.8, 1098.14], ["TopMetal2", 1.0, 1128.38], ["TopMetal2", 3315.8, 1128.38],
  ["TopMetal2", 1.0, 1158.62], ["TopMetal2", 3315.8, 1158.62], ["TopMetal2", 1.0, 1188.86], ["TopMetal2", 3315.8, 1188.86],
  ["TopMetal2", 1.0, 1219.10], ["TopMetal2", 3315.8, 1219.10],
]
