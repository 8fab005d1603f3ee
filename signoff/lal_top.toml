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
reason = "core reset port; the top releases it through its own reset synchronizer, and the register block samples it through a two-flop synchronizer on hclk to see the core in reset and takes it through a reset synchronizer on hclk to clear the words that the core side reads"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_regs.u_core.u_event_reset.meta_q", "u_regs.u_core.u_event_reset.sync_q"]
modes = ["func"]
reason = "fabric reset port; the register block's core side takes it, joined with the core reset so that it acts only while both are asserted, through a reset synchronizer on clk_core that clears the event word, which the bus side reads, and is otherwise not reset by it"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.access_request_q", "u_regs.config_request_q", "u_regs.event_acknowledge_q", "u_regs.u_core.access_acknowledge", "u_regs.u_core.config_acknowledge", "u_regs.u_core.event_request"]
reason = "request and acknowledge of the four-phase handshakes between hclk and clk_core, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_operation_q", "u_regs.config_transfer_q", "u_regs.u_core.snapshot", "u_regs.u_core.event_transfer"]
reason = "the far side loads each word only after the synchronized request or acknowledge, and each word is held stable while its handshake is open: the access operation and configuration words are cleared only by the core reset, the reset of the side that reads them, the event word only while both resets are asserted, so that neither reset alone changes it, and the snapshot is held until rst_n clears it, when a read whose capture meets that reset ends with ERROR"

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
# judged from those ends rather than over the whole stripe
# generated by scripts/power_sources.py from the routed top's DEF
[power]
sources.VDD = [
  ["TopMetal2", 1.00, 3.50], ["TopMetal2", 3315.80, 3.50], ["TopMetal2", 1.00, 33.74], ["TopMetal2", 3315.80, 33.74],
  ["TopMetal2", 1.00, 63.98], ["TopMetal2", 3315.80, 63.98], ["TopMetal2", 1.00, 94.22], ["TopMetal2", 3315.80, 94.22],
  ["TopMetal2", 1.00, 124.46], ["TopMetal2", 3315.80, 124.46], ["TopMetal2", 1.00, 154.70], ["TopMetal2", 3315.80, 154.70],
  ["TopMetal2", 1.00, 184.94], ["TopMetal2", 3315.80, 184.94], ["TopMetal2", 1.00, 215.18], ["TopMetal2", 3315.80, 215.18],
  ["TopMetal2", 1.00, 245.42], ["TopMetal2", 3315.80, 245.42], ["TopMetal2", 1.00, 275.66], ["TopMetal2", 3315.80, 275.66],
  ["TopMetal2", 1.00, 305.90], ["TopMetal2", 3315.80, 305.90], ["TopMetal2", 1.00, 336.14], ["TopMetal2", 3315.80, 336.14],
  ["TopMetal2", 1.00, 366.38], ["TopMetal2", 3315.80, 366.38], ["TopMetal2", 1.00, 396.62], ["TopMetal2", 3315.80, 396.62],
  ["TopMetal2", 1.00, 426.86], ["TopMetal2", 3315.80, 426.86], ["TopMetal2", 1.00, 457.10], ["TopMetal2", 3315.80, 457.10],
  ["TopMetal2", 1.00, 487.34], ["TopMetal2", 3315.80, 487.34], ["TopMetal2", 1.00, 517.58], ["TopMetal2", 3315.80, 517.58],
  ["TopMetal2", 1.00, 547.82], ["TopMetal2", 3315.80, 547.82], ["TopMetal2", 1.00, 578.06], ["TopMetal2", 3315.80, 578.06],
  ["TopMetal2", 1.00, 608.30], ["TopMetal2", 3315.80, 608.30], ["TopMetal2", 1.00, 638.54], ["TopMetal2", 3315.80, 638.54],
  ["TopMetal2", 1.00, 668.78], ["TopMetal2", 3315.80, 668.78], ["TopMetal2", 1.00, 699.02], ["TopMetal2", 3315.80, 699.02],
  ["TopMetal2", 1.00, 729.26], ["TopMetal2", 3315.80, 729.26], ["TopMetal2", 1.00, 759.50], ["TopMetal2", 3315.80, 759.50],
  ["TopMetal2", 1.00, 789.74], ["TopMetal2", 3315.80, 789.74], ["TopMetal2", 1.00, 819.98], ["TopMetal2", 3315.80, 819.98],
  ["TopMetal2", 1.00, 850.22], ["TopMetal2", 3315.80, 850.22], ["TopMetal2", 1.00, 880.46], ["TopMetal2", 3315.80, 880.46],
  ["TopMetal2", 1.00, 910.70], ["TopMetal2", 3315.80, 910.70], ["TopMetal2", 1.00, 940.94], ["TopMetal2", 3315.80, 940.94],
  ["TopMetal2", 1.00, 971.18], ["TopMetal2", 3315.80, 971.18], ["TopMetal2", 1.00, 1001.42], ["TopMetal2", 3315.80, 1001.42],
  ["TopMetal2", 1.00, 1031.66], ["TopMetal2", 3315.80, 1031.66], ["TopMetal2", 1.00, 1061.90], ["TopMetal2", 3315.80, 1061.90],
  ["TopMetal2", 1.00, 1092.14], ["TopMetal2", 3315.80, 1092.14], ["TopMetal2", 1.00, 1122.38], ["TopMetal2", 3315.80, 1122.38],
  ["TopMetal2", 1.00, 1152.62], ["TopMetal2", 3315.80, 1152.62], ["TopMetal2", 1.00, 1182.86], ["TopMetal2", 3315.80, 1182.86],
  ["TopMetal2", 1.00, 1213.10], ["TopMetal2", 3315.80, 1213.10], ["TopMetal2", 1.00, 1243.34], ["TopMetal2", 3315.80, 1243.34],
]
sources.VSS = [
  ["TopMetal2", 1.00, 12.50], ["TopMetal2", 3315.80, 12.50], ["TopMetal2", 1.00, 42.74], ["TopMetal2", 3315.80, 42.74],
  ["TopMetal2", 1.00, 72.98], ["TopMetal2", 3315.80, 72.98], ["TopMetal2", 1.00, 103.22], ["TopMetal2", 3315.80, 103.22],
  ["TopMetal2", 1.00, 133.46], ["TopMetal2", 3315.80, 133.46], ["TopMetal2", 1.00, 163.70], ["TopMetal2", 3315.80, 163.70],
  ["TopMetal2", 1.00, 193.94], ["TopMetal2", 3315.80, 193.94], ["TopMetal2", 1.00, 224.18], ["TopMetal2", 3315.80, 224.18],
  ["TopMetal2", 1.00, 254.42], ["TopMetal2", 3315.80, 254.42], ["TopMetal2", 1.00, 284.66], ["TopMetal2", 3315.80, 284.66],
  ["TopMetal2", 1.00, 314.90], ["TopMetal2", 3315.80, 314.90], ["TopMetal2", 1.00, 345.14], ["TopMetal2", 3315.80, 345.14],
  ["TopMetal2", 1.00, 375.38], ["TopMetal2", 3315.80, 375.38], ["TopMetal2", 1.00, 405.62], ["TopMetal2", 3315.80, 405.62],
  ["TopMetal2", 1.00, 435.86], ["TopMetal2", 3315.80, 435.86], ["TopMetal2", 1.00, 466.10], ["TopMetal2", 3315.80, 466.10],
  ["TopMetal2", 1.00, 496.34], ["TopMetal2", 3315.80, 496.34], ["TopMetal2", 1.00, 526.58], ["TopMetal2", 3315.80, 526.58],
  ["TopMetal2", 1.00, 556.82], ["TopMetal2", 3315.80, 556.82], ["TopMetal2", 1.00, 587.06], ["TopMetal2", 3315.80, 587.06],
  ["TopMetal2", 1.00, 617.30], ["TopMetal2", 3315.80, 617.30], ["TopMetal2", 1.00, 647.54], ["TopMetal2", 3315.80, 647.54],
  ["TopMetal2", 1.00, 677.78], ["TopMetal2", 3315.80, 677.78], ["TopMetal2", 1.00, 708.02], ["TopMetal2", 3315.80, 708.02],
  ["TopMetal2", 1.00, 738.26], ["TopMetal2", 3315.80, 738.26], ["TopMetal2", 1.00, 768.50], ["TopMetal2", 3315.80, 768.50],
  ["TopMetal2", 1.00, 798.74], ["TopMetal2", 3315.80, 798.74], ["TopMetal2", 1.00, 828.98], ["TopMetal2", 3315.80, 828.98],
  ["TopMetal2", 1.00, 859.22], ["TopMetal2", 3315.80, 859.22], ["TopMetal2", 1.00, 889.46], ["TopMetal2", 3315.80, 889.46],
  ["TopMetal2", 1.00, 919.70], ["TopMetal2", 3315.80, 919.70], ["TopMetal2", 1.00, 949.94], ["TopMetal2", 3315.80, 949.94],
  ["TopMetal2", 1.00, 980.18], ["TopMetal2", 3315.80, 980.18], ["TopMetal2", 1.00, 1010.42], ["TopMetal2", 3315.80, 1010.42],
  ["TopMetal2", 1.00, 1040.66], ["TopMetal2", 3315.80, 1040.66], ["TopMetal2", 1.00, 1070.90], ["TopMetal2", 3315.80, 1070.90],
  ["TopMetal2", 1.00, 1101.14], ["TopMetal2", 3315.80, 1101.14], ["TopMetal2", 1.00, 1131.38], ["TopMetal2", 3315.80, 1131.38],
  ["TopMetal2", 1.00, 1161.62], ["TopMetal2", 3315.80, 1161.62], ["TopMetal2", 1.00, 1191.86], ["TopMetal2", 3315.80, 1191.86],
  ["TopMetal2", 1.00, 1222.10], ["TopMetal2", 3315.80, 1222.10],
]

# power of the top with its four lanes on the workload, from the clock gating plan
# (specification, section Power); Release 2.0 gave 138.56 mW
[[goal]]
figure = "power_mw"
max = 120.0

# the writer's pending entry is on a clock gate that opens only when the pending flag will be set; with the flag
# already set that needs an entry arriving in the cycle after two packed entries, which the packer cannot give
[[coverage.exclude]]
module = "lal_writer"
text = ["end else if (pending_valid_q) begin"]
reason = "the gated pending entry loads an arriving entry only while an entry is pending, that is in the cycle after the byte packer made two entries; the packer then holds at most 7 bytes and no align set follows at once, so no entry can arrive (by reasoning, no proof; Release 2.0 took this branch in every pending cycle and loaded an entry that nothing read)"
