module lal_deskew
  import lal_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [3:0]  lane_up,
  input  logic [3:0]  sts_coding,
  input  logic [7:0]  sts_rate,
  input  logic [15:0] sts_overflows,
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

  // a holder whose count behind exceeds the group's held entries by more than the skew tolerance,
  // plus the spread of the write-pointer synchronizers, holds a set that the group has passed
  localparam int STALE_MARGIN = SKEW_TOLERANCE + 4;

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

  // count comparisons, registered from the readers' registered counts
  logic [3:0] within_q [4];
  logic [3:0] beyond_q [4];
  logic [3:0] small_q;
  logic [3:0] covered [4];
  logic [3:0] large_q;

  logic [1:0] next_state [4];
  logic [3:0] in_group;
  logic [3:0] in_acquire;
  logic [3:0] in_hold;
  logic [3:0] full;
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

  logic [3:0] next_group;
  logic [3:0] next_acquire;
  logic [3:0] next_discard;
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
      deskew_state[2 * lane +: 2] = state_q[lane];
      same_config[lane] = sts_coding[lane] == group_coding_q && sts_rate[2 * lane +: 2] == group_rate_q;
    end
  end

  assign group_mask = in_group;
  assign pop_mask = in_group;
  assign group_coding = group_coding_q;
  assign group_rate = group_rate_q;

  // pops requested in the cycle before, gated only by the merge stage's own occupancy
  assign group_pop = group_request_q && merge_free;
  assign holder_pop = group_pop && set_request_q ? in_hold : 4'd0;
  assign head_pop = (group_pop ? in_group : 4'd0) | holder_pop | (request_q & ~in_group & ~in_hold);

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

  // group heads and the alignment check
  assign members = |in_group;
  assign ready = members && &(head_valid | ~in_group);
  assign any_align = |(head_align & in_group);
  assign all_align = &(head_align | ~in_group);

  always_comb begin
    aligned_count = '0;
    member_count = '0;
    for (int lane = 0; lane < 4; lane++) begin
      aligned_count = aligned_count + {2'd0, in_group[lane] && head_align[lane]};
      member_count = member_count + {2'd0, in_group[lane]};
    end
  end

  // the lanes that differ leave, the minority or every one on a tie; the others pop in a later cycle
  assign mismatch = ready && merge_free && any_align && !all_align;

  always_comb begin
    if (!mismatch) begin
      leaves = '0;
    end else if (2 * aligned_count > member_count) begin
      leaves = in_group & ~head_align;
    end else if (2 * aligned_count < member_count) begin
      leaves = in_group & head_align;
    end else begin
      leaves = in_group;
    end
  end

  // holders at a set the group pops join when their configuration and count match
  assign set_passed = group_pop && set_request_q;

  // within_q[a][b]: lane a's count is at most the tolerance above lane b's
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int other = 0; other < 4; other++) begin
        covered[lane][other] = within_q[other][lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      joins[lane] = set_passed && in_hold[lane] && same_config[lane] && &(within_q[lane] | ~in_group) && |(covered[lane] & in_group);
      stale[lane] = members && in_hold[lane] && |(beyond_q[lane] & in_group);
    end
  end

  // forming: the lowest-numbered holder's configuration wins
  assign holders = in_hold & ~full;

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
  assign forms = !members && |winners && (!(|(in_acquire & winner_config)) || |(large_q & winners));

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
      end else if (full[lane] || faulted_q[lane]) begin
        next_state[lane] = DESKEW_ACQUIRE;
      end else if (in_group[lane]) begin
        if (leaves[lane]) begin
          next_state[lane] = DESKEW_ACQUIRE;
        end
      end else if (in_hold[lane]) begin
        if (joins[lane]) begin
          next_state[lane] = DESKEW_GROUP;
        end else if (holder_pop[lane]) begin
          next_state[lane] = DESKEW_ACQUIRE;
        end else if (stale[lane] || (forms && winners[lane] && !takes[lane])) begin
          next_state[lane] = DESKEW_ACQUIRE;
          next_discard[lane] = 1'b1;
        end else if (takes[lane]) begin
          next_state[lane] = DESKEW_GROUP;
        end
      end else if (head_valid[lane] && head_align[lane] && !head_pop[lane]) begin
        next_state[lane] = DESKEW_HOLD;
      end
    end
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

  assign next_coding = forms ? winner_coding : group_coding_q;
  assign next_rate = forms ? winner_rate : group_rate_q;
  assign next_ready = |next_group && &(next_valid | ~next_group);
  assign next_any_align = |(next_align & next_group);
  assign next_all_align = &(next_align | ~next_group);

  // the group waits at a set for a late lane of its configuration while its own count is within the tolerance
  always_comb begin
    next_waits = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (next_acquire[lane] && sts_coding[lane] == next_coding && sts_rate[2 * lane +: 2] == next_rate) begin
        next_waits = 1'b1;
      end
    end
    next_waits = next_waits && |(small_q & next_group);
  end

  assign next_group_request = next_ready && (!next_any_align || (next_all_align && !next_waits));
  assign next_request = next_acquire & next_valid & (~next_align | next_discard);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        state_q[lane] <= DESKEW_OFF;
        overflows_q[lane] <= '0;
      end
      faulted_q <= '0;
      dropped_q <= '0;
      full_count_q <= '0;
      request_q <= '0;
      group_request_q <= 1'b0;
      set_request_q <= 1'b0;
      group_coding_q <= 1'b0;
      group_rate_q <= 2'd0;
      deskew_fault <= '0;
      ev_joined <= '0;
      ev_align_loss <= '0;
      ev_group_formed <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        state_q[lane] <= next_state[lane];
        overflows_q[lane] <= sts_overflows[4 * lane +: 4];
        dropped_q[lane] <= sts_overflows[4 * lane +: 4] != overflows_q[lane];
      end
      full_count_q <= buffer_full;
      request_q <= next_request;
      group_request_q <= next_group_request;
      set_request_q <= next_group_request && next_all_align;
      if (forms) begin
        group_coding_q <= winner_coding;
        group_rate_q <= winner_rate;
      end

      // a fault is raised once, and the sequencer takes the lane down
      faulted_q <= (faulted_q | full) & reader_active;
      deskew_fault <= full & ~faulted_q & lane_up;
      ev_align_loss <= (full & ~faulted_q & lane_up) | leaves;
      ev_joined <= joins | takes;
      ev_group_formed <= forms;
    end
  end

  // count comparisons between lanes, two cycles behind the readers' counts
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        within_q[lane] <= '0;
        beyond_q[lane] <= '0;
      end
      small_q <= '0;
      large_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int other = 0; other < 4; other++) begin
          within_q[lane][other] <= {1'b0, entry_count[9 * lane +: 9]} <= {1'b0, entry_count[9 * other +: 9]} + 10'(SKEW_TOLERANCE);
          beyond_q[lane][other] <= {1'b0, entry_count[9 * lane +: 9]} > {1'b0, entry_count[9 * other +: 9]} + 10'(STALE_MARGIN + 1);
        end
        small_q[lane] <= entry_count[9 * lane +: 9] <= 9'(SKEW_TOLERANCE + 1);
        large_q[lane] <= entry_count[9 * lane +: 9] > 9'(SKEW_TOLERANCE + 1);
      end
    end
  end

  // a group beat is complete when the last member's entry of it arrives, two cycles after its read. A
  // beat that holds a data byte and a control byte can need a second rotator step, so the group lanes
  // skip the next read, the third after the beat's own. A cycle in which the group could pop but does
  // not delays the entries already read, so it also costs a read.
  always_comb begin
    for (int place = 0; place < 4; place++) begin
      held_before[place] = 1'b1;
      held_after[place] = 1'b1;
      place_data[place] = 1'b0;
      place_ctrl[place] = 1'b0;
      for (int lane = 0; lane < 4; lane++) begin
        if (in_group[lane]) begin
          held_before[place] = held_before[place] && beat_held[4 * lane + place];
          held_after[place] = held_after[place] && (beat_held[4 * lane + place] || beat_arriving[4 * lane + place]);
          place_data[place] = place_data[place] || beat_has_data[4 * lane + place];
          place_ctrl[place] = place_ctrl[place] || beat_has_ctrl[4 * lane + place];
        end
      end
      boundary[place] = members && held_after[place] && !held_before[place] && place_data[place] && place_ctrl[place];
    end
  end

  assign read_skip = |boundary || (ready && !group_pop) ? in_group : 4'd0;

  // beats already read are not judged by the latency assertion when the group holds with every head
  // ready, or when a member leaves and the entries that waited for it complete their beats
  always_comb begin
    group_disturbed = ready && merge_free && !group_pop;
    for (int lane = 0; lane < 4; lane++) begin
      if (in_group[lane] && next_state[lane] != DESKEW_GROUP) begin
        group_disturbed = 1'b1;
      end
    end
  end

  heads_present : assert property (@(posedge clk_core) !group_pop || &(head_valid | ~in_group));

endmodule
