  // set pops and the holders they offer the join, seen inside the design by the probe top
  logic [3:0] offer_lane_up = '0;
  longint offer_set_pops[$];
  longint offer_made [4] = '{default: -1};
  longint offer_fall [4] = '{default: -1};
  longint offer_rise [4] = '{default: -1};
  logic [1:0] offer_state_after [4] = '{default: DESKEW_OFF};
  bit offer_state_due [4] = '{default: 0};
  int offer_group_down [4] = '{default: 0};
  int offer_joined_down [4] = '{default: 0};

  function automatic void probe_offer(logic [3:0] lane_up, bit set_pop, logic [3:0] join_ready, logic [7:0] states,
                                      logic [3:0] joined);
    if (set_pop) begin
      offer_set_pops.push_back(core_cycles);
      if (offer_set_pops.size() > 16) begin
        void'(offer_set_pops.pop_front());
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (offer_state_due[lane]) begin
        offer_state_after[lane] = states[2 * lane +: 2];
        offer_state_due[lane] = 0;
      end
      if (set_pop && join_ready[lane]) begin
        offer_made[lane] = core_cycles;
        offer_state_due[lane] = 1;
      end
      if (!lane_up[lane] && offer_lane_up[lane]) begin
        offer_fall[lane] = core_cycles;
        offer_group_down[lane] = 0;
        offer_joined_down[lane] = 0;
      end
      if (lane_up[lane] && !offer_lane_up[lane]) begin
        offer_rise[lane] = core_cycles;
      end
      // from the fall to the next rise the lane must never be in GROUP, nor count a join
      if (offer_fall[lane] > offer_rise[lane]) begin
        offer_group_down[lane] += states[2 * lane +: 2] == DESKEW_GROUP;
        offer_joined_down[lane] += joined[lane];
      end
    end
    offer_lane_up = lane_up;
  endfunction

  // the first set pop at or after cycle, or -1
  function automatic longint offer_pop_after(longint cycle);
    foreach (offer_set_pops[i]) begin
      if (offer_set_pops[i] >= cycle) begin
        return offer_set_pops[i];
      end
    end
    return -1;
  endfunction

  // Lane 1 runs four entries ahead of the others in 8b/10b at 2.5 Gbaud, so it holds each set well before the group pops
  // it. Its lock is dropped so that lane_up falls at a chosen cycle round that pop, and the lock-to-fall and hold-to-pop
  // delays are measured again at every attempt. When the fall meets the pop, the lane must go OFF and not join. It is
  // never in GROUP and counts no join, but its align entry is popped with the set. The bus carries the data bytes of
  // that entry (bytes 4 to 7, where a packet starts) in the set's beat and no byte of the lane after it.
  task automatic lane_up_falls_at_join();
    lal_link link;
    int filler [4];
    int offsets [16] = '{0, 0, -1, 0, 1, 0, 0, -2, 0, 2, 0, 0, -1, 0, 1, 0};
    int fall_delay;
    int pop_delay;
    int hits;
    int early;
    int late;
    int unplaced;
    int misses;
    string first_miss;
    logic [31:0] value;
    if (!probe_on) begin
      fail("lane_up at a join: the run needs the probe top lal_probe_tb");
    end
    note("lane_up falling in the pop at which a lane would join");
    watchdog_ns = $realtime - test_start_ns + 400000.0;
    link = traffic_link("lane-up-at-join", 0, 0, 2, 64, 200, 128);
    link.set_quiet = 8;
    link.start_after_set = 1;
    filler = '{32, 0, 32, 32};
    switch_all(link, filler, -1);
    wait_group(4'hF, link, 20000);
    wait_packets(4, 20000);
    scoreboard.allow_leave(1);
    rx_lock[1] = 1'b0;
    cycles(80);
    rx_lock[1] = 1'b1;

    fall_delay = 3;
    pop_delay = 18;
    hits = 0;
    early = 0;
    late = 0;
    unplaced = 0;
    misses = 0;
    first_miss = "";
    foreach (offsets[k]) begin
      longint hold_edge;
      longint drop_edge;
      longint pop;
      int set_beat;
      int set_bytes;
      int joins_before;
      int bytes_before;
      int relative;
      string what;

      // lane 1 holds its copy of the next set
      reg_write(REG_IRQ_STATUS, 32'h0000_0020);
      hold_edge = probe_hold_edge[1];
      while (probe_hold_edge[1] == hold_edge || !probe_hold[1]) begin
        if (core_cycles - hold_edge > 4000) begin
          fail("lane_up at a join: lane 1 holds no set");
        end
        cycles(1);
      end
      hold_edge = probe_hold_edge[1];
      set_beat = link.align_beats[1][$];
      set_bytes = link.entry_data_bytes(1, set_beat, 0);
      joins_before = link.joins[1];
      bytes_before = link.delivered_bytes[1];

      drop_edge = hold_edge + pop_delay - fall_delay + offsets[k];
      if (drop_edge < core_cycles + 1) begin
        unplaced++;
        drop_edge = core_cycles + 1;
      end
      while (core_cycles < drop_edge) begin
        cycles(1);
      end
      #0.5;
      rx_lock[1] = 1'b0;
      while (offer_fall[1] < drop_edge) begin
        cycles(1);
      end
      pop = offer_pop_after(hold_edge);
      while (pop < 0) begin
        if (core_cycles - hold_edge > 400) begin
          fail("lane_up at a join: the group popped no set after lane 1 held one");
        end
        cycles(1);
        pop = offer_pop_after(hold_edge);
      end
      fall_delay = int'(offer_fall[1] - drop_edge);
      pop_delay = int'(pop - hold_edge);
      relative = int'(offer_fall[1] - pop);
      what = $sformatf("lane_up at a join, attempt %0d", k);
      note($sformatf("%s: lane 1 held at %0d, lane_up fell at %0d, the set popped at %0d (%0d), offer at %0d", what,
                     hold_edge, offer_fall[1], pop, relative, offer_made[1]));
      early += relative < 0;
      late += relative > 0;

      if (relative == 0) begin
        string fault;
        hits++;
        fault = "";
        if (offer_made[1] != pop) begin
          fault = $sformatf("lane 1 held the set but the pop at %0d did not offer it the join", pop);
        end
        cycles(8);
        reg_read(lane_status(1), value);
        if (fault == "" && (value[5:4] != DESKEW_OFF || offer_state_after[1] != DESKEW_OFF || offer_group_down[1] != 0)) begin
          fault = $sformatf("lane 1 was in deskew state %0d after the pop and in GROUP for %0d cycles (LANE_STATUS %08h)",
                            offer_state_after[1], offer_group_down[1], value);
        end
        reg_read(REG_IRQ_STATUS, value);
        if (fault == "" && (value[5] || offer_joined_down[1] != 0)) begin
          fault = $sformatf("lane 1 counted a join (IRQ_STATUS %08h)", value);
        end

        // present in the set's beat alone, until lane_up can rise again
        while (bus_beat(link, 1) < set_beat + 2 || core_cycles - drop_edge < 80) begin
          cycles(1);
        end
        if (fault == "" && set_bytes == 0) begin
          fault = $sformatf("bench fault: the align entry of lane 1 at beat %0d holds no data byte", set_beat);
        end
        if (fault == "" && link.joins[1] == joins_before) begin
          fault = $sformatf("the bus carries no byte of lane 1 in beat %0d, the beat of the set it held", set_beat);
        end
        if (fault == "" && link.joins[1] != joins_before + 1) begin
          fault = $sformatf("the bus carries lane 1 again from beat %0d, after beat %0d of the set it held",
                            link.last_join_delivered[1], set_beat);
        end
        if (fault == "" && link.last_join_delivered[1] != set_beat) begin
          fault = $sformatf("the bus carries lane 1 from beat %0d, not from beat %0d of the set it held",
                            link.last_join_delivered[1], set_beat);
        end
        if (fault == "" && (link.lane_in[1] || link.left_after[1] != set_beat)) begin
          fault = $sformatf("the bus carries bytes of lane 1 up to beat %0d, after beat %0d of the set it held",
                            link.lane_in[1] ? link.entry_beat[1] : link.left_after[1], set_beat);
        end
        if (fault == "" && link.delivered_bytes[1] - bytes_before != set_bytes) begin
          fault = $sformatf("the bus carries %0d bytes of lane 1, not the %0d data bytes of its align entry at beat %0d",
                            link.delivered_bytes[1] - bytes_before, set_bytes, set_beat);
        end
        if (fault != "") begin
          misses++;
          $display("%s: %s", what, fault);
          first_miss = first_miss == "" ? {what, ": ", fault} : first_miss;
        end
      end

      while (core_cycles - drop_edge < 80) begin
        cycles(1);
      end
      rx_lock[1] = 1'b1;
    end
    $display("lane_up at a join: %0d falls in the pop, %0d before it, %0d after it, %0d not placed, %0d outcomes missed", hits,
             early, late, unplaced, misses);
    if (misses > 0) begin
      fail($sformatf("lane_up at a join: %0d of %0d falls in the pop miss the outcome, first %s", misses, hits, first_miss));
    end
    if (hits < 3) begin
      fail($sformatf("lane_up at a join: the fall met the pop in %0d of %0d attempts", hits, $size(offsets)));
    end
    scoreboard.forbid_leave(1);
    wait_group(4'hF, link, 20000);
    drain(link, 300);
  endtask

  // Lanes 0 and 1 run level in 64b/66b at 5.15625 Gbaud, with lane 2 24 entries behind them and the restarted lane 3 24
  // ahead. Lane 3 lies 48 entries above lane 2, whose count is the group's, so it is refused at every set pop, although
  // it is within 36 entries of lanes 0 and 1. Lane 2's copy of one set is then corrupted, and lane 2 fails the alignment
  // check at the set that lane 3 holds. Lane 2 must leave first, and lane 3, compared with lanes 0 and 1 alone, must join
  // at that set. Lane 2 joins again at a later set.
  task automatic leave_before_join();
    lal_link link;
    int filler [4] = '{24, 24, 48, 0};
    int restarts_before [4];
    int losses_before [4];
    int code_errors;
    int disparity_errors;
    int restarts;
    int losses;
    int parity_errors;
    int overflows;
    int set_beat;
    int joins_before;
    int leaves_before;
    int sets;
    int returns;
    logic [1:0] previous;
    logic [31:0] value;
    note("a group lane fails the alignment check at the set a holder holds");
    link = traffic_link("join-leave-first", 1, 0, 3, 256, 1024, 128);
    link.gap_max = 1;
    link.set_quiet = 8;
    link.start_after_set = 1;

    // lanes 0 to 2 form the group, lane 3 comes up once they have
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.allow_leave(lane);
      rx_lock[lane] = 1'b0;
      rx_running[lane] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      wait_sequencer(lane, SEQ_DOWN, 400);
      reg_write(lane_cfg(lane), cfg_value(link, 1));
    end
    for (int lane = 0; lane < 4; lane++) begin
      connect_lane(lane, link, filler[lane]);
      clock_lane(lane, link.rate);
    end
    cycles(20);
    for (int lane = 0; lane < 3; lane++) begin
      rx_lock[lane] = 1'b1;
      scoreboard.forbid_leave(lane);
    end
    wait_group(4'b0111, link, 20000);
    wait_packets(2, 20000);
    rx_lock[3] = 1'b1;

    // lane 3 is refused at two set pops and never joins
    returns = 0;
    previous = DESKEW_OFF;
    sets = align_sets(link);
    while (returns < 2) begin
      logic [1:0] sequencer;
      logic [1:0] deskew;
      lane_state(3, sequencer, deskew, value);
      if (deskew == DESKEW_GROUP) begin
        fail($sformatf("lane 3, 48 entries above lane 2, joined the group (LANE_STATUS %08h)", value));
      end
      returns += previous == DESKEW_HOLD && deskew == DESKEW_ACQUIRE;
      previous = deskew;
      if (align_sets(link) - sets > 8) begin
        fail($sformatf("lane 3 returned to ACQUIRE %0d times in %0d align sets", returns, align_sets(link) - sets));
      end
    end

    // the next set that lane 2 receives is corrupted
    for (int lane = 0; lane < 4; lane++) begin
      read_counts(lane, code_errors, disparity_errors, restarts_before[lane], losses_before[lane], parity_errors, overflows);
    end
    reg_write(REG_IRQ_STATUS, 32'h3FFF);
    joins_before = link.joins[3];
    leaves_before = link.leaves[2];
    link.join_rule[3] = JOIN_AT_SET;
    scoreboard.allow_leave(2);
    scoreboard.forbid_leave(3);
    link.fault_queue[2].push_back(FAULT_ALIGN_SET);
    while (link.fault_queue[2].size() > 0) begin
      cycles(1);
    end
    set_beat = link.align_beats[3][$];
    if (link.align_beats[2].size() > 0 && link.align_beats[2][$] == set_beat) begin
      fail($sformatf("bench fault: the set of beat %0d is not corrupted on lane 2", set_beat));
    end
    scoreboard.forbid_leave(2);

    expect_join(link, 3, set_beat, JOIN_AT_SET, joins_before, probe_joins[3], 0, -1, "lane 3 holding the set that lane 2 fails");
    wait_group(4'hF, link, 8000);
    if (link.leaves[2] != leaves_before + 1 || link.left_after[2] >= set_beat || link.left_at[2] < set_beat ||
        link.last_join_set[2] <= set_beat) begin
      fail($sformatf("lane 2 failed the set of beat %0d, but it left %0d times, delivered up to beat %0d, was missing from beat %0d and joined again at the set of beat %0d",
                     set_beat, link.leaves[2] - leaves_before, link.left_after[2], link.left_at[2], link.last_join_set[2]));
    end
    for (int lane = 0; lane < 4; lane++) begin
      read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
      if (restarts != restarts_before[lane] || losses != losses_before[lane] + (lane == 2)) begin
        fail($sformatf("lane 2 failing the set held by lane 3: lane %0d counts %0d restarts and %0d alignment losses (%0d before)",
                       lane, restarts - restarts_before[lane], losses, losses_before[lane]));
      end
    end
    reg_read(REG_IRQ_STATUS, value);
    // a partial group counts framing errors, so bit 13 is not judged
    if (value[12:0] != 13'h04C0) begin
      fail($sformatf("lane 2 failing the set held by lane 3: IRQ_STATUS reads %08h", value));
    end
    drain(link, 300);
  endtask
