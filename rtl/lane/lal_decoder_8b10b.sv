module lal_decoder_8b10b (
  input  logic        rxclk,
  input  logic        rx_rst_n,
  input  logic        enable,
  input  logic        scan_en,
  input  logic [39:0] symbols_q,
  input  logic        symbols_valid_q,
  output logic [31:0] value_q,
  output logic [3:0]  control_q,
  output logic [3:0]  code_error_q,
  output logic [3:0]  disparity_error_q,
  output logic        decoded_valid_q
);

  logic [7:0] value [4];
  logic [3:0] control;
  logic [3:0] code_error;
  logic [3:0] needs_negative;
  logic [3:0] needs_positive;
  logic [3:0] sets_positive_6b;
  logic [3:0] sets_negative_6b;
  logic [3:0] sets_positive_4b;
  logic [3:0] sets_negative_4b;

  logic [31:0] table_value_q;
  logic [3:0]  table_control_q;
  logic [3:0]  table_code_error_q;
  logic [3:0]  needs_negative_q;
  logic [3:0]  needs_positive_q;
  logic [3:0]  sets_positive_6b_q;
  logic [3:0]  sets_negative_6b_q;
  logic [3:0]  sets_positive_4b_q;
  logic [3:0]  sets_negative_4b_q;
  logic        table_valid_q;

  logic [4:0]  disparity;
  logic [3:0]  disparity_error;
  logic        disparity_positive_q;
  logic        table_clk;
  logic        output_clk;

  // path clocks, one for the table lookups and one for the valid flag and the output stage
  lal_clock_gate u_table_gate (
    .clk         (rxclk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  lal_clock_gate u_output_gate (
    .clk         (rxclk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // table lookup of each symbol
  for (genvar j = 0; j < 4; j++) begin : g_symbol
    lal_symbol_decoder u_symbol (
      .symbol           (symbols_q[10 * j +: 10]),
      .value            (value[j]),
      .control          (control[j]),
      .code_error       (code_error[j]),
      .needs_negative   (needs_negative[j]),
      .needs_positive   (needs_positive[j]),
      .sets_positive_6b (sets_positive_6b[j]),
      .sets_negative_6b (sets_negative_6b[j]),
      .sets_positive_4b (sets_positive_4b[j]),
      .sets_negative_4b (sets_negative_4b[j])
    );
  end

  always_ff @(posedge table_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      table_value_q <= '0;
      table_control_q <= '0;
      table_code_error_q <= '0;
      needs_negative_q <= '0;
      needs_positive_q <= '0;
      sets_positive_6b_q <= '0;
      sets_negative_6b_q <= '0;
      sets_positive_4b_q <= '0;
      sets_negative_4b_q <= '0;
    end else begin
      table_value_q <= {value[3], value[2], value[1], value[0]};
      table_control_q <= control;
      table_code_error_q <= code_error;
      needs_negative_q <= needs_negative;
      needs_positive_q <= needs_positive;
      sets_positive_6b_q <= sets_positive_6b;
      sets_negative_6b_q <= sets_negative_6b;
      sets_positive_4b_q <= sets_positive_4b;
      sets_negative_4b_q <= sets_negative_4b;
    end
  end

  always_ff @(posedge output_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      table_valid_q <= 1'b0;
    end else begin
      table_valid_q <= symbols_valid_q;
    end
  end

  // running disparity through the four symbols, 1 = positive
  assign disparity[0] = disparity_positive_q;

  for (genvar j = 0; j < 4; j++) begin : g_disparity
    assign disparity_error[j] = !table_code_error_q[j]
                                && ((needs_negative_q[j] && disparity[j]) || (needs_positive_q[j] && !disparity[j]));
    assign disparity[j + 1] = sets_positive_4b_q[j]
                              || (!sets_negative_4b_q[j]
                                  && (sets_positive_6b_q[j] || (!sets_negative_6b_q[j] && disparity[j])));
  end

  // disparity stays negative until the first comma, then follows the received symbols
  always_ff @(posedge output_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      disparity_positive_q <= 1'b0;
      value_q <= '0;
      control_q <= '0;
      code_error_q <= '0;
      disparity_error_q <= '0;
      decoded_valid_q <= 1'b0;
    end else begin
      if (table_valid_q) begin
        disparity_positive_q <= disparity[4];
      end
      value_q <= table_value_q;
      control_q <= table_control_q;
      code_error_q <= table_code_error_q & {4{table_valid_q}};
      disparity_error_q <= disparity_error & {4{table_valid_q}};
      decoded_valid_q <= table_valid_q;
    end
  end

endmodule
