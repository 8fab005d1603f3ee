module lal_set_detector
  import lal_pkg::*;
(
  input  logic        rxclk,
  input  logic        rx_rst_n,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        protocol,
  input  logic [31:0] value_q,
  input  logic [3:0]  control_q,
  input  logic [3:0]  code_error_q,
  input  logic [3:0]  disparity_error_q,
  input  logic        decoded_valid_q,
  output logic [31:0] byte_q,
  output logic [3:0]  byte_control_q,
  output logic [3:0]  keep_q,
  output logic [3:0]  align_start_q
);

  // K characters as the decoder reports them
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_2 = 8'h5C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

  logic [31:0] held_value_q;
  logic [3:0]  held_control_q;
  logic [3:0]  held_error_q;
  logic        held_valid_q;
  logic [1:0]  carry_count_q;
  logic        carry_align_q;

  logic [7:0]  symbol_value [5];
  logic [4:0]  symbol_control;
  logic [4:0]  symbol_error;
  logic [4:0]  is_comma;
  logic [4:0]  is_align_second;
  logic [4:0]  is_skip_second;
  logic [3:0]  in_carry;
  logic [3:0]  candidate;
  logic [3:0]  start;
  logic [3:0]  covered;
  logic        start_align;
  logic [3:0]  align_position;
  logic [3:0]  skip_position;
  logic [7:0]  mapped_byte [4];
  logic [3:0]  mapped_control;
  logic [1:0]  next_carry_count;
  logic        held_clk;
  logic        output_clk;

  // path clocks, one for the held word and one for the mapped bytes
  lal_clock_gate u_held_gate (
    .clk         (rxclk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  lal_clock_gate u_output_gate (
    .clk         (rxclk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // a set that starts at the last symbol needs the first symbol of the next word
  always_ff @(posedge held_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      held_value_q <= '0;
      held_control_q <= '0;
      held_error_q <= '0;
      held_valid_q <= 1'b0;
    end else begin
      held_value_q <= value_q;
      held_control_q <= control_q;
      held_error_q <= code_error_q | disparity_error_q;
      held_valid_q <= decoded_valid_q;
    end
  end

  // symbols 0 to 3 of the held word, symbol 4 is the next word's first
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      symbol_value[j] = held_value_q[8 * j +: 8];
      symbol_control[j] = held_control_q[j];
      symbol_error[j] = held_error_q[j];
    end
    symbol_value[4] = value_q[7:0];
    symbol_control[4] = control_q[0];
    symbol_error[4] = code_error_q[0] | disparity_error_q[0];
    for (int j = 0; j < 5; j++) begin
      is_comma[j] = symbol_control[j] && !symbol_error[j] && symbol_value[j] == K28_5;
      is_align_second[j] = symbol_control[j] && !symbol_error[j] && symbol_value[j] == K28_3;
      is_skip_second[j] = symbol_control[j] && !symbol_error[j] && symbol_value[j] == K28_0;
    end
  end

  // set start: K28.5 then K28.3 (align) or K28.0 (skip), outside a running set
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      in_carry[j] = 2'(j) < carry_count_q;
      candidate[j] = held_valid_q && !in_carry[j] && is_comma[j] && (is_align_second[j + 1] || is_skip_second[j + 1]);
    end
    for (int j = 0; j < 4; j++) begin
      covered[j] = |(candidate & ~(4'b1110 << j));
      start[j] = candidate[j] && ~|(candidate & ~(4'b1111 << j));
    end
    start_align = |(start & is_align_second[4:1]);
    next_carry_count = 2'd0;
    for (int j = 1; j < 4; j++) begin
      if (start[j]) begin
        next_carry_count = 2'(j);
      end
    end
    for (int j = 0; j < 4; j++) begin
      align_position[j] = (in_carry[j] && carry_align_q) || (covered[j] && start_align);
      skip_position[j] = (in_carry[j] && !carry_align_q) || (covered[j] && !start_align);
    end
  end

  // control codes outside a set
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      mapped_control[j] = 1'b1;
      if (symbol_error[j]) begin
        mapped_byte[j] = CODE_ERROR;
      end else if (!symbol_control[j]) begin
        mapped_byte[j] = symbol_value[j];
        mapped_control[j] = 1'b0;
      end else if (symbol_value[j] == K28_5) begin
        mapped_byte[j] = CODE_IDLE;
      end else if (symbol_value[j] == K27_7) begin
        mapped_byte[j] = CODE_START;
      end else if (symbol_value[j] == K28_2 && protocol == PROTOCOL_IB) begin
        mapped_byte[j] = CODE_START;
      end else if (symbol_value[j] == K29_7) begin
        mapped_byte[j] = CODE_END;
      end else begin
        mapped_byte[j] = CODE_ERROR;
      end
    end
  end

  always_ff @(posedge output_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      carry_count_q <= 2'd0;
      carry_align_q <= 1'b0;
      byte_q <= '0;
      byte_control_q <= '0;
      keep_q <= '0;
      align_start_q <= '0;
    end else begin
      carry_count_q <= next_carry_count;
      carry_align_q <= start_align;
      for (int j = 0; j < 4; j++) begin
        byte_q[8 * j +: 8] <= align_position[j] ? CODE_ALIGN : mapped_byte[j];
        byte_control_q[j] <= align_position[j] | mapped_control[j];
      end
      keep_q <= {4{held_valid_q}} & ~skip_position;
      align_start_q <= start & {4{start_align}};
    end
  end

endmodule
