module lal_gearbox (
  input  logic        rxclk,
  input  logic        rx_rst_n,
  input  logic        enable,
  input  logic        scan_en,
  input  logic [39:0] word_q,
  input  logic [39:0] word_prev_q,
  input  logic [39:0] word_prev2_q,
  input  logic        slip,
  output logic [65:0] block_q,
  output logic        block_valid_q
);

  logic [119:0] window;
  logic [6:0]   start_q;
  logic         extract;
  logic [6:0]   next_start;
  logic [65:0]  shifted;
  logic [32:0]  block_low_q;
  logic [32:0]  block_high_q;
  logic         low_clk;
  logic         high_clk;

  // path clocks, with the words held at zero while they are off
  lal_clock_gate u_low_gate (
    .clk         (rxclk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  lal_clock_gate u_high_gate (
    .clk         (rxclk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  // the oldest word holds bit 0 of the window
  assign window = {word_q, word_prev_q, word_prev2_q} & {120{enable}};

  // start_q is where the next block begins, counted from bit 0 of the oldest word
  assign extract = start_q < 7'd40;
  assign next_start = (extract ? start_q + 7'd26 : start_q - 7'd40) + {6'd0, slip};
  assign shifted = 66'(window >> start_q[5:0]);

  // The window holds reset values until the third edge after the release, so start_q starts three words
  // on, and the first block, taken at the fourth edge, begins at bit 0 of the first word received. A block
  // taken in the cycle of a slip still has the old boundary and is dropped.
  always_ff @(posedge low_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      start_q <= 7'd120;
      block_low_q <= '0;
      block_valid_q <= 1'b0;
    end else begin
      start_q <= next_start;
      if (extract) begin
        block_low_q <= shifted[32:0];
      end
      block_valid_q <= extract && !slip;
    end
  end

  always_ff @(posedge high_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      block_high_q <= '0;
    end else if (extract) begin
      block_high_q <= shifted[65:33];
    end
  end

  assign block_q = {block_high_q, block_low_q};

endmodule
