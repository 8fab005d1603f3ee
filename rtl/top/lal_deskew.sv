module lal_deskew
  import lal_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [3:0]  lane_up,
  input  logic [3:0]  sts_coding,
  input  logic [7:0]  sts_rate,
  input  logic [15:0] sts_overflows,
  input  logic [3:0]  sts_aligned,
  input  logic [3:0]  head_valid,
  input  logic [3:0]  head_align,
  input  logic [15:0] beat_held,
  input  logic [15:0] beat_arriving,
  input  logic [15:0] beat_has_data,
  input  logic [15:0] beat_has_ctrl,
  input  logic [3:0]  next_valid_hold,
  input  logic [3:0]  next_valid_pop,
  input  logic [3:0]  next_align_hold,
  input  logic [3:0]  next_align_pop,
  input  logic [35:0] entry_count,
  input  logic [3:0]  buffer_full,
  input  logic        merge_free,
  input  logic [3:0]  rd_pop,
  input  logic [3:0]  rd_pop_late,
  output logic [3:0]  reader_active,
  output logic [3:0]  read_skip,
  output logic [3:0]  head_pop,
  output logic        group_pop,
  output logic [3:0]  pop_mask,
  output logic [3:0]  group_mask,
  output logic        group_coding,
  output logic [1:0]  group_rate,
  output logic [7:0]  deskew_state,
  output logic [3:0]  deskew_fault,
  output logic [3:0]  ev_joined,
  output logic [3:0]  ev_align_loss,
  output logic        ev_group_formed,
  output logic        group_disturbed
);

  // every count window is the skew tolerance plus the spread of the write-pointer synchronizers
  localparam int JOIN_MARGIN = SKEW_TOLERANCE + 4;
  localparam logic [6:0] DISTANCE_MAX = 7'd127;

  logic [1:0] state_q [4];
  logic [3:0] faulted_q;
  logic [3:0] request_q;
  logic       group_request_q;
  logic       set_request_q;
  logic       group_coding_q;
  logic [1:0] group_rate_q;
  logic [3:0] overflows_q [4];
  logic [3:0] dropped_q;
  logic [3:0] full_count_q;
  logic [3:0] aligned_q;
  logic [3:0] aligned_up_q;
  logic [3:0] lost_q;
  logic [8:0] stale_q [4];
  logic [6:0] set_distance_q;
  logic [6:0] set_distance_prev_q;
  logic [5:0] discard_q [4];
  logic [1:0] discard_history_q;
  logic [3:0] join_ready_q;
  logic       drain_q;
  logic       held_q;

  // count comparisons, registered from the readers' registered counts
  logic [3:0] within_q [4];
  logic [3:0] passed_q [4];
  logic [3:0] late_upper_q [4];
  logic       late_window_q;
  logic [3:0] small_q;
  logic [3:0] large_q;
  logic [3:0] within_next [4];
  logic [3:0] covered_next [4];

  logic [1:0] next_state [4];
  logic [3:0] in_group;
  logic [3:0] in_acquire;
  logic [3:0] in_hold;
  logic [3:0] discarding;
  logic [3:0] active;
  logic       any_discarding;
  logic [3:0] full;
  logic [3:0] lock_lost;
  logic [3:0] relocked;
  logic [3:0] purging;
  logic [3:0] same_config;
  logic [3:0] holder_pop;
  logic       members;
  logic       ready;
  logic       any_align;
  logic       all_align;
  logic       mismatch;
  logic       set_passed;
  logic [2:0] aligned_count;
  logic [2:0] member_count;
  logic [3:0] leaves;
  logic [3:0] joins;
  logic [3:0] beyond;
  logic [3:0] refused;
  logic       judge;
  logic [3:0] passed;
  logic [3:0] late_join;
  logic [6:0] distance_now;
  logic [3:0] stale;
  logic [3:0] holders;
  logic [3:0] winners;
  logic       winner_coding;
  logic [1:0] winner_rate;
  logic [3:0] winner_config;
  logic       forms;
  logic [3:0] takes;
  logic [3:0] held_before;
  logic [3:0] held_after;
  logic [3:0] place_data;
  logic [3:0] place_ctrl;
  logic [3:0] boundary;
  logic       reads_close;
  logic       leaving;
  logic [3:0] remaining;
  logic       complete_remains;
  logic       long_hold;

  logic [3:0] next_group;
  logic [3:0] next_acquire;
  logic [3:0] next_discard;
  logic [5:0] next_discard_count [4];
  logic [3:0] next_discarding;
  logic [3:0] next_lost;
  logic [8:0] next_stale [4];
  logic [3:0] next_purging;
  logic [3:0] next_active;
  logic [3:0] next_valid;
  logic [3:0] next_align;
  logic       next_ready;
  logic       next_any_align;
  logic       next_all_align;
  logic       next_coding;
  logic [1:0] next_rate;
  logic       next_waits;
  logic       next_group_request;
  logic [3:0] next_request;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      in_group[lane] = state_q[lane] == DESKEW_GROUP;
      in_acquire[lane] = state_q[lane] == DESKEW_ACQUIRE;
      in_hold[lane] = state_q[lane] == DESKEW_HOLD;
      discarding[lane] = discard_q[lane] != 6'd0;
      deskew_state[2 * lane +: 2] = state_q[lane];
      same_config[lane] = sts_coding[lane] == group_coding_q && sts_rate[2 * lane +: 2] == group_rate_q;
    end
  end

  // a late joiner still discarding is in GROUP but takes no part in the group's beats
  assign active = in_group & ~discarding;
  assign any_discarding = |discarding;

  assign group_mask = in_group;
  assign pop_mask = active | (set_request_q ? join_ready_q : 4'd0);
  assign group_coding = group_coding_q;
  assign group_rate = group_rate_q;

  // pops requested in the cycle before, gated only by the merge stage's own occupancy
  assign group_pop = group_request_q && merge_free;
  assign set_passed = group_pop && set_request_q;
  assign joins = set_passed ? join_ready_q : 4'd0;
  assign refused = set_passed ? in_hold & ~join_ready_q & beyond : 4'd0;
  assign holder_pop = joins | refused;
  assign head_pop = (group_pop ? in_group : 4'd0) | holder_pop | (request_q & (~in_group | discarding) & ~in_hold);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      reader_active[lane] = state_q[lane] != DESKEW_OFF;
    end
  end

  // a lane is full at 256 entries or when it drops an entry. Both are seen a cycle late, which takes
  // the lane pins off the pop-request path and is far sooner than the gap of a drop can reach the reader.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      full[lane] = reader_active[lane] && (full_count_q[lane] || dropped_q[lane]);
    end
  end

  // A lane whose lock falls while it is up writes nothing until it relocks. It goes to ACQUIRE and discards every
  // entry, align entries too, and at the relock as many again as it then holds. A relock takes at least 64 blocks,
  // so by then every entry written before the loss is in its count.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lock_lost[lane] = lane_up[lane] && aligned_up_q[lane] && !aligned_q[lane];
      relocked[lane] = lost_q[lane] && aligned_q[lane];
      purging[lane] = lost_q[lane] || stale_q[lane] != 9'd0;
    end
  end

  // group heads and the alignment check
  assign members = |in_group;
  assign ready = |active && &(head_valid | ~active) && !any_discarding;
  assign any_align = |(head_align & active);
  assign all_align = &(head_align | ~active);

  always_comb begin
    aligned_count = '0;
    member_count = '0;
    for (int lane = 0; lane < 4; lane++) begin
      aligned_count = aligned_count + {2'd0, active[lane] && head_align[lane]};
      member_count = member_count + {2'd0, active[lane]};
    end
  end

  // the lanes that differ leave, the minority or every one on a tie; the others pop in a later cycle
  assign mismatch = ready && merge_free && any_align && !all_align;

  always_comb begin
    if (!mismatch) begin
      leaves = '0;
    end else if (2 * aligned_count > member_count) begin
      leaves = active & ~head_align;
    end else if (2 * aligned_count < member_count) begin
      leaves = active & head_align;
    end else begin
      leaves = active;
    end
  end

  // within_q[a][b]: lane a's count is at most the margin above lane b's
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        within_next[lane][other] = {1'b0, entry_count[9 * lane +: 9]} <= {1'b0, entry_count[9 * other +: 9]} + 10'(JOIN_MARGIN);
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        covered_next[lane][other] = within_next[other][lane];
      end
    end
  end

  // a holder more than the margin above the group holds a set the group has passed; one below it
  // holds a set the group has not reached and keeps it
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      beyond[lane] = |(~within_q[lane] & in_group);
    end
  end

  // set distance after this cycle's pop
  always_comb begin
    if (!group_pop) begin
      distance_now = set_distance_q;
    end else if (set_request_q) begin
      distance_now = 7'd1;
    end else if (set_distance_q == DISTANCE_MAX) begin
      distance_now = DISTANCE_MAX;
    end else begin
      distance_now = set_distance_q + 7'd1;
    end
  end

  // holders of a passed set, judged only when the counts are free of a late joiner's discards
  assign judge = members && !set_passed && !any_discarding && !(|discard_history_q);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      passed[lane] = judge && in_hold[lane] && |(passed_q[lane] & in_group);
      late_join[lane] = passed[lane] && same_config[lane] && late_window_q && &(late_upper_q[lane] | ~in_group);
      stale[lane] = passed[lane] && !late_join[lane];
    end
  end

  // forming: the lowest-numbered holder's configuration wins
  assign holders = in_hold & ~full & ~lock_lost;

  always_comb begin
    winner_coding = 1'b0;
    winner_rate = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (holders[lane]) begin
        winner_coding = sts_coding[lane];
        winner_rate = sts_rate[2 * lane +: 2];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      winner_config[lane] = sts_coding[lane] == winner_coding && sts_rate[2 * lane +: 2] == winner_rate;
    end
  end

  assign winners = holders & winner_config;
  assign forms = !members && |winners
                 && (!(|(in_acquire & winner_config & ~purging & ~lock_lost)) || |(large_q & winners));

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      takes[lane] = forms && winners[lane] && &(within_q[lane] | ~winners);
    end
  end

  // next states
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      next_state[lane] = state_q[lane];
      next_discard[lane] = 1'b0;
      if (!lane_up[lane]) begin
        next_state[lane] = DESKEW_OFF;
      end else if (state_q[lane] == DESKEW_OFF) begin
        next_state[lane] = DESKEW_ACQUIRE;
      end else if (full[lane] || faulted_q[lane] || lock_lost[lane]) begin
        next_state[lane] = DESKEW_ACQUIRE;
      end else if (in_group[lane]) begin
        if (leaves[lane]) begin
          next_state[lane] = DESKEW_ACQUIRE;
        end
      end else if (in_hold[lane]) begin
        if (joins[lane]) begin
          next_state[lane] = DESKEW_GROUP;
        end else if (refused[lane]) begin
          next_state[lane] = DESKEW_ACQUIRE;
        end else if (late_join[lane]) begin
          next_state[lane] = DESKEW_GROUP;
        end else if (stale[lane] || (forms && winners[lane] && !takes[lane])) begin
          next_state[lane] = DESKEW_ACQUIRE;
          next_discard[lane] = 1'b1;
        end else if (takes[lane]) begin
          next_state[lane] = DESKEW_GROUP;
        end
      end else if (head_valid[lane] && head_align[lane] && !head_pop[lane] && !purging[lane]) begin
        next_state[lane] = DESKEW_HOLD;
      end
    end
  end

  // a late joiner pops its align entry and the entries after it up to the group's heads
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (next_state[lane] != DESKEW_GROUP) begin
        next_discard_count[lane] = 6'd0;
      end else if (late_join[lane]) begin
        next_discard_count[lane] = distance_now[5:0];
      end else if (discarding[lane]) begin
        next_discard_count[lane] = discard_q[lane] - {5'd0, head_pop[lane]};
      end else begin
        next_discard_count[lane] = 6'd0;
      end
      next_discarding[lane] = next_discard_count[lane] != 6'd0;
    end
  end

  // entries to discard after a relock, from a count up to two pops old that can only overstate them
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      next_lost[lane] = lane_up[lane] && (lost_q[lane] || lock_lost[lane]) && !relocked[lane];
      if (!lane_up[lane]) begin
        next_stale[lane] = 9'd0;
      end else if (relocked[lane]) begin
        next_stale[lane] = entry_count[9 * lane +: 9];
      end else if (stale_q[lane] != 9'd0) begin
        next_stale[lane] = stale_q[lane] - {8'd0, head_pop[lane]};
      end else begin
        next_stale[lane] = 9'd0;
      end
      next_purging[lane] = next_lost[lane] || next_stale[lane] != 9'd0;
    end
  end

  // a lane out of lock must write nothing, or the count taken at its relock would miss entries from before the loss
  for (genvar lane = 0; lane < 4; lane++) begin : g_lost
    lost_lane_silent : assert property (@(posedge clk_core) disable iff (!rst_n)
      !(lost_q[lane] && $past(lost_q[lane], 16) && entry_count[9 * lane +: 9] > $past(entry_count[9 * lane +: 9])));
  end

  // requests for the next cycle, from the next states and the readers' next heads
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      next_group[lane] = next_state[lane] == DESKEW_GROUP;
      next_acquire[lane] = next_state[lane] == DESKEW_ACQUIRE;
      next_valid[lane] = head_pop[lane] ? next_valid_pop[lane] : next_valid_hold[lane];
      next_align[lane] = head_pop[lane] ? next_align_pop[lane] : next_align_hold[lane];
    end
  end

  assign next_active = next_group & ~next_discarding;
  assign next_coding = forms ? winner_coding : group_coding_q;
  assign next_rate = forms ? winner_rate : group_rate_q;
  assign next_ready = |next_active && &(next_valid | ~next_active) && !(|next_discarding);
  assign next_any_align = |(next_align & next_active);
  assign next_all_align = &(next_align | ~next_active);

  // the group waits at a set for a late lane of its configuration while its own count is within the margin
  always_comb begin
    next_waits = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (next_acquire[lane] && !next_purging[lane] && sts_coding[lane] == next_coding
          && sts_rate[2 * lane +: 2] == next_rate) begin
        next_waits = 1'b1;
      end
    end
    next_waits = next_waits && |(small_q & next_active);
  end

  assign next_group_request = next_ready && (!next_any_align || (next_all_align && !next_waits));
  assign next_request = (next_acquire & next_valid & (~next_align | next_discard | next_purging)) | (next_discarding & next_valid);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        state_q[lane] <= DESKEW_OFF;
        overflows_q[lane] <= '0;
        discard_q[lane] <= '0;
        stale_q[lane] <= '0;
      end
      faulted_q <= '0;
      aligned_q <= '0;
      aligned_up_q <= '0;
      lost_q <= '0;
      dropped_q <= '0;
      full_count_q <= '0;
      request_q <= '0;
      group_request_q <= 1'b0;
      set_request_q <= 1'b0;
      group_coding_q <= 1'b0;
      group_rate_q <= 2'd0;
      set_distance_q <= DISTANCE_MAX;
      set_distance_prev_q <= DISTANCE_MAX;
      discard_history_q <= '0;
      deskew_fault <= '0;
      ev_joined <= '0;
      ev_align_loss <= '0;
      ev_group_formed <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        state_q[lane] <= next_state[lane];
        overflows_q[lane] <= sts_overflows[4 * lane +: 4];
        dropped_q[lane] <= sts_overflows[4 * lane +: 4] != overflows_q[lane];
        discard_q[lane] <= next_discard_count[lane];
        stale_q[lane] <= next_stale[lane];
      end
      full_count_q <= buffer_full;
      aligned_q <= sts_aligned;
      aligned_up_q <= aligned_q & lane_up;
      lost_q <= next_lost;
      request_q <= next_request;
      group_request_q <= next_group_request;
      set_request_q <= next_group_request && next_all_align;
      if (forms) begin
        group_coding_q <= winner_coding;
        group_rate_q <= winner_rate;
      end

      // a new group has no passed set until its first set pop
      set_distance_q <= forms ? DISTANCE_MAX : distance_now;
      set_distance_prev_q <= set_distance_q;
      discard_history_q <= {discard_history_q[0], any_discarding};

      // a fault is raised once, and the sequencer takes the lane down
      faulted_q <= (faulted_q | full) & reader_active;
      deskew_fault <= full & ~faulted_q & lane_up;
      ev_align_loss <= (full & ~faulted_q & lane_up) | leaves | lock_lost;
      ev_joined <= (joins | late_join | takes) & next_group;
      ev_group_formed <= forms;
    end
  end

  // count comparisons between lanes, two cycles behind the readers' counts. The set distance is
  // taken a cycle late to match the age of the counts. The holders that would join at a set pop are
  // found a cycle ahead, so that the merge's byte enables come from registers alone.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        within_q[lane] <= '0;
        passed_q[lane] <= '0;
        late_upper_q[lane] <= '0;
      end
      late_window_q <= 1'b0;
      join_ready_q <= '0;
      small_q <= '0;
      large_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        within_q[lane] <= within_next[lane];
        for (int other = 0; other < 4; other++) begin
          passed_q[lane][other] <= {1'b0, entry_count[9 * lane +: 9]} + 10'(JOIN_MARGIN)
                                   >= {1'b0, entry_count[9 * other +: 9]} + {3'd0, set_distance_prev_q};
          late_upper_q[lane][other] <= {1'b0, entry_count[9 * lane +: 9]}
                                       <= {1'b0, entry_count[9 * other +: 9]} + {3'd0, set_distance_prev_q} + 10'(JOIN_MARGIN);
        end
        join_ready_q[lane] <= next_state[lane] == DESKEW_HOLD && sts_coding[lane] == next_coding
                              && sts_rate[2 * lane +: 2] == next_rate
                              && &(within_next[lane] | ~next_group) && |(covered_next[lane] & next_group);
        small_q[lane] <= entry_count[9 * lane +: 9] <= 9'(JOIN_MARGIN + 1);
        large_q[lane] <= entry_count[9 * lane +: 9] > 9'(JOIN_MARGIN + 1);
      end
      late_window_q <= set_distance_prev_q <= 7'(JOIN_MARGIN);
    end
  end

  // a group beat is complete when the last member's entry of it arrives, two cycles after its read. A
  // beat that holds a data byte and a control byte can need a second rotator step, so the group lanes
  // skip the next read, the third after the beat's own. In 64b/66b the skip is left out when no member
  // read in one of the two cycles between, which leaves that gap already. A cycle in which the group
  // could pop but does not delays the entries already read, so it also costs a read.
  always_comb begin
    for (int place = 0; place < 4; place++) begin
      held_before[place] = 1'b1;
      held_after[place] = 1'b1;
      place_data[place] = 1'b0;
      place_ctrl[place] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (active[lane]) begin
          held_before[place] = held_before[place] && beat_held[4 * lane + place];
          held_after[place] = held_after[place] && (beat_held[4 * lane + place] || beat_arriving[4 * lane + place]);
          place_data[place] = place_data[place] || beat_has_data[4 * lane + place];
          place_ctrl[place] = place_ctrl[place] || beat_has_ctrl[4 * lane + place];
        end
      end
      boundary[place] = |active && held_after[place] && !held_before[place] && place_data[place] && place_ctrl[place];
    end
  end

  // A leave completes every beat that the remaining members hold, and a group forms with the beats
  // its holders read while they waited. A late join hold, and any hold with every head ready that
  // lasts a second cycle (a wait, a mismatch, a stopped sink), fill the skid FIFOs with beats whose
  // read skips fell inside the hold. The group lanes read nothing from such a cycle until the beats
  // complete in it have been popped, so that no later read queues behind them.
  assign leaving = |(active & ~next_group);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      remaining[lane] = head_pop[lane] ? beat_held[4 * lane + 1] || beat_arriving[4 * lane + 1]
                                       : beat_held[4 * lane] || beat_arriving[4 * lane];
    end
  end

  assign complete_remains = |next_active && &(remaining | ~next_active);
  assign long_hold = ready && !group_pop && held_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      drain_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      held_q <= ready && !group_pop;
      drain_q <= (drain_q || leaving || any_discarding || forms || long_hold) && complete_remains;
    end
  end

  assign reads_close = group_coding_q == CODING_8B10B || (|(active & rd_pop_late) && |(active & rd_pop));
  assign read_skip = (|boundary && reads_close) || (ready && !group_pop) || leaving || any_discarding || drain_q ? active : 4'd0;

  // beats still in the readers are not judged by the latency assertion when the group holds with every
  // head ready, when a member leaves, or while a late joiner discards. Entries read later queue behind the
  // beats delayed there while the group has a complete beat or the merge register is held, so the mark
  // stays on until neither is left.
  logic disturbed_now;
  logic disturbed_q;

  assign disturbed_now = (ready && merge_free && !group_pop) || leaving || any_discarding;
  assign group_disturbed = disturbed_now || disturbed_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      disturbed_q <= 1'b0;
    end else begin
      disturbed_q <= group_disturbed && (ready || !merge_free);
    end
  end

  heads_present : assert property (@(posedge clk_core) !group_pop || &(head_valid | ~active));
  no_pop_while_discarding : assert property (@(posedge clk_core) !(group_pop && any_discarding));
  discard_fits : assert property (@(posedge clk_core) !(|late_join) || distance_now <= 7'(JOIN_MARGIN + 3));

endmodule
