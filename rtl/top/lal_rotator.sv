module lal_rotator #(
  parameter int ROT_POSITIONS = 32
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         merge_valid,
  input  logic [255:0] merge_data,
  input  logic [31:0]  merge_present,
  input  logic [31:0]  merge_is_data,
  input  logic [31:0]  merge_close,
  input  logic [31:0]  merge_start,
  input  logic [31:0]  merge_before_ctrl,
  output logic         merge_ready,
  input  logic         window_ready,
  output logic         window_valid,
  output logic [255:0] window_data,
  output logic [31:0]  window_be,
  output logic         window_sop,
  output logic         window_eop,
  output logic         window_pending,
  output logic         release_now,
  output logic         release_eop,
  input  logic [3:0]   merge_age,
  input  logic         latency_exempt,
  output logic [3:0]   window_age,
  output logic [3:0]   release_age,
  output logic         latency_miss
);

  // landing granularity in bytes, and the shift in units of it
  localparam int GRAIN = 32 / ROT_POSITIONS;
  localparam int SHIFT_BITS = ROT_POSITIONS == 32 ? 5 : ROT_POSITIONS == 16 ? 4 : 3;

  function automatic logic [31:0] below_or(input logic [31:0] value);
    logic [31:0] result;
    result = value << 1;
    for (int step = 1; step < 32; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic several(input logic [31:0] value);
    logic [31:0] any;
    logic [31:0] many;
    any = value;
    many = '0;
    for (int width = 32; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        many[i] = many[2 * i] || many[2 * i + 1] || (any[2 * i] && any[2 * i + 1]);
        any[i] = any[2 * i] || any[2 * i + 1];
      end
    end
    return many[0];
  endfunction

  function automatic logic [4:0] position(input logic [31:0] one_hot);
    logic [4:0] result;
    result = '0;
    for (int p = 0; p < 32; p++) begin
      result = result | (one_hot[p] ? 5'(p) : 5'd0);
    end
    return result;
  endfunction

  function automatic logic [3:0] age_step(input logic [3:0] age);
    return age >= 4'd14 ? age : age + 4'd1;
  endfunction

  logic         busy_q;
  logic         open_q;
  logic         first_q;
  logic         pending_q;
  logic [4:0]   start_q;
  logic [31:0]  start_mask_q;
  logic [31:0]  base_mask_q;
  logic [31:0]  live_q;
  logic [255:0] prev_data_q;
  logic [31:0]  prev_is_data_q;
  logic [31:0]  prev_ctrl_q;
  logic [31:0]  prev_close_q;
  logic [31:0]  prev_start_q;
  logic [3:0]   prev_age_q;
  logic [1:0]   since_double_q;
  logic         behind_q;

  logic                  step;
  logic                  merge_step;
  logic                  busy_step;
  logic                  busy_ends_q;
  logic                  busy_ends;
  logic [31:0]           next_live;
  logic [31:0]           next_prev_start;
  logic                  fuse;
  logic                  merge_take;
  logic [SHIFT_BITS-1:0] shift;
  logic [4:0]            landing;
  logic [31:0]           landing_mask;
  logic [31:0]           merge_ctrl;
  logic [31:0]           lower_mask;
  logic                  close_below_base;
  logic                  nothing_above;
  logic                  close_decides;
  logic [31:0]           busy_close;
  logic [31:0]           busy_start;
  logic [31:0]           busy_ctrl;
  logic [31:0]           busy_clip;
  logic [511:0]          pair_data;
  logic [63:0]           pair_be;
  logic [511:0]          shifted_data;
  logic [63:0]           shifted_be;
  logic                  has_data;
  logic                  emit;
  logic                  emit_eop;
  logic                  emit_pending;
  logic                  closes;
  logic                  doubles;
  logic [31:0]           start_mask;
  logic [31:0]           close_mask;
  logic                  opens;
  logic [31:0]           merge_above_start;
  logic [31:0]           busy_above_start;
  logic [31:0]           above_start;
  logic [31:0]           first_start;
  logic [31:0]           start_grain_mask;
  logic [4:0]            start_position;
  logic                  more_closes;
  logic                  next_busy;
  logic                  double_miss;

  // a busy step that opens no packet leaves none open, so the next beat's own step would emit nothing:
  // that step is taken in the same cycle. Whether it opens one is known from the step before.
  assign step = (!window_valid || window_ready) && (busy_q || merge_valid);
  assign merge_step = step && !busy_q;
  assign busy_step = step && busy_q;
  assign busy_ends = busy_ends_q;
  assign fuse = busy_step && busy_ends && merge_valid;
  assign merge_take = merge_step || fuse;
  assign merge_ready = (!window_valid || window_ready) && (!busy_q || busy_ends);

  // the window starts at the open packet's base, and its first beat holds nothing below the first data byte
  assign shift = SHIFT_BITS'(start_q / 5'(GRAIN));
  assign landing = start_q % 5'(GRAIN);
  assign lower_mask = first_q ? start_mask_q : base_mask_q;

  assign landing_mask = first_q ? 32'hFFFF_FFFF << landing : 32'hFFFF_FFFF;

  // while a packet is open its close is the first present control byte
  assign merge_ctrl = merge_present & ~merge_is_data;
  assign close_below_base = |(merge_ctrl & ~base_mask_q);
  assign nothing_above = !(|(merge_present & base_mask_q));
  assign close_decides = |(merge_ctrl & base_mask_q) && !(|(merge_is_data & base_mask_q & merge_before_ctrl));

  // a busy step finishes the previous beat, up to its next control byte
  assign busy_close = prev_close_q & live_q;
  assign busy_start = prev_start_q & live_q;
  assign busy_ctrl = prev_ctrl_q & live_q;
  assign busy_clip = ~(below_or(busy_ctrl) | busy_ctrl);

  // two-beat window: the previous beat below, the merge register above
  assign pair_data = {merge_data, prev_data_q};
  assign pair_be[31:0] = busy_q ? prev_is_data_q & busy_clip : prev_is_data_q;
  assign pair_be[63:32] = busy_q ? 32'd0 : merge_is_data & merge_before_ctrl;

  always_comb begin
    shifted_data = pair_data;
    shifted_be = pair_be;
    for (int level = 0; level < SHIFT_BITS; level++) begin
      if (shift[level]) begin
        shifted_data = shifted_data >> (8 * GRAIN * (2 ** level));
        shifted_be = shifted_be >> (GRAIN * (2 ** level));
      end
    end
  end

  // found from the masks beside the shifter, to keep the shifter off the control paths
  always_comb begin
    if (busy_q) begin
      has_data = |(prev_is_data_q & busy_clip & lower_mask);
    end else begin
      has_data = |(prev_is_data_q & lower_mask) || |(merge_is_data & merge_before_ctrl & ~base_mask_q);
    end
  end

  // what the step emits and how the packet goes on
  always_comb begin
    if (busy_q) begin
      emit = has_data;
      emit_eop = 1'b1;
      emit_pending = 1'b0;
      closes = 1'b1;
      doubles = 1'b0;
      start_mask = fuse ? merge_start : busy_start;
      close_mask = fuse ? merge_close : busy_close;
    end else begin
      emit = open_q && has_data;
      emit_eop = close_below_base || (!nothing_above && close_decides);
      emit_pending = !close_below_base && nothing_above;
      closes = open_q && (close_below_base || (!nothing_above && close_decides));
      doubles = open_q && !close_below_base && !nothing_above && !close_decides && |merge_close;
      start_mask = merge_start;
      close_mask = merge_close;
    end
  end

  // after a close every remaining start follows it, so the first start is the next packet
  assign merge_above_start = below_or(merge_start);
  assign busy_above_start = below_or(busy_start);
  assign above_start = busy_q && !fuse ? busy_above_start : merge_above_start;
  assign first_start = start_mask & ~above_start;
  assign start_position = position(first_start);
  assign opens = (closes || !open_q) && |start_mask;
  assign more_closes = closes && !fuse ? several(close_mask) : |close_mask;
  assign next_busy = doubles || (opens && more_closes);

  // positions at or above the landing grain of the first start
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      start_grain_mask[p] = above_start[(p / GRAIN) * GRAIN + GRAIN - 1] || start_mask[(p / GRAIN) * GRAIN + GRAIN - 1];
    end
  end

  assign next_live = opens ? above_start : '1;
  assign next_prev_start = merge_take ? merge_start : prev_start_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      busy_ends_q <= 1'b1;
    end else if (step) begin
      busy_ends_q <= !(|(next_prev_start & next_live));
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      open_q <= 1'b0;
      first_q <= 1'b0;
      start_q <= '0;
      start_mask_q <= '1;
      base_mask_q <= '1;
      live_q <= '1;
    end else if (step) begin
      busy_q <= next_busy;
      if (opens) begin
        open_q <= 1'b1;
        first_q <= 1'b1;
        start_q <= start_position;
        start_mask_q <= first_start | above_start;
        base_mask_q <= start_grain_mask;
        live_q <= above_start;
      end else begin
        open_q <= doubles || (open_q && !closes);
        first_q <= first_q && !emit;
        live_q <= '1;
      end
    end
  end

  // previous beat, clocked only when the step takes the merge register (every such step is a step)
  for (genvar slice = 0; slice < 4; slice++) begin : g_prev
    logic prev_clk;

    lal_clock_gate u_prev_gate (
      .clk         (clk_core),
      .enable      (merge_take),
      .test_enable (scan_en),
      .gated_clk   (prev_clk)
    );

    always_ff @(posedge prev_clk or negedge rst_n) begin
      if (!rst_n) begin
        prev_data_q[64 * slice +: 64] <= '0;
      end else begin
        prev_data_q[64 * slice +: 64] <= merge_data[64 * slice +: 64];
      end
    end
  end

  logic prev_kind_clk;
  logic prev_frame_clk;

  lal_clock_gate u_prev_kind_gate (
    .clk         (clk_core),
    .enable      (merge_take),
    .test_enable (scan_en),
    .gated_clk   (prev_kind_clk)
  );

  lal_clock_gate u_prev_frame_gate (
    .clk         (clk_core),
    .enable      (merge_take),
    .test_enable (scan_en),
    .gated_clk   (prev_frame_clk)
  );

  always_ff @(posedge prev_kind_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_is_data_q <= '0;
      prev_ctrl_q <= '0;
    end else begin
      prev_is_data_q <= merge_is_data;
      prev_ctrl_q <= merge_ctrl;
    end
  end

  always_ff @(posedge prev_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_close_q <= '0;
      prev_start_q <= '0;
    end else begin
      prev_close_q <= merge_close;
      prev_start_q <= merge_start;
    end
  end

  // a window whose end is decided by the next present byte waits in the output stage
  assign release_now = merge_step && pending_q && |merge_present;
  assign release_eop = !(|(merge_is_data & merge_before_ctrl));

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (merge_step) begin
      if (emit && emit_pending) begin
        pending_q <= 1'b1;
      end else if (release_now) begin
        pending_q <= 1'b0;
      end
    end
  end

  // rotator register
  logic window_load;

  assign window_load = (!window_valid || window_ready) && step && emit;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else if (!window_valid || window_ready) begin
      window_valid <= step && emit;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_window
    logic window_clk;

    lal_clock_gate u_window_gate (
      .clk         (clk_core),
      .enable      (window_load),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_data[64 * slice +: 64] <= '0;
      end else begin
        window_data[64 * slice +: 64] <= shifted_data[64 * slice +: 64];
      end
    end
  end

  logic window_flag_clk;

  lal_clock_gate u_window_flag_gate (
    .clk         (clk_core),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_flag_clk)
  );

  always_ff @(posedge window_flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_be <= '0;
      window_sop <= 1'b0;
      window_eop <= 1'b0;
      window_pending <= 1'b0;
    end else begin
      window_be <= shifted_be[31:0] & landing_mask;
      window_sop <= first_q;
      window_eop <= emit_eop;
      window_pending <= emit_pending;
    end
  end

  // read age of the beat that decided each window, for the latency assertion
  assign release_age = latency_exempt ? 4'd15 : age_step(merge_age);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      prev_age_q <= '0;
      window_age <= '0;
      since_double_q <= 2'd2;
    end else begin
      if (latency_exempt) begin
        prev_age_q <= 4'd15;
      end else if (merge_take) begin
        prev_age_q <= age_step(merge_age);
      end else begin
        prev_age_q <= age_step(prev_age_q);
      end
      if (latency_exempt) begin
        window_age <= 4'd15;
      end else if (step && emit && (!window_valid || window_ready)) begin
        window_age <= age_step(busy_q ? prev_age_q : merge_age);
      end else begin
        window_age <= age_step(window_age);
      end
      if (merge_step && next_busy) begin
        since_double_q <= '0;
      end else if (merge_take && since_double_q != 2'd2) begin
        since_double_q <= since_double_q + 2'd1;
      end
    end
  end

  // two beats that each need a second step, closer than the bound allows, or a beat that needs a third.
  // The beats behind a marked beat inherit its delay until the rotator waits for a beat, whether the rotator
  // or a pkt_ready low cycle marked it, so behind_q follows latency_exempt.
  assign double_miss = (merge_step && next_busy && since_double_q != 2'd2) || (busy_step && !fuse && next_busy);
  assign latency_miss = double_miss || behind_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      behind_q <= 1'b0;
    end else begin
      behind_q <= latency_exempt && (busy_q || merge_valid);
    end
  end

  busy_ends_current : assert property (@(posedge clk_core) disable iff (!rst_n) busy_ends_q == !(|(prev_start_q & live_q)));

endmodule
