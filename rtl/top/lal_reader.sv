module lal_reader
  import lal_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        rd_pop,
  output logic        pop_late_q,
  input  logic [79:0] rd_data,
  input  logic        rd_valid,
  input  logic [8:0]  rd_count,
  input  logic        active,
  input  logic        read_skip,
  input  logic        head_pop,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic [7:0]  head_ctrl,
  output logic        head_align,
  output logic [3:0]  beat_held,
  output logic [3:0]  beat_arriving,
  output logic [3:0]  beat_has_data,
  output logic [3:0]  beat_has_ctrl,
  output logic        next_valid_hold,
  output logic        next_valid_pop,
  output logic        next_align_hold,
  output logic        next_align_pop,
  output logic [8:0]  entry_count_q,
  output logic        buffer_full,
  output logic        ev_parity_error,
  input  logic        in_group,
  input  logic        latency_exempt,
  output logic [3:0]  head_age
);

  localparam int DEPTH = 4;

  function automatic logic [3:0] age_step(input logic [3:0] age);
    return age >= 4'd14 ? age : age + 4'd1;
  endfunction

  logic [71:0] slot_q [DEPTH];
  logic [2:0]  count_q;

  logic        push;
  logic [71:0] kept [DEPTH];
  logic [71:0] shifted [DEPTH];
  logic [2:0]  reserved;
  logic        available;
  logic        credit;
  logic [7:0]  odd_bytes;

  // slot 0 is the reader register, and an arriving entry bypasses empty slots. Both outcomes are
  // formed before the late head_pop picks one.
  assign push = rd_valid && active;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && count_q == 3'(i)) begin
        kept[i] = rd_data[71:0];
      end else begin
        kept[i] = slot_q[i];
      end
      if (push && count_q == 3'(i + 1)) begin
        shifted[i] = rd_data[71:0];
      end else if (i < DEPTH - 1) begin
        shifted[i] = slot_q[i + 1];
      end else begin
        shifted[i] = slot_q[i];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (!active) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + {2'd0, push} - {2'd0, head_pop};
    end
  end

  // slot clocks. A slot changes when an arriving entry lands in it or on a pop, which shifts it down.
  // The last slot has no slot above it, so only an arriving entry changes it.
  logic [DEPTH-1:0] slot_load;

  always_comb begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      slot_load[i] = active && ((push && count_q == 3'(i)) || head_pop);
    end
    slot_load[DEPTH-1] = push && count_q - {2'd0, head_pop} == 3'(DEPTH - 1);
  end

  // two gates a slot, each with half of its bits
  localparam int HALF = 36;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic            slot_clk;
      logic [HALF-1:0] slot_half_q;

      lal_clock_gate u_slot_gate (
        .clk         (clk_core),
        .enable      (slot_load[i]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          slot_half_q <= '0;
        end else begin
          slot_half_q <= head_pop ? shifted[i][HALF * half +: HALF] : kept[i][HALF * half +: HALF];
        end
      end

      assign slot_q[i][HALF * half +: HALF] = slot_half_q;
    end
  end

  assign head_valid = count_q != 3'd0;
  assign head_data = slot_q[0][63:0];
  assign head_ctrl = slot_q[0][71:64];
  assign head_align = head_valid && head_ctrl[0] && head_data[7:0] == CODE_ALIGN;

  // control flags of every entry held or arriving, by its place behind the head
  logic [7:0] place_ctrl [DEPTH];

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      beat_held[i] = count_q > 3'(i);
      beat_arriving[i] = push && count_q == 3'(i);
      place_ctrl[i] = beat_held[i] ? slot_q[i][71:64] : rd_data[71:64];
      beat_has_data[i] = (beat_held[i] || beat_arriving[i]) && !(&place_ctrl[i]);
      beat_has_ctrl[i] = (beat_held[i] || beat_arriving[i]) && |place_ctrl[i];
    end
  end

  // the head of the next cycle, with and without a pop in this one, so that pops can be decided a cycle ahead
  function automatic logic is_align(input logic ctrl, input logic [7:0] value);
    return ctrl && value == CODE_ALIGN;
  endfunction

  assign next_valid_hold = count_q != 3'd0 || push;
  assign next_valid_pop = count_q > 3'd1 || push;
  assign next_align_hold = count_q != 3'd0 ? is_align(slot_q[0][64], slot_q[0][7:0]) : is_align(rd_data[64], rd_data[7:0]);
  assign next_align_pop = count_q > 3'd1 ? is_align(slot_q[1][64], slot_q[1][7:0]) : is_align(rd_data[64], rd_data[7:0]);

  // credit: every entry popped from the lane and not yet taken from the reader has a slot
  assign reserved = count_q + {2'd0, rd_pop} + {2'd0, pop_late_q} + {2'd0, rd_valid};
  assign available = rd_count > {8'd0, rd_pop};
  assign credit = reserved - {2'd0, head_pop} < 3'(DEPTH);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rd_pop <= 1'b0;
      pop_late_q <= 1'b0;
      entry_count_q <= '0;
    end else begin
      rd_pop <= active && available && credit && !read_skip;
      pop_late_q <= rd_pop;
      entry_count_q <= rd_count + {6'd0, count_q} + {8'd0, pop_late_q} + {8'd0, rd_valid};
    end
  end

  assign buffer_full = rd_count[8];

  // parity of each byte with its control flag
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      odd_bytes[i] = ^{rd_data[8 * i +: 8], rd_data[64 + i], rd_data[72 + i]};
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ev_parity_error <= 1'b0;
    end else begin
      ev_parity_error <= push && |odd_bytes;
    end
  end

  // read age of each held entry; entries read outside the group or across a stall are not judged
  logic [3:0] slot_age_q [DEPTH];
  logic [1:0] exempt_history_q;
  logic [1:0] group_history_q;
  logic [3:0] arrival_age;

  assign arrival_age = latency_exempt || |exempt_history_q || !in_group || !(&group_history_q) ? 4'd15 : 4'd2;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      exempt_history_q <= '0;
      group_history_q <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        slot_age_q[i] <= '0;
      end
    end else begin
      exempt_history_q <= {exempt_history_q[0], latency_exempt};
      group_history_q <= {group_history_q[0], in_group};
      for (int i = 0; i < DEPTH; i++) begin
        if (latency_exempt) begin
          slot_age_q[i] <= 4'd15;
        end else if (push && count_q - {2'd0, head_pop} == 3'(i)) begin
          slot_age_q[i] <= arrival_age;
        end else if (head_pop && i < DEPTH - 1) begin
          slot_age_q[i] <= age_step(slot_age_q[i + 1]);
        end else begin
          slot_age_q[i] <= age_step(slot_age_q[i]);
        end
      end
    end
  end

  assign head_age = slot_age_q[0];

endmodule
