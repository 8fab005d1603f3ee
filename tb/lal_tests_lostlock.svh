  // +lostlock_survey prints each miss of a burst and goes on to the next, for a survey of an RTL that fails
  bit lostlock_survey = 0;
  int lostlock_misses = 0;
  int lostlock_bursts = 0;

  function automatic void lostlock_check(bit ok, string text);
    if (ok) begin
      return;
    end
    if (!lostlock_survey) begin
      fail(text);
      return;
    end
    lostlock_misses++;
    $display("LOSTLOCK MISS burst %0d at %0.1f ns: %s", lostlock_bursts, $realtime, text);
  endfunction

  // Bad sync headers on every block of a burst on one lane, started phase entries after an align set and ended well
  // before the next. The lane must leave the group once LANE_STATUS shows its lock lost, and the bench allows 40 core
  // cycles for that, the time of three status reads. The other lanes stay UP and in GROUP throughout and must not fill:
  // with the faulty lane out, the group holds only for the group wait, which ends once its count exceeds 36.
  task automatic lostlock_burst(lal_link link, int lane);
    int code_before [4];
    int restarts_before [4];
    int losses_before [4];
    int overflows_before [4];
    int code_errors;
    int disparity_errors;
    int restarts;
    int losses;
    int parity_errors;
    int overflows;
    logic [31:0] status [4];
    logic [31:0] value;
    int phase;
    int most;
    int sets;
    longint sent;
    longint lost;
    longint relocked;
    longint rejoined;
    longint grouped_unlocked;
    bit left;
    int own_restarts;
    string traffic_note;

    for (int other = 0; other < 4; other++) begin
      read_counts(other, code_before[other], disparity_errors, restarts_before[other], losses_before[other], parity_errors,
                  overflows_before[other]);
    end
    reg_write(REG_IRQ_STATUS, 32'h3FFF);

    // sets 128 to 260 entries apart, and no set inside the burst
    next_set(link);
    link.align_spacing = rng.range(128, 260);
    phase = rng.range(4, link.align_spacing - link.lock_burst - 16);
    while (link.entries_since_align < phase) begin
      cycles(1);
    end
    scoreboard.allow_leave(lane);
    scoreboard.forbid_leave(lane);
    link.fault_queue[lane].push_back(FAULT_LOCK_BURST);
    sent = core_cycles;

    // loss, relock and rejoin, with the other lanes watched all along
    lost = -1;
    relocked = -1;
    rejoined = -1;
    grouped_unlocked = 0;
    left = 0;
    most = 0;
    sets = -1;
    while (rejoined < 0) begin
      reg_read(lane_status(lane), status[lane]);
      for (int other = 0; other < 4; other++) begin
        if (other != lane) begin
          reg_read(lane_status(other), status[other]);
          most = status[other][24:16] > most ? status[other][24:16] : most;
          lostlock_check(status[other][1:0] == SEQ_UP && status[other][5:4] == DESKEW_GROUP,
                         $sformatf("lane %0d left UP or GROUP while lane %0d lost its lock (LANE_STATUS %08h)", other, lane,
                                   status[other]));
          lostlock_check(status[other][24:16] <= 128,
                         $sformatf("lane %0d holds %0d entries while lane %0d lost its lock", other, status[other][24:16],
                                   lane));
        end
      end
      reg_read(REG_GROUP, value);
      left |= !value[lane];

      if (lost < 0 && !status[lane][9]) begin
        lost = core_cycles;
      end
      if (lost >= 0 && relocked < 0) begin
        if (status[lane][9]) begin
          relocked = core_cycles;
          sets = align_sets(link);
        end else if (status[lane][5:4] == DESKEW_GROUP) begin
          grouped_unlocked = core_cycles - lost;
          lostlock_check(core_cycles - lost <= 40,
                         $sformatf("lane %0d is still in the group %0d cycles after LANE_STATUS showed its lock lost (%08h)",
                                   lane, core_cycles - lost, status[lane]));
        end
      end
      if (relocked >= 0 && value[3:0] == 4'hF) begin
        rejoined = core_cycles;
      end

      if (lost < 0 && core_cycles - sent > 600) begin
        fail($sformatf("lane %0d shows no loss of lock %0d cycles after its burst (LANE_STATUS %08h)", lane,
                       core_cycles - sent, status[lane]));
      end
      if (relocked < 0 && core_cycles - sent > 4000) begin
        fail($sformatf("lane %0d has not relocked %0d cycles after its burst (LANE_STATUS %08h)", lane, core_cycles - sent,
                       status[lane]));
      end
      if (relocked >= 0 && align_sets(link) - sets > 4) begin
        lostlock_check(0, $sformatf("lane %0d not back in the group %0d align sets after its relock (GROUP %08h)", lane,
                                    align_sets(link) - sets, value));
        break;
      end
    end
    lostlock_check(left, $sformatf("lane %0d lost its lock and never left the group", lane));

    // a lane that rejoined out of place fails the alignment check at a later set
    wait_sets(link, 2);
    cycles(100);

    // Counts: one alignment loss on the faulty lane, nothing on the others. Every bad header while locked counts a code
    // error, at least 16 before the lock is lost; a restart of the faulty lane, which is not judged, can drop the last
    // ones in flight, because the core side takes no count from a lane that is DOWN.
    for (int other = 0; other < 4; other++) begin
      read_counts(other, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
      if (other == lane) begin
        own_restarts = restarts - restarts_before[other];
        lostlock_check(code_errors - code_before[other] >= (own_restarts == 0 ? 16 : 1) &&
                       code_errors - code_before[other] <= 31 &&
                       losses == losses_before[other] + 1 && overflows == overflows_before[other] && parity_errors == 0,
                       $sformatf("lane %0d after its lock loss: %0d code errors (16 to 31 expected), %0d alignment losses (one expected), %0d overflows, %0d parity errors",
                                 lane, code_errors - code_before[other], losses - losses_before[other],
                                 overflows - overflows_before[other], parity_errors));
      end else begin
        lostlock_check(code_errors == code_before[other] && restarts == restarts_before[other] &&
                       losses == losses_before[other] && overflows == overflows_before[other] && parity_errors == 0,
                       $sformatf("lane %0d while lane %0d lost its lock: %0d code errors, %0d restarts, %0d alignment losses, %0d overflows, %0d parity errors",
                                 other, lane, code_errors - code_before[other], restarts - restarts_before[other],
                                 losses - losses_before[other], overflows - overflows_before[other], parity_errors));
      end
    end

    // the faulty lane lost alignment and joined again; a down event of its own is not judged
    reg_read(REG_IRQ_STATUS, value);
    lostlock_check(value[11:8] == 4'(1 << lane) && value[7:4] == 4'(1 << lane) && (value[3:0] & ~4'(1 << lane)) == 0 &&
                   !value[12] && (link.traffic || !value[13]),
                   $sformatf("lane %0d lost its lock: IRQ_STATUS %08h", lane, value));

    traffic_note = link.traffic ? " with traffic" : "";
    $display("LOSTLOCK burst %0d lane %0d, %0d entries after a set of spacing %0d%s: lock lost %0d cycles after the burst was sent, relocked %0d later, in the group again %0d later, %0d restarts of its own; in GROUP for %0d cycles after the loss was seen; other lanes held at most %0d entries; IRQ_STATUS %08h",
             lostlock_bursts, lane, phase, link.align_spacing, traffic_note, lost - sent,
             relocked - lost, rejoined < 0 ? -1 : rejoined - relocked, own_restarts, grouped_unlocked, most, value);
    lostlock_bursts++;
  endtask

  // A relock that finds entries from before the loss. The sink holds pkt_ready low from 120 to 136 entries before an
  // align set, so the set stays in every buffer, and the link then sends skip sets alone while a one-bit slip of the
  // line costs the lane its lock. The slip made at the loss finds the block boundary again, so the lane relocks after
  // 64 blocks, having discarded one entry a cycle, fewer than it held. The other lanes write nothing meanwhile, so the
  // count windows alone would let the lane hold the old set and join at it.
  task automatic lostlock_stale(lal_link link, int lane);
    int code_before [4];
    int restarts_before [4];
    int losses_before [4];
    int overflows_before [4];
    int code_errors;
    int disparity_errors;
    int restarts;
    int losses;
    int parity_errors;
    int overflows;
    logic [31:0] status [4];
    logic [31:0] value;
    int ahead;
    int after_set;
    int held_step;
    int slipped_unit;
    int lost_unit;
    int lost_held;
    int out_held;
    int relock_held;
    logic [1:0] relock_state;
    int from_set;
    int most;
    int sets;
    int leaves;
    int joins;
    longint slipped;
    longint lost;
    longint relocked;
    longint rejoined;

    for (int other = 0; other < 4; other++) begin
      read_counts(other, code_before[other], disparity_errors, restarts_before[other], losses_before[other], parity_errors,
                  overflows_before[other]);
    end
    reg_write(REG_IRQ_STATUS, 32'h3FFF);
    leaves = link.leaves[lane];
    joins = link.joins[lane];

    // sink low 120 to 136 entries before a set
    next_set(link);
    link.align_spacing = rng.range(200, 240);
    ahead = rng.range(120, 136);
    while (link.entries_since_align < link.align_spacing - ahead) begin
      cycles(1);
    end
    ready_low = 1;
    next_set(link);
    link.align_spacing = 128;

    // skip sets alone from the first gap after the set, then the slip
    link.hold_entries = 0;
    while (!link.between_packets()) begin
      cycles(1);
    end
    held_step = link.steps;
    after_set = link.entries_since_align;
    while (link.next_unit(lane) <= held_step + 2) begin
      cycles(1);
    end
    scoreboard.allow_leave(lane);
    scoreboard.forbid_leave(lane);
    link.join_rule[lane] = JOIN_AT_SET;
    transmitter[lane].serializer.push(66'd0, 1);
    slipped_unit = link.next_unit(lane);
    slipped = core_cycles;

    // loss and relock, read from the lane alone so that its occupancy is seen soon after the relock
    lost = -1;
    relocked = -1;
    out_held = -1;
    while (relocked < 0) begin
      reg_read(lane_status(lane), status[lane]);
      if (lost < 0 && !status[lane][9]) begin
        lost = core_cycles;
        lost_unit = link.next_unit(lane);
        lost_held = status[lane][24:16];
      end else if (lost >= 0 && status[lane][9]) begin
        relocked = core_cycles;
        relock_held = status[lane][24:16];
        relock_state = status[lane][5:4];
      end else if (lost >= 0) begin
        out_held = status[lane][24:16];
        lostlock_check(status[lane][5:4] == DESKEW_ACQUIRE,
                       $sformatf("lane %0d is out of lock but not in ACQUIRE (LANE_STATUS %08h)", lane, status[lane]));
      end
      if (lost < 0 && core_cycles - slipped > 1000) begin
        fail($sformatf("lane %0d shows no loss of lock %0d cycles after a one-bit slip (LANE_STATUS %08h)", lane,
                       core_cycles - slipped, status[lane]));
      end
      if (relocked < 0 && core_cycles - slipped > 2000) begin
        fail($sformatf("lane %0d has not relocked %0d cycles after a one-bit slip (LANE_STATUS %08h)", lane,
                       core_cycles - slipped, status[lane]));
      end
    end
    sets = align_sets(link);
    ready_low = 0;
    link.hold_entries = -1;

    // the set and every entry after it are at most this many, so a larger occupancy holds entries from before the set
    from_set = 1 + after_set + lost_unit - slipped_unit;
    lostlock_check(relock_held > from_set && relock_state == DESKEW_ACQUIRE,
                   $sformatf("lane %0d at its relock: %0d entries held, %0d at most from the set on, deskew state %0d", lane,
                             relock_held, from_set, relock_state));

    // back in the group at a set, the other lanes in GROUP and short of full all along
    rejoined = -1;
    most = 0;
    while (rejoined < 0) begin
      for (int other = 0; other < 4; other++) begin
        if (other != lane) begin
          reg_read(lane_status(other), status[other]);
          most = status[other][24:16] > most ? status[other][24:16] : most;
          lostlock_check(status[other][1:0] == SEQ_UP && status[other][5:4] == DESKEW_GROUP && status[other][24:16] < 256,
                         $sformatf("lane %0d left UP or GROUP or filled while lane %0d relocked (LANE_STATUS %08h)", other,
                                   lane, status[other]));
        end
      end
      reg_read(REG_GROUP, value);
      if (value[3:0] == 4'hF) begin
        rejoined = core_cycles;
      end
      if (align_sets(link) - sets > 4) begin
        lostlock_check(0, $sformatf("lane %0d not back in the group %0d align sets after its relock (GROUP %08h)", lane,
                                    align_sets(link) - sets, value));
        break;
      end
    end
    wait_sets(link, 2);
    cycles(100);

    // one alignment loss on the lane, nothing else anywhere
    for (int other = 0; other < 4; other++) begin
      read_counts(other, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
      if (other == lane) begin
        lostlock_check(code_errors - code_before[other] >= 16 && restarts == restarts_before[other] &&
                       losses == losses_before[other] + 1 && overflows == overflows_before[other] && parity_errors == 0,
                       $sformatf("lane %0d after its slip: %0d code errors (16 or more expected), %0d restarts, %0d alignment losses (one expected), %0d overflows, %0d parity errors",
                                 lane, code_errors - code_before[other], restarts - restarts_before[other],
                                 losses - losses_before[other], overflows - overflows_before[other], parity_errors));
      end else begin
        lostlock_check(code_errors == code_before[other] && restarts == restarts_before[other] &&
                       losses == losses_before[other] && overflows == overflows_before[other] && parity_errors == 0,
                       $sformatf("lane %0d while lane %0d slipped: %0d code errors, %0d restarts, %0d alignment losses, %0d overflows, %0d parity errors",
                                 other, lane, code_errors - code_before[other], restarts - restarts_before[other],
                                 losses - losses_before[other], overflows - overflows_before[other], parity_errors));
      end
    end
    reg_read(REG_IRQ_STATUS, value);
    lostlock_check(value[11:8] == 4'(1 << lane) && value[7:4] == 4'(1 << lane) && value[3:0] == 0 && !value[12],
                   $sformatf("lane %0d slipped: IRQ_STATUS %08h", lane, value));
    lostlock_check(link.leaves[lane] - leaves == 1 && link.joins[lane] - joins == 1,
                   $sformatf("lane %0d slipped: its bytes went missing %0d times and came back %0d times", lane,
                             link.leaves[lane] - leaves, link.joins[lane] - joins));

    $display("LOSTLOCK STALE lane %0d, sink low %0d entries before a set, skip sets from %0d entries after it: lock lost %0d cycles after the slip holding %0d entries, %0d held while out, relocked %0d cycles after the loss holding %0d entries (at most %0d from the set on), in the group again %0d later; other lanes held at most %0d entries; IRQ_STATUS %08h",
             lane, ahead, after_set, lost - slipped, lost_held, out_held, relocked - lost, relock_held, from_set,
             rejoined < 0 ? -1 : rejoined - relocked, most, value);
  endtask

  task automatic test_lostlock();
    lal_link link;
    int filler [4];
    int order [4];
    int rounds;
    int trailing;
    watchdog_ns = 900000.0;
    lostlock_survey = $test$plusargs("lostlock_survey");
    lostlock_misses = 0;
    lostlock_bursts = 0;
    if (!$value$plusargs("lostlock_rounds=%d", rounds)) begin
      rounds = 3;
    end
    power_on(20 * core_period, 60.0);
    read_params();

    // Four 64b/66b lanes at 5.15625 Gbaud in one group, first on an idle link. One lane trails by 24 to 27 entries,
    // so the others already hold that many when it stops writing.
    link = traffic_link("lostlock", 1, 0, 3, 64, 400, 128);
    link.traffic = 0;
    trailing = rng.range(0, 3);
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 3) + (lane == trailing ? 24 : 0);
    end
    bring_up(link, 4'hF, filler, 8000);
    cycles(400);
    clear_counts();

    for (int round = 0; round < rounds; round++) begin
      shuffle(order);
      foreach (order[k]) begin
        lostlock_burst(link, order[k]);
      end
    end

    // With packets, which the faulty lane's absence cuts by the framing rules. The bus must show that lane's bytes
    // missing while it is out, and the scoreboard then holds its rejoin to an align set.
    note("packet traffic");
    link.traffic = 1;
    wait_packets(4, 8000);
    shuffle(order);
    foreach (order[k]) begin
      int leaves;
      int joins;
      leaves = link.leaves[order[k]];
      joins = link.joins[order[k]];
      lostlock_burst(link, order[k]);
      wait_packets(4, 8000);
      lostlock_check(link.leaves[order[k]] > leaves && link.joins[order[k]] - joins == link.leaves[order[k]] - leaves,
                     $sformatf("lane %0d lost its lock under traffic: its bytes went missing %0d times and came back %0d times",
                               order[k], link.leaves[order[k]] - leaves, link.joins[order[k]] - joins));
    end

    // a relock that finds entries from before the loss, on every lane
    shuffle(order);
    foreach (order[k]) begin
      lostlock_stale(link, order[k]);
    end
    drain(link, 300);
    for (int lane = 0; lane < 4; lane++) begin
      if (link.delivered_bytes[lane] == 0) begin
        fail($sformatf("lostlock: lane %0d delivered no byte", lane));
      end
    end
    if (lostlock_misses > 0) begin
      fail($sformatf("lostlock: %0d misses in %0d bursts", lostlock_misses, lostlock_bursts));
    end
  endtask
