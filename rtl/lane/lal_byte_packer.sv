module lal_byte_packer
  import lal_pkg::*;
(
  input  logic        rxclk,
  input  logic        rx_rst_n,
  input  logic        enable,
  input  logic        scan_en,
  input  logic [31:0] byte_q,
  input  logic [3:0]  byte_control_q,
  input  logic [3:0]  keep_q,
  input  logic [3:0]  align_start_q,
  output logic        first_valid_q,
  output logic [63:0] first_data_q,
  output logic [7:0]  first_control_q,
  output logic        second_valid_q,
  output logic [23:0] second_data_q,
  output logic [2:0]  second_control_q
);

  // a byte with its control flag in bit 8
  localparam logic [8:0] ITEM_PAD = {1'b1, CODE_PAD};
  localparam logic [8:0] ITEM_ALIGN = {1'b1, CODE_ALIGN};

  logic [3:0] before_align;
  logic [3:0] early_mask;
  logic [2:0] early_position [4];
  logic [8:0] early_item [4];
  logic [2:0] early_count;
  logic [2:0] late_count;

  logic [8:0] early_q [4];
  logic [2:0] early_count_q;
  logic       align_q;
  logic [2:0] late_count_q;

  logic [8:0] entry_q [8];
  logic [2:0] fill_q;

  logic [8:0] merged [11];
  logic [3:0] count;
  logic       complete;
  logic [3:0] leftover;
  logic [8:0] first_item [8];
  logic [8:0] second_item [3];
  logic       first_valid;
  logic       second_valid;
  logic [8:0] next_entry [8];
  logic [2:0] next_fill;
  logic       early_clk;
  logic       second_clk;

  // path clocks: the early stage, four slices of the open and first entries, and the second entry with the flags
  lal_clock_gate u_early_gate (
    .clk         (rxclk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  lal_clock_gate u_second_gate (
    .clk         (rxclk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  // bytes ahead of an align set move to the front, skipped bytes drop out
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      before_align[i] = ~|(align_start_q & ~(4'b1110 << i));
    end
    early_mask = keep_q & before_align;
    for (int i = 0; i < 4; i++) begin
      early_position[i] = 3'd0;
      for (int k = 0; k < i; k++) begin
        early_position[i] = early_position[i] + {2'b00, early_mask[k]};
      end
    end
    early_count = 3'd0;
    for (int k = 0; k < 4; k++) begin
      early_count = early_count + {2'b00, early_mask[k]};
    end
    for (int s = 0; s < 4; s++) begin
      early_item[s] = '0;
      for (int i = s; i < 4; i++) begin
        if (early_mask[i] && early_position[i] == 3'(s)) begin
          early_item[s] = {byte_control_q[i], byte_q[8 * i +: 8]};
        end
      end
    end
    late_count = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (align_start_q[i]) begin
        late_count = 3'(4 - i);
      end
    end
  end

  always_ff @(posedge early_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      for (int s = 0; s < 4; s++) begin
        early_q[s] <= '0;
      end
      early_count_q <= 3'd0;
      align_q <= 1'b0;
      late_count_q <= 3'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        early_q[s] <= early_item[s];
      end
      early_count_q <= early_count;
      align_q <= |align_start_q;
      late_count_q <= late_count;
    end
  end

  // append at the fill level, up to three bytes run into the next entry
  always_comb begin
    for (int i = 0; i < 11; i++) begin
      merged[i] = '0;
      if (i < 8 && 4'(i) < {1'b0, fill_q}) begin
        merged[i] = entry_q[i];
      end
      for (int s = 0; s < 4; s++) begin
        if (i >= s && i - s < 8 && 4'(i - s) == {1'b0, fill_q}) begin
          merged[i] = early_q[s];
        end
      end
    end
    count = {1'b0, fill_q} + {1'b0, early_count_q};
    complete = count[3];
    leftover = count - 4'd8;
  end

  // an align set closes the open entry with pad bytes, and a second entry carries at most three bytes
  always_comb begin
    first_valid = complete || (align_q && count != 4'd0);
    second_valid = complete && align_q && leftover != 4'd0;
    for (int i = 0; i < 8; i++) begin
      first_item[i] = (complete || 4'(i) < count) ? merged[i] : ITEM_PAD;
    end
    for (int i = 0; i < 3; i++) begin
      second_item[i] = (4'(i) < leftover) ? merged[i + 8] : ITEM_PAD;
    end
    for (int i = 0; i < 8; i++) begin
      if (align_q) begin
        next_entry[i] = ITEM_ALIGN;
      end else if (complete && i < 3) begin
        next_entry[i] = merged[i + 8];
      end else begin
        next_entry[i] = merged[i];
      end
    end
    if (align_q) begin
      next_fill = late_count_q;
    end else begin
      next_fill = count[2:0];
    end
  end

  // open and first entries, two bytes a slice
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic       slice_clk;
    logic [8:0] open_q [2];
    logic [8:0] first_q [2];

    lal_clock_gate u_gate (
      .clk         (rxclk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk or negedge rx_rst_n) begin
      if (!rx_rst_n) begin
        for (int k = 0; k < 2; k++) begin
          open_q[k] <= '0;
          first_q[k] <= '0;
        end
      end else begin
        for (int k = 0; k < 2; k++) begin
          open_q[k] <= next_entry[2 * s + k];
          first_q[k] <= first_item[2 * s + k];
        end
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_byte
      assign entry_q[2 * s + k] = open_q[k];
      assign first_data_q[16 * s + 8 * k +: 8] = first_q[k][7:0];
      assign first_control_q[2 * s + k] = first_q[k][8];
    end
  end

  always_ff @(posedge second_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      fill_q <= 3'd0;
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
      second_data_q <= '0;
      second_control_q <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        second_data_q[8 * i +: 8] <= second_item[i][7:0];
        second_control_q[i] <= second_item[i][8];
      end
      fill_q <= next_fill;
      first_valid_q <= first_valid;
      second_valid_q <= second_valid;
    end
  end

endmodule
