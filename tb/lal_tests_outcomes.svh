  // beats on the bus
  longint taken_beats = 0;
  longint single_beats = 0;
  longint gapped_beats = 0;

  function automatic bit enables_gapped(logic [31:0] enables);
    return ((enables + (enables & -enables)) & enables) != 0;
  endfunction

  // judged half a cycle before the edge that takes the beat, so that it reports ahead of the scoreboard
  always @(negedge clk_core) begin
    if (bus_monitor_on && rst_n === 1'b1 && pkt_valid === 1'b1 && pkt_ready === 1'b1) begin
      if (pkt_be === 32'd0) begin
        fail($sformatf("empty beat: a beat with no enabled byte is taken (pkt_sop %b, pkt_eop %b)", pkt_sop, pkt_eop));
      end
      taken_beats++;
      single_beats += pkt_sop && pkt_eop;
      gapped_beats += enables_gapped(pkt_be);
    end
  end

  // lanes leave in mid-packet, all of them with a packet open, and framing errors cut short packets, under a sink
  // that drops out at random
  task automatic empty_beat_cases(inout lal_link link);
    int filler [4] = '{0, 1, 0, 2};
    int order [4];
    longint taken_before;
    longint single_before;
    longint gapped_before;
    logic [31:0] status;
    note("beats that could be left without a data byte");
    link = traffic_link("empty-beats", 1, 0, 3, 7, 120, 128);
    switch_all(link, filler, -1);
    wait_group(4'hF, link, 8000);
    wait_packets(2, 4000);
    taken_before = taken_beats;
    single_before = single_beats;
    gapped_before = gapped_beats;
    ready_percent = 70;

    // one lane after another stops inside a packet until one is left
    for (int round = 0; round < 4; round++) begin
      shuffle(order);
      for (int count = 0; count < 3; count++) begin
        note($sformatf("lane %0d stops inside a packet", order[count]));
        while (link.between_packets()) begin
          cycles(1);
        end
        cycles(rng.range(0, 8));
        scoreboard.allow_leave(order[count]);
        rx_running[order[count]] = 0;
        wait_sequencer(order[count], SEQ_DOWN, 200);
        wait_packets(3, 6000);
      end
      for (int count = 0; count < 3; count++) begin
        connect_lane(order[count], link, 0);
        clock_lane(order[count], link.rate);
        scoreboard.forbid_leave(order[count]);
      end
      wait_group(4'hF, link, 8000);
      wait_packets(2, 4000);
    end

    // every lane stops with a long packet open; its last beat waits for the lanes to come back
    for (int round = 0; round < 2; round++) begin
      note("every lane stops inside a packet");
      while (!link.between_packets()) begin
        cycles(1);
      end
      link.lengths.push_back(rng.range(2000, 3000));
      while (link.data_left < 1000) begin
        cycles(1);
      end
      cycles(rng.range(10, 40));
      for (int lane = 0; lane < 4; lane++) begin
        scoreboard.allow_leave(lane);
        rx_running[lane] = 0;
        cycles(rng.range(0, 3));
      end
      for (int lane = 0; lane < 4; lane++) begin
        wait_sequencer(lane, SEQ_DOWN, 200);
      end
      cycles(300);
      for (int lane = 0; lane < 4; lane++) begin
        connect_lane(lane, link, filler[lane]);
        clock_lane(lane, link.rate);
        scoreboard.forbid_leave(lane);
      end
      wait_group(4'hF, link, 8000);
      wait_packets(3, 6000);
    end

    // Lane 3 opens a packet at merged byte 25 and stops inside it. The packet's last data byte is lane 3's byte 7, so
    // every later window waits for the next present byte, and the end code on lane 0 then decides a window that holds
    // no data byte, which must not be sent.
    note("lane 3 stops inside a packet whose last data byte it carries");
    // idles and a running sink empty the buffers first, because a lane that goes down drops what it holds
    ready_percent = 100;
    pause_traffic(link);
    cycles(400);
    reg_read(lane_status(3), status);
    if (status[24:16] > 8) begin
      fail($sformatf("lane 3 still holds %0d entries with the link idle", status[24:16]));
    end
    link.traffic = 1;
    while (!link.between_packets()) begin
      cycles(1);
    end
    scoreboard.allow_leave(3);
    link.offsets.push_back(25);
    link.lengths.push_back(32 * 24 + 7);
    link.marked_packet = link.packets;
    transmitter[3].watch = MARK_START;
    transmitter[3].watch_words = 20;
    while (rx_running[3]) begin
      cycles(1);
    end
    transmitter[3].watch_words = 0;
    wait_sequencer(3, SEQ_DOWN, 200);
    wait_packets(2, 4000);
    connect_lane(3, link, 0);
    clock_lane(3, link.rate);
    scoreboard.forbid_leave(3);
    wait_group(4'hF, link, 8000);
    wait_packets(2, 4000);
    ready_percent = 70;

    // packets of the start block's seven bytes alone: a bad header on the next block closes them
    for (int lane = 0; lane < 4; lane++) begin
      note($sformatf("short packets from lane %0d cut by a bad header on lane %0d", lane, (lane + 1) % 4));
      while (!link.between_packets()) begin
        cycles(1);
      end
      for (int i = 0; i < 3; i++) begin
        link.offsets.push_back(8 * lane + 1);
        link.lengths.push_back(31);
      end
      link.fault_queue[(lane + 1) % 4].push_back(FAULT_HEADER_DATA);
      link.fault_queue[(lane + 1) % 4].push_back(FAULT_HEADER_DATA);
      wait_faults(link, 8000);
      while (link.lengths.size() > 0) begin
        cycles(10);
      end
      wait_packets(2, 4000);
    end
    ready_percent = 100;

    $display("empty beats: %0d beats taken, %0d with start and end, %0d with gaps between their enables",
             taken_beats - taken_before, single_beats - single_before, gapped_beats - gapped_before);
    if (single_beats == single_before || gapped_beats == gapped_before) begin
      fail("empty beats: the case never sent a one-beat packet or a beat with absent lanes");
    end
  endtask

  // IRQ_STATUS against the counters: each round makes events while the driver clears IRQ_STATUS, then reads GROUP,
  // LANE_EVENTS and LANE_STATUS right behind the clear in one pipelined run. An event counted after those reads, a lane
  // that joins after its status read showed it outside the group, or a group formed after GROUP read no member, was made
  // after the clear and must leave its bit set.
  task automatic irq_event_rounds(lal_link link);
    logic [31:0] cleared_group;
    logic [31:0] cleared_events [4];
    logic [31:0] cleared_status [4];
    logic [31:0] group;
    logic [31:0] events [4];
    logic [31:0] status;
    logic [13:0] clear_mask;
    logic [13:0] expected;
    logic [3:0] leaving;
    int kind;
    int restarted;
    int first_read;
    int checked [5] = '{default: 0};
    note("IRQ_STATUS clears among events");
    clear_counts();
    for (int round = 0; round < 36; round++) begin
      kind = round % 6;
      restarted = kind == 0 || kind == 1 || kind == 5 ? rng.range(0, 3) : -1;
      leaving = restarted >= 0 ? 4'd1 << restarted : 4'd0;

      // faults the link places at its next align set or data block
      if (kind == 2 || kind == 5) begin
        int lane;
        lane = restarted >= 0 ? (restarted + 1 + rng.range(0, 2)) % 4 : rng.range(0, 3);
        link.fault_queue[lane].push_back(FAULT_ALIGN_SET);
        leaving[lane] = 1'b1;
      end
      if (kind == 3) begin
        int pair [4];
        shuffle(pair);
        link.fault_queue[pair[0]].push_back(FAULT_ALIGN_SET);
        link.fault_queue[pair[1]].push_back(FAULT_ALIGN_SET);
        leaving = 4'hF;
      end
      if (kind == 4 || kind == 5) begin
        for (int i = 0; i < rng.range(1, 3); i++) begin
          link.fault_queue[rng.range(0, 3)].push_back(FAULT_HEADER_DATA);
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (leaving[lane]) begin
          scoreboard.allow_leave(lane);
        end
      end
      // a tie at the set empties the group, and the clear comes at most 30 cycles after that
      if (kind == 3) begin
        longint start;
        start = core_cycles;
        do begin
          reg_read(REG_GROUP, group);
          if (core_cycles - start > 2000) begin
            fail($sformatf("IRQ round %0d: align sets corrupted on two lanes never emptied the group (GROUP %08h)", round,
                           group));
          end
        end while (group[3:0] != 0);
        cycles(rng.range(0, 30));
      end else begin
        cycles(rng.range(0, 120));
      end

      // restart, idle cycles, clear, reads, restart
      clear_mask = rng.chance(60) ? 14'h3FFF : 14'(rng.next());
      ahb_ops.delete();
      if (kind == 0) begin
        ahb_ops.push_back(ahb_op(1, lane_cmd(restarted), 32'd1));
      end
      repeat (rng.range(0, kind == 0 ? 60 : 4)) begin
        ahb_ops.push_back(ahb_op(0, REG_ID, 32'd0, 3'd2, TRANS_IDLE));
      end
      ahb_ops.push_back(ahb_op(1, REG_IRQ_STATUS, {18'd0, clear_mask}));
      first_read = ahb_ops.size();
      ahb_ops.push_back(ahb_op(0, REG_GROUP, 32'd0));
      for (int lane = 0; lane < 4; lane++) begin
        ahb_ops.push_back(ahb_op(0, lane_events(lane), 32'd0));
      end
      for (int lane = 0; lane < 4; lane++) begin
        ahb_ops.push_back(ahb_op(0, lane_status(lane), 32'd0));
      end
      if (kind == 1 || kind == 5) begin
        ahb_ops.push_back(ahb_op(1, lane_cmd(restarted), 32'd1));
      end
      ahb_run();
      foreach (ahb_ops[i]) begin
        if (ahb_ops[i].error) begin
          fail($sformatf("IRQ round %0d: transfer %0d to %03h got ERROR", round, i, ahb_ops[i].address));
        end
      end
      cleared_group = ahb_ops[first_read].rdata;
      for (int lane = 0; lane < 4; lane++) begin
        cleared_events[lane] = ahb_ops[first_read + 1 + lane].rdata;
        cleared_status[lane] = ahb_ops[first_read + 5 + lane].rdata;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (leaving[lane]) begin
          scoreboard.forbid_leave(lane);
        end
      end

      // the lanes settle, then the counters and the status are read
      wait_faults(link, 8000);
      if (leaving != 0) begin
        wait_sets(link, 2);
      end
      wait_group(4'hF, link, 8000);
      reg_read(REG_GROUP, group);
      for (int lane = 0; lane < 4; lane++) begin
        reg_read(lane_events(lane), events[lane]);
      end
      hcycles(8);
      reg_read(REG_IRQ_STATUS, status);

      expected = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (events[lane][7:0] != cleared_events[lane][7:0]) begin
          expected[lane] = 1'b1;
          checked[0]++;
        end
        if (events[lane][15:8] != cleared_events[lane][15:8]) begin
          expected[8 + lane] = 1'b1;
          checked[2]++;
        end
        if (cleared_status[lane][5:4] != DESKEW_GROUP && group[lane]) begin
          expected[4 + lane] = 1'b1;
          checked[1]++;
        end
      end
      if (cleared_group[3:0] == 0 && group[3:0] != 0) begin
        expected[12] = 1'b1;
        checked[3]++;
      end
      if (group[31:16] != cleared_group[31:16]) begin
        expected[13] = 1'b1;
        checked[4]++;
      end
      expected &= clear_mask;
      if ((expected & ~status[13:0]) != 0) begin
        fail($sformatf("IRQ round %0d: bits %04h lost after the clear of %04h (IRQ_STATUS %08h; GROUP %08h then %08h; LANE_EVENTS %08h %08h %08h %08h then %08h %08h %08h %08h)",
                       round, expected & ~status[13:0], clear_mask, status, cleared_group, group, cleared_events[0],
                       cleared_events[1], cleared_events[2], cleared_events[3], events[0], events[1], events[2],
                       events[3]));
      end
    end
    $display("IRQ rounds: bits checked after a clear: %0d lane-down, %0d join, %0d alignment loss, %0d group formed, %0d framing",
             checked[0], checked[1], checked[2], checked[3], checked[4]);
    for (int i = 0; i < 5; i++) begin
      if (checked[i] < 3) begin
        fail($sformatf("IRQ rounds: event kind %0d was seen after a clear only %0d times", i, checked[i]));
      end
    end
  endtask

  // a command or clear with hresetn or rst_n asserted offset hclk cycles after the edge before its address phase
  task automatic write_under_reset(logic [11:0] address, logic [31:0] wdata, bit core, int offset, real length,
                                   output bit aborted, output logic error, output int waits);
    fork
      begin
        ahb_ops.delete();
        ahb_ops.push_back(ahb_op(1, address, wdata));
        ahb_run();
      end
      begin
        @(posedge hclk);
        hcycles(offset);
        #0.3;
        if (core) begin
          rst_n = 1'b0;
          scoreboard.abort();
          #(length);
          rst_n = 1'b1;
        end else begin
          hresetn = 1'b0;
          irq_enable_shadow = '0;
          #(length);
          // released just after an edge, as the system does
          @(posedge hclk);
          #0.5;
          hresetn = 1'b1;
        end
      end
    join
    aborted = ahb_ops[0].aborted;
    error = ahb_ops[0].error;
    waits = ahb_ops[0].waits;
    hcycles(6);
  endtask

  task automatic lanes_up(lal_link link, logic [3:0] mask);
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        reg_write(lane_cfg(lane), cfg_value(link, 1));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        wait_sequencer(lane, SEQ_UP, 2000);
      end
    end
  endtask

  // counts on lanes 0 and 1 in both halves of LANE_ERRORS and in the restarts of LANE_EVENTS, frozen by a disable
  task automatic frozen_counts(lal_link link, output logic [31:0] errors [2], output logic [31:0] events [2]);
    lanes_up(link, 4'b0011);
    // gap faults wait for a gap after a packet, and an idle link has none of its own
    link.gap_left = 1 << 30;
    for (int lane = 0; lane < 2; lane++) begin
      repeat (rng.range(1, 3)) link.fault_queue[lane].push_back(FAULT_CODE_GAP);
      repeat (rng.range(1, 3)) link.fault_queue[lane].push_back(FAULT_DISPARITY_GAP);
    end
    wait_faults(link, 4000);
    for (int lane = 0; lane < 2; lane++) begin
      reg_write(lane_cfg(lane), cfg_value(link, 0));
    end
    for (int lane = 0; lane < 2; lane++) begin
      wait_sequencer(lane, SEQ_DOWN, 400);
      reg_read(lane_errors(lane), errors[lane]);
      reg_read(lane_events(lane), events[lane]);
      if (errors[lane][15:0] == 0 || errors[lane][31:16] == 0 || events[lane][7:0] == 0) begin
        fail($sformatf("lane %0d has no counts to clear (LANE_ERRORS %08h, LANE_EVENTS %08h)", lane, errors[lane],
                       events[lane]));
      end
    end
  endtask

  // a LANE_CMD restart and the LANE_ERRORS and LANE_EVENTS clears of lane 0, with hresetn or rst_n asserted in each cycle
  // of the access and in the cycles after it. hresetn lasts 2 us for the restart, so that a restart done before it
  // has brought the lane up again when the reset value of LANE_CFG takes it down, and the count tells the two apart
  task automatic reset_in_flight(lal_link link);
    string reset_name;
    string outcomes;
    bit aborted;
    logic error;
    int waits;
    int reference_waits;
    logic [31:0] value;
    logic [31:0] errors [2];
    logic [31:0] events [2];
    logic [31:0] errors_after [2];
    logic [31:0] events_after [2];
    note("commands and clears in flight when a reset asserts");
    watchdog_ns = $realtime - test_start_ns + 1500000.0;
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.allow_leave(lane);
    end
    lanes_up(link, 4'b0001);
    reg_access_waits(1, lane_cmd(0), 32'd1, 3'd2, TRANS_NONSEQ, value, error, reference_waits);
    if (error) begin
      fail("a restart command of lane 0 with no reset got ERROR");
    end
    for (int core = 0; core < 2; core++) begin
      reset_name = core ? "rst_n" : "hresetn";

      // restart command
      outcomes = "";
      for (int offset = 0; offset <= reference_waits + 4; offset++) begin
        int restarts_before;
        int delta;
        lanes_up(link, 4'b0001);
        reg_read(lane_events(0), value);
        restarts_before = value[7:0];
        write_under_reset(lane_cmd(0), 32'd1, core, offset, core ? 8 * core_period : 2000.0, aborted, error, waits);
        if (core) begin
          wait_sequencer(0, SEQ_UP, 2000);
          reg_read(lane_events(0), value);
          if (value != 0) begin
            fail($sformatf("restart with rst_n %0d cycles in: LANE_EVENTS of lane 0 reads %08h once the lane is up again",
                           offset, value));
          end
          outcomes = {outcomes, $sformatf(" %0d:%s/%0d", offset, error ? "ERROR" : "OKAY", waits)};
        end else begin
          wait_sequencer(0, SEQ_DOWN, 400);
          reg_read(lane_events(0), value);
          delta = value[7:0] - restarts_before;
          if (delta != 1 && delta != 2) begin
            fail($sformatf("restart with hresetn %0d cycles in: %0d restarts counted, expected 1 (not done) or 2 (done)",
                           offset, delta));
          end
          outcomes = {outcomes, $sformatf(" %0d:%s%s", offset, delta == 2 ? "done" : "none", aborted ? "" : "/ended")};
        end
        if (core && (error ? waits == 0 : offset < reference_waits - 2)) begin
          fail($sformatf("restart with rst_n %0d cycles in: %s after %0d wait states", offset, error ? "ERROR" : "OKAY",
                         waits));
        end
      end
      $display("OUTCOME LANE_CMD restart, %s at cycle:%s", reset_name, outcomes);

      // clears
      for (int kind = 0; kind < 2; kind++) begin
        outcomes = "";
        for (int offset = 0; offset <= reference_waits + 4; offset++) begin
          logic [31:0] target;
          logic [31:0] target_after;
          frozen_counts(link, errors, events);
          write_under_reset(kind ? lane_events(0) : lane_errors(0), 32'd0, core, offset, core ? 8 * core_period : 40.0,
                            aborted, error, waits);
          for (int lane = 0; lane < 2; lane++) begin
            reg_read(lane_errors(lane), errors_after[lane]);
            reg_read(lane_events(lane), events_after[lane]);
          end
          target = kind ? events[0] : errors[0];
          target_after = kind ? events_after[0] : errors_after[0];
          if (core) begin
            if (errors_after[0] != 0 || events_after[0] != 0 || errors_after[1] != 0 || events_after[1] != 0) begin
              fail($sformatf("%s clear with rst_n %0d cycles in: counters of lanes 0 and 1 read %08h %08h %08h %08h",
                             kind ? "LANE_EVENTS" : "LANE_ERRORS", offset, errors_after[0], events_after[0], errors_after[1],
                             events_after[1]));
            end
            if (error ? waits == 0 : offset < reference_waits - 2) begin
              fail($sformatf("%s clear with rst_n %0d cycles in: %s after %0d wait states", kind ? "LANE_EVENTS" : "LANE_ERRORS",
                             offset, error ? "ERROR" : "OKAY", waits));
            end
            outcomes = {outcomes, $sformatf(" %0d:%s/%0d", offset, error ? "ERROR" : "OKAY", waits)};
          end else begin
            if ((target_after != target && target_after != 0) || (kind ? errors_after[0] != errors[0] : events_after[0] != events[0]) ||
                errors_after[1] != errors[1] || events_after[1] != events[1]) begin
              fail($sformatf("%s clear with hresetn %0d cycles in: lane 0 %08h %08h, lane 1 %08h %08h, before %08h %08h, %08h %08h",
                             kind ? "LANE_EVENTS" : "LANE_ERRORS", offset, errors_after[0], events_after[0], errors_after[1],
                             events_after[1], errors[0], events[0], errors[1], events[1]));
            end
            outcomes = {outcomes, $sformatf(" %0d:%s%s", offset, target_after == 0 ? "cleared" : "kept", aborted ? "" : "/ended")};
          end
        end
        $display("OUTCOME %s clear, %s at cycle:%s", kind ? "LANE_EVENTS" : "LANE_ERRORS", reset_name, outcomes);
      end
    end

    // the handshake still serves one restart and one clear after the sweeps
    lanes_up(link, 4'b0001);
    reg_write(lane_events(0), 32'd0);
    reg_write(lane_cmd(0), 32'd1);
    wait_sequencer(0, SEQ_UP, 2000);
    expect_read(lane_events(0), 32'd1, 32'h0000_00FF, "one restart after the reset sweeps");
  endtask
