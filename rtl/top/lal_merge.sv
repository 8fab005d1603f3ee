module lal_merge
  import lal_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] head_data,
  input  logic [31:0]  head_ctrl,
  input  logic [3:0]   group_mask,
  input  logic         group_coding,
  input  logic         group_pop,
  input  logic         merge_ready,
  output logic         merge_free,
  output logic         merge_valid,
  output logic [255:0] merge_data,
  output logic [31:0]  merge_present,
  output logic [31:0]  merge_is_data,
  output logic [31:0]  merge_close,
  output logic [31:0]  merge_start,
  output logic [31:0]  merge_before_ctrl,
  output logic         ev_framing_error,
  input  logic [15:0]  head_age,
  input  logic         latency_exempt,
  output logic [3:0]   merge_age
);

  // type of the last present byte, which is all that framing carries between bytes
  localparam logic [1:0] LAST_OTHER = 2'd0;
  localparam logic [1:0] LAST_DATA = 2'd1;
  localparam logic [1:0] LAST_START = 2'd2;

  function automatic logic [3:0] age_step(input logic [3:0] age);
    return age >= 4'd14 ? age : age + 4'd1;
  endfunction

  logic [1:0]  last_q;

  logic [7:0]  byte_value [32];
  logic [31:0] byte_ctrl;
  logic [31:0] present;
  logic [31:0] is_data;
  logic [31:0] is_start;
  logic [31:0] is_end;
  logic [1:0]  byte_type [32];
  logic [31:0] seen [6];
  logic [1:0]  seen_type [6][32];
  logic [1:0]  before_type [32];
  logic [1:0]  last_type;
  logic [31:0] opens;
  logic [31:0] closes;
  logic [31:0] faults;
  logic [31:0] ctrl_seen;
  logic [3:0]  youngest;

  // lane slots to stream order
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      if (group_coding == CODING_64B66B) begin
        byte_value[j] = head_data[64 * (j / 8) + 8 * (j % 8) +: 8];
        byte_ctrl[j] = head_ctrl[8 * (j / 8) + (j % 8)];
        present[j] = group_mask[j / 8];
      end else begin
        byte_value[j] = head_data[64 * (j % 4) + 8 * (j / 4) +: 8];
        byte_ctrl[j] = head_ctrl[8 * (j % 4) + (j / 4)];
        present[j] = group_mask[j % 4];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      is_data[j] = present[j] && !byte_ctrl[j];
      is_start[j] = present[j] && byte_ctrl[j] && byte_value[j] == CODE_START;
      is_end[j] = present[j] && byte_ctrl[j] && byte_value[j] == CODE_END;
      if (is_data[j]) begin
        byte_type[j] = LAST_DATA;
      end else if (is_start[j]) begin
        byte_type[j] = LAST_START;
      end else begin
        byte_type[j] = LAST_OTHER;
      end
    end
  end

  // type of the nearest present byte below each position, in five doubling steps
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      seen[0][j] = present[j];
      seen_type[0][j] = byte_type[j];
    end
    for (int level = 0; level < 5; level++) begin
      for (int j = 0; j < 32; j++) begin
        if (j >= (1 << level) && !seen[level][j]) begin
          seen[level + 1][j] = seen[level][j - (1 << level)];
          seen_type[level + 1][j] = seen_type[level][j - (1 << level)];
        end else begin
          seen[level + 1][j] = seen[level][j];
          seen_type[level + 1][j] = seen_type[level][j];
        end
      end
    end
    before_type[0] = last_q;
    for (int j = 1; j < 32; j++) begin
      before_type[j] = seen[5][j - 1] ? seen_type[5][j - 1] : last_q;
    end
    last_type = seen[5][31] ? seen_type[5][31] : last_q;
  end

  // delimiters and framing errors
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      opens[j] = is_data[j] && before_type[j] != LAST_DATA;
      closes[j] = present[j] && byte_ctrl[j] && before_type[j] == LAST_DATA;
      faults[j] = (is_data[j] && before_type[j] == LAST_OTHER)
                  || (closes[j] && !is_end[j])
                  || (present[j] && byte_ctrl[j] && !is_end[j] && before_type[j] == LAST_START);
    end
  end

  // positions with no present control byte at or below them
  always_comb begin
    ctrl_seen = present & byte_ctrl;
    for (int step = 1; step < 32; step = step * 2) begin
      ctrl_seen = ctrl_seen | (ctrl_seen << step);
    end
  end

  assign merge_free = !merge_valid || merge_ready;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      ev_framing_error <= 1'b0;
    end else begin
      merge_valid <= group_pop || (merge_valid && !merge_ready);
      ev_framing_error <= group_pop && |faults;
    end
  end

  // merge register, clocked only on a group pop
  for (genvar slice = 0; slice < 4; slice++) begin : g_data
    logic data_clk;

    lal_clock_gate u_data_gate (
      .clk         (clk_core),
      .enable      (group_pop),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        merge_data[64 * slice +: 64] <= '0;
      end else begin
        for (int j = 0; j < 8; j++) begin
          merge_data[64 * slice + 8 * j +: 8] <= byte_value[8 * slice + j];
        end
      end
    end
  end

  logic byte_clk;
  logic frame_clk;
  logic control_clk;

  lal_clock_gate u_byte_gate (
    .clk         (clk_core),
    .enable      (group_pop),
    .test_enable (scan_en),
    .gated_clk   (byte_clk)
  );

  lal_clock_gate u_frame_gate (
    .clk         (clk_core),
    .enable      (group_pop),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  lal_clock_gate u_control_gate (
    .clk         (clk_core),
    .enable      (group_pop),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_present <= '0;
      merge_is_data <= '0;
    end else begin
      merge_present <= present;
      merge_is_data <= is_data;
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_close <= '0;
      merge_start <= '0;
    end else begin
      merge_close <= closes;
      merge_start <= opens;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_before_ctrl <= '0;
    end else begin
      merge_before_ctrl <= ~ctrl_seen;
    end
  end

  // The framing state carries from beat to beat, so it stays on the free clock, where it takes the reset at
  // every edge even if the reset gives it no edge of its own.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      last_q <= LAST_OTHER;
    end else if (group_pop) begin
      last_q <= last_type;
    end
  end

  // read age of the youngest group entry, which is the one that completed the beat
  always_comb begin
    youngest = 4'd15;
    for (int lane = 0; lane < 4; lane++) begin
      if (group_mask[lane] && head_age[4 * lane +: 4] < youngest) begin
        youngest = head_age[4 * lane +: 4];
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      merge_age <= '0;
    end else if (latency_exempt) begin
      merge_age <= 4'd15;
    end else if (group_pop) begin
      merge_age <= age_step(youngest);
    end else begin
      merge_age <= age_step(merge_age);
    end
  end

endmodule
