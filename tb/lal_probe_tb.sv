`timescale 1ns / 1ps

// the testbench with probes into the design, for the runs that measure inside it
module lal_probe_tb;

  lal_tb tb ();

  bit presenting;

  // every group head holds an align entry: the group presents a set, and pops it unless it waits
  assign presenting = tb.dut.u_deskew.ready && tb.dut.u_deskew.any_align && tb.dut.u_deskew.all_align;

  initial begin
    tb.probe_on = 1;
  end

  always @(negedge tb.clk_core) begin
    tb.probe_core(tb.dut.lane_up, tb.dut.u_deskew.group_mask, presenting, tb.dut.u_deskew.group_pop,
                  tb.dut.u_deskew.head_align, tb.dut.u_deskew.in_hold);
    tb.probe_read(0, tb.dut.u_lane0.read_enable, tb.dut.u_lane0.rd_valid, tb.dut.u_lane0.rd_data);
    tb.probe_read(1, tb.dut.u_lane1.read_enable, tb.dut.u_lane1.rd_valid, tb.dut.u_lane1.rd_data);
    tb.probe_read(2, tb.dut.u_lane2.read_enable, tb.dut.u_lane2.rd_valid, tb.dut.u_lane2.rd_data);
    tb.probe_read(3, tb.dut.u_lane3.read_enable, tb.dut.u_lane3.rd_valid, tb.dut.u_lane3.rd_data);
  end

  always @(negedge tb.clk_core) begin
    tb.probe_offer(tb.dut.lane_up, tb.dut.u_deskew.set_passed, tb.dut.u_deskew.join_ready_q, tb.dut.u_deskew.deskew_state,
                   tb.dut.u_deskew.ev_joined);
  end

endmodule
