`timescale 1ns / 1ps

// one compared signal, sampled ahead of the edge, with X and Z compared as values
`define LOCKSTEP_CHECK(NAME, NOW, REFERENCE) \
  if ($sampled(NOW) !== $sampled(REFERENCE)) begin \
    differ(where, NAME, $bits(NOW), $sformatf("%h", $sampled(NOW)), $sformatf("%h", $sampled(REFERENCE))); \
  end

`define LOCKSTEP_LANE(LANE) \
  `LOCKSTEP_CHECK(`"LANE.sts_rx_up`", u_now.LANE.sts_rx_up, u_reference.LANE.sts_rx_up) \
  `LOCKSTEP_CHECK(`"LANE.sts_rx_toggle`", u_now.LANE.sts_rx_toggle, u_reference.LANE.sts_rx_toggle) \
  `LOCKSTEP_CHECK(`"LANE.sts_rx_lock`", u_now.LANE.sts_rx_lock, u_reference.LANE.sts_rx_lock) \
  `LOCKSTEP_CHECK(`"LANE.sts_aligned`", u_now.LANE.sts_aligned, u_reference.LANE.sts_aligned) \
  `LOCKSTEP_CHECK(`"LANE.sts_coding`", u_now.LANE.sts_coding, u_reference.LANE.sts_coding) \
  `LOCKSTEP_CHECK(`"LANE.sts_protocol`", u_now.LANE.sts_protocol, u_reference.LANE.sts_protocol) \
  `LOCKSTEP_CHECK(`"LANE.sts_rate`", u_now.LANE.sts_rate, u_reference.LANE.sts_rate) \
  `LOCKSTEP_CHECK(`"LANE.sts_code_errors`", u_now.LANE.sts_code_errors, u_reference.LANE.sts_code_errors) \
  `LOCKSTEP_CHECK(`"LANE.sts_disp_errors`", u_now.LANE.sts_disp_errors, u_reference.LANE.sts_disp_errors) \
  `LOCKSTEP_CHECK(`"LANE.sts_overflows`", u_now.LANE.sts_overflows, u_reference.LANE.sts_overflows) \
  `LOCKSTEP_CHECK(`"LANE.rd_data`", u_now.LANE.rd_data, u_reference.LANE.rd_data) \
  `LOCKSTEP_CHECK(`"LANE.rd_valid`", u_now.LANE.rd_valid, u_reference.LANE.rd_valid) \
  `LOCKSTEP_CHECK(`"LANE.rd_count`", u_now.LANE.rd_count, u_reference.LANE.rd_count) \
  `LOCKSTEP_CHECK(`"LANE.scan_out`", u_now.LANE.scan_out, u_reference.LANE.scan_out) \
  `LOCKSTEP_CHECK(`"LANE.cfg_coding`", u_now.LANE.cfg_coding, u_reference.LANE.cfg_coding) \
  `LOCKSTEP_CHECK(`"LANE.cfg_protocol`", u_now.LANE.cfg_protocol, u_reference.LANE.cfg_protocol) \
  `LOCKSTEP_CHECK(`"LANE.cfg_rate`", u_now.LANE.cfg_rate, u_reference.LANE.cfg_rate) \
  `LOCKSTEP_CHECK(`"LANE.seq_rx_reset`", u_now.LANE.seq_rx_reset, u_reference.LANE.seq_rx_reset) \
  `LOCKSTEP_CHECK(`"LANE.seq_rd_clear`", u_now.LANE.seq_rd_clear, u_reference.LANE.seq_rd_clear) \
  `LOCKSTEP_CHECK(`"LANE.rd_pop`", u_now.LANE.rd_pop, u_reference.LANE.rd_pop)

`define LOCKSTEP_BUS \
  `LOCKSTEP_CHECK("hreadyout", hreadyout, reference_hreadyout) \
  `LOCKSTEP_CHECK("hresp", hresp, reference_hresp) \
  `LOCKSTEP_CHECK("hrdata", hrdata, reference_hrdata) \
  `LOCKSTEP_CHECK("irq", irq, reference_irq)

// Stands in for lal_top under the bench: the current RTL (now_lal_top) drives the ports, the reference release
// (LOCKSTEP_REFERENCE_TOP, its renamed copy) runs beside it on the same inputs, and the run stops at the first edge
// where the two differ. The release's name comes from +lockstep_release for the messages.
module lal_top #(
  parameter int ROT_POSITIONS = 32
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         rxclk0,
  input  logic         rxclk1,
  input  logic         rxclk2,
  input  logic         rxclk3,
  input  logic [39:0]  rx_data0,
  input  logic [39:0]  rx_data1,
  input  logic [39:0]  rx_data2,
  input  logic [39:0]  rx_data3,
  input  logic         rx_lock0,
  input  logic         rx_lock1,
  input  logic         rx_lock2,
  input  logic         rx_lock3,
  output logic         pkt_valid,
  output logic [255:0] pkt_data,
  output logic [31:0]  pkt_be,
  output logic         pkt_sop,
  output logic         pkt_eop,
  input  logic         pkt_ready,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  now_lal_top #(
    .ROT_POSITIONS (ROT_POSITIONS)
  ) u_now (.*);

  // reference outputs
  logic         reference_pkt_valid;
  logic [255:0] reference_pkt_data;
  logic [31:0]  reference_pkt_be;
  logic         reference_pkt_sop;
  logic         reference_pkt_eop;
  logic         reference_hreadyout;
  logic         reference_hresp;
  logic [31:0]  reference_hrdata;
  logic         reference_irq;
  logic [9:0]   reference_scan_out;

  `LOCKSTEP_REFERENCE_TOP #(
    .ROT_POSITIONS (ROT_POSITIONS)
  ) u_reference (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .rxclk0    (rxclk0),
    .rxclk1    (rxclk1),
    .rxclk2    (rxclk2),
    .rxclk3    (rxclk3),
    .rx_data0  (rx_data0),
    .rx_data1  (rx_data1),
    .rx_data2  (rx_data2),
    .rx_data3  (rx_data3),
    .rx_lock0  (rx_lock0),
    .rx_lock1  (rx_lock1),
    .rx_lock2  (rx_lock2),
    .rx_lock3  (rx_lock3),
    .pkt_valid (reference_pkt_valid),
    .pkt_data  (reference_pkt_data),
    .pkt_be    (reference_pkt_be),
    .pkt_sop   (reference_pkt_sop),
    .pkt_eop   (reference_pkt_eop),
    .pkt_ready (pkt_ready),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (reference_hreadyout),
    .hresp     (reference_hresp),
    .hrdata    (reference_hrdata),
    .irq       (reference_irq),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (reference_scan_out)
  );

  // edge counts
  longint core_cycles = 0;
  longint bus_cycles = 0;
  longint lane_cycles [4] = '{default: 0};
  longint compared_core = 0;
  longint compared_bus = 0;
  longint compared_lane = 0;
  int differences = 0;

  // Comparison starts with the first fall of each reset. The bench lowers both resets before any clock edge,
  // so no edge goes uncompared after power-up.
  bit core_armed = 0;
  bit bus_armed = 0;

  always @(negedge rst_n) begin
    core_armed = 1;
  end

  always @(negedge hresetn) begin
    bus_armed = 1;
  end

  string release_name;

  initial begin
    if (!$value$plusargs("lockstep_release=%s", release_name)) begin
      $fatal(1, "lock-step: no +lockstep_release names the reference");
    end
  end

  function automatic void differ(string where, string name, int width, string now_value, string reference_value);
    $display("LOCKSTEP DIFF %s: %s is %0d'h%s, Release %s has %0d'h%s", where, name, width, now_value, release_name, width,
             reference_value);
    differences++;
  endfunction

  function automatic void stop_on_difference();
    if (differences != 0) begin
      $fatal(1, "lock-step: the current RTL and Release %s differ", release_name);
    end
  endfunction

  // Every signal is compared at both edges of its clock. A bench check that stops the run at a rising edge may run
  // ahead of this block at that edge, so the falling edge before it compares a registered output first. Cycle N
  // counts the rising edges of clk_core before the compared edge, as the bench's core_cycles does.

  // top outputs and every lane port on the core clock
  always @(posedge clk_core or negedge clk_core) begin
    string where;
    if (core_armed) begin
      where = $sformatf("core cycle %0d %s (%0.3f ns)", core_cycles, clk_core ? "rising" : "falling", $realtime);
      `LOCKSTEP_CHECK("pkt_valid", pkt_valid, reference_pkt_valid)
      `LOCKSTEP_CHECK("pkt_data", pkt_data, reference_pkt_data)
      `LOCKSTEP_CHECK("pkt_be", pkt_be, reference_pkt_be)
      `LOCKSTEP_CHECK("pkt_sop", pkt_sop, reference_pkt_sop)
      `LOCKSTEP_CHECK("pkt_eop", pkt_eop, reference_pkt_eop)
      `LOCKSTEP_CHECK("scan_out", scan_out, reference_scan_out)
      `LOCKSTEP_BUS
      `LOCKSTEP_LANE(u_lane0)
      `LOCKSTEP_LANE(u_lane1)
      `LOCKSTEP_LANE(u_lane2)
      `LOCKSTEP_LANE(u_lane3)
      compared_core++;
      stop_on_difference();
    end
    if (clk_core) begin
      core_cycles++;
    end
  end

  // bus outputs on the bus clock
  always @(posedge hclk or negedge hclk) begin
    string where;
    if (bus_armed) begin
      where = $sformatf("hclk cycle %0d %s (%0.3f ns, core cycle %0d)", bus_cycles, hclk ? "rising" : "falling", $realtime,
                        core_cycles);
      `LOCKSTEP_BUS
      compared_bus++;
      stop_on_difference();
    end
    if (hclk) begin
      bus_cycles++;
    end
  end

  // each lane's ports again on its own receive clock
  `define LOCKSTEP_RX(INDEX, CLOCK, LANE) \
  always @(posedge CLOCK or negedge CLOCK) begin \
    string where; \
    if (core_armed) begin \
      where = $sformatf("%s cycle %0d %s (%0.3f ns, core cycle %0d)", `"CLOCK`", lane_cycles[INDEX], \
                        CLOCK ? "rising" : "falling", $realtime, core_cycles); \
      `LOCKSTEP_LANE(LANE) \
      compared_lane++; \
      stop_on_difference(); \
    end \
    if (CLOCK) begin \
      lane_cycles[INDEX]++; \
    end \
  end

  `LOCKSTEP_RX(0, rxclk0, u_lane0)
  `LOCKSTEP_RX(1, rxclk1, u_lane1)
  `LOCKSTEP_RX(2, rxclk2, u_lane2)
  `LOCKSTEP_RX(3, rxclk3, u_lane3)

  final begin
    if (differences != 0) begin
      $display("LOCKSTEP FAIL: %0d %s at the first differing edge", differences,
               differences == 1 ? "signal differs" : "signals differ");
    end else if (compared_core == 0 || compared_bus == 0) begin
      $display("LOCKSTEP FAIL: nothing compared (%0d clk_core and %0d hclk edges)", compared_core, compared_bus);
    end else begin
      $display("LOCKSTEP PASS: no difference at %0d clk_core, %0d hclk and %0d rxclk edges", compared_core,
               compared_bus, compared_lane);
    end
  end

endmodule
