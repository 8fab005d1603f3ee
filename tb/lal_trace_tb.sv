`timescale 1ns / 1ps

// the probe top with a cycle trace of the read path
module lal_trace_tb;

  lal_probe_tb probe ();

  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  // causes of a read slot, in the order in which a lost slot is charged
  localparam int CAUSE_READ = 0;
  localparam int CAUSE_BOUNDARY = 1;
  localparam int CAUSE_HOLD = 2;
  localparam int CAUSE_LEAVING = 3;
  localparam int CAUSE_DISCARDING = 4;
  localparam int CAUSE_DRAIN = 5;
  localparam int CAUSE_CREDIT = 6;
  localparam int CAUSE_EMPTY = 7;
  localparam int CAUSES = 8;

  longint slots = 0;
  longint charged [4][CAUSES];
  longint raised [4][CAUSES];
  longint group_pops = 0;
  longint completes = 0;
  longint boundaries = 0;
  longint merge_steps = 0;
  longint merge_steps_empty = 0;
  longint merge_steps_closed = 0;
  longint busy_steps = 0;
  longint busy_steps_empty = 0;
  longint second_steps = 0;
  longint third_steps = 0;
  longint merge_holds = 0;
  longint bus_beats = 0;
  longint first_cycle = -1;
  longint last_cycle = -1;
  logic [8:0] first_count [4];
  logic [8:0] last_count [4];

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int cause = 0; cause < CAUSES; cause++) begin
        charged[lane][cause] = 0;
        raised[lane][cause] = 0;
      end
    end
  end

  function automatic string padded(string text, int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  logic [3:0] rd_pop;
  logic [3:0] active;
  logic [3:0] available;
  logic [3:0] credit;
  logic [3:0] complete_places;
  logic       boundary;
  logic       hold;
  logic       leaving;
  logic       discarding;
  logic       drain;
  logic [8:0] rd_count [4];

  assign rd_pop = {probe.tb.dut.u_reader3.rd_pop, probe.tb.dut.u_reader2.rd_pop, probe.tb.dut.u_reader1.rd_pop,
                   probe.tb.dut.u_reader0.rd_pop};
  assign available = {probe.tb.dut.u_reader3.available, probe.tb.dut.u_reader2.available,
                      probe.tb.dut.u_reader1.available, probe.tb.dut.u_reader0.available};
  assign credit = {probe.tb.dut.u_reader3.credit, probe.tb.dut.u_reader2.credit, probe.tb.dut.u_reader1.credit,
                   probe.tb.dut.u_reader0.credit};
  assign rd_count = '{probe.tb.dut.u_reader0.rd_count, probe.tb.dut.u_reader1.rd_count,
                      probe.tb.dut.u_reader2.rd_count, probe.tb.dut.u_reader3.rd_count};
  assign active = probe.tb.dut.u_deskew.active;
  assign complete_places = |active ? probe.tb.dut.u_deskew.held_after & ~probe.tb.dut.u_deskew.held_before : 4'd0;

  // the terms of read_skip
  assign boundary = |probe.tb.dut.u_deskew.boundary;
  assign hold = probe.tb.dut.u_deskew.ready && !probe.tb.dut.u_deskew.group_pop;
  assign leaving = probe.tb.dut.u_deskew.leaving;
  assign discarding = probe.tb.dut.u_deskew.any_discarding;
  assign drain = probe.tb.dut.u_deskew.drain_q;

  // a slot is the read of the next cycle, decided in this one; counted while every lane is up in the measurement
  always @(negedge probe.tb.clk_core) begin
    longint cycle;
    string step;
    string bus;
    cycle = probe.tb.core_cycles;

    if (probe.tb.latency_on && probe.tb.dut.lane_up == 4'hF) begin
      if (first_cycle < 0) begin
        first_cycle = cycle;
        first_count = rd_count;
      end
      last_cycle = cycle;
      last_count = rd_count;
      slots++;
      for (int lane = 0; lane < 4; lane++) begin
        bit causes [CAUSES];
        bit taken;
        causes[CAUSE_READ] = active[lane] && available[lane] && credit[lane] && !probe.tb.dut.u_deskew.read_skip[lane];
        causes[CAUSE_BOUNDARY] = boundary;
        causes[CAUSE_HOLD] = hold;
        causes[CAUSE_LEAVING] = leaving;
        causes[CAUSE_DISCARDING] = discarding;
        causes[CAUSE_DRAIN] = drain;
        causes[CAUSE_CREDIT] = !credit[lane];
        causes[CAUSE_EMPTY] = !available[lane];
        taken = 0;
        for (int cause = 0; cause < CAUSES; cause++) begin
          raised[lane][cause] += causes[cause];
          if (causes[cause] && !taken) begin
            charged[lane][cause]++;
            taken = 1;
          end
        end
      end
      group_pops += probe.tb.dut.u_deskew.group_pop;
      completes += |complete_places;
      boundaries += boundary;
      merge_holds += probe.tb.dut.u_merge.merge_valid && !probe.tb.dut.u_merge.merge_ready;
      bus_beats += probe.tb.pkt_valid && probe.tb.pkt_ready;
      if (probe.tb.dut.u_rotator.merge_step) begin
        merge_steps++;
        merge_steps_empty += !probe.tb.dut.u_rotator.emit;
        merge_steps_closed += !probe.tb.dut.u_rotator.open_q;
        second_steps += probe.tb.dut.u_rotator.next_busy;
      end
      if (probe.tb.dut.u_rotator.busy_step) begin
        busy_steps++;
        busy_steps_empty += !probe.tb.dut.u_rotator.emit;
        third_steps += probe.tb.dut.u_rotator.next_busy;
      end
    end

    // merge step: packet open, emits, second step follows, and the merged beat's data bytes, closes and starts
    if (cycle >= trace_from && cycle <= trace_to) begin
      if (probe.tb.dut.u_rotator.merge_step) begin
        step = $sformatf("M%s%s%s d%0d c%0d s%0d", probe.tb.dut.u_rotator.open_q ? "o" : "-",
                         probe.tb.dut.u_rotator.emit ? "e" : "-", probe.tb.dut.u_rotator.next_busy ? "2" : "-",
                         $countones(probe.tb.dut.u_merge.merge_is_data), $countones(probe.tb.dut.u_merge.merge_close),
                         $countones(probe.tb.dut.u_merge.merge_start));
      end else if (probe.tb.dut.u_rotator.busy_step) begin
        step = $sformatf("B-%s%s", probe.tb.dut.u_rotator.emit ? "e" : "-", probe.tb.dut.u_rotator.next_busy ? "3" : "-");
      end else begin
        step = "-";
      end
      bus = "-";
      if (probe.tb.pkt_valid && probe.tb.pkt_ready) begin
        bus = $sformatf("beat%s%s", probe.tb.pkt_sop ? " sop" : "", probe.tb.pkt_eop ? " eop" : "");
      end
      $display("TRACE %6d  %b  %b%b%b%b%b  %b  %0d  %s %s %s %3d %3d %3d %3d", cycle, rd_pop,
               boundary, hold, leaving, discarding, drain, complete_places, probe.tb.dut.u_deskew.group_pop,
               padded(step, 16), padded(probe.tb.dut.u_merge.merge_valid && !probe.tb.dut.u_merge.merge_ready ? "hold" : "-", 4),
               padded(bus, 13), rd_count[0], rd_count[1], rd_count[2], rd_count[3]);
    end
  end

  final begin
    $display("TRACE COUNT cycles %0d to %0d, %0d slots", first_cycle, last_cycle, slots);
    for (int lane = 0; lane < 4; lane++) begin
      $display("TRACE SLOTS lane %0d: read %0d, boundary %0d, hold %0d, leaving %0d, discarding %0d, drain %0d, credit %0d, empty %0d; rd_count %0d to %0d",
               lane, charged[lane][CAUSE_READ], charged[lane][CAUSE_BOUNDARY], charged[lane][CAUSE_HOLD],
               charged[lane][CAUSE_LEAVING], charged[lane][CAUSE_DISCARDING], charged[lane][CAUSE_DRAIN],
               charged[lane][CAUSE_CREDIT], charged[lane][CAUSE_EMPTY], first_count[lane], last_count[lane]);
      $display("TRACE TERMS lane %0d: boundary %0d, hold %0d, leaving %0d, discarding %0d, drain %0d, credit %0d, empty %0d",
               lane, raised[lane][CAUSE_BOUNDARY], raised[lane][CAUSE_HOLD], raised[lane][CAUSE_LEAVING],
               raised[lane][CAUSE_DISCARDING], raised[lane][CAUSE_DRAIN], raised[lane][CAUSE_CREDIT],
               raised[lane][CAUSE_EMPTY]);
    end
    $display("TRACE BEATS completed %0d, with data and control %0d, popped %0d, merge steps %0d (emitting nothing %0d, with no packet open %0d), second steps %0d, busy steps %0d (emitting nothing %0d), third steps %0d, merge holds %0d, bus beats %0d",
             completes, boundaries, group_pops, merge_steps, merge_steps_empty, merge_steps_closed, second_steps,
             busy_steps, busy_steps_empty, third_steps, merge_holds, bus_beats);
  end

endmodule
