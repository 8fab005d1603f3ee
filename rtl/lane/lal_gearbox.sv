module lal_gearbox (
  input  logic        rxclk,
  input  logic        rx_rst_n,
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

  // the oldest word holds bit 0 of the window
  assign window = {word_q, word_prev_q, word_prev2_q};

  // start_q is where the next block begins, counted from bit 0 of the oldest word
  assign extract = start_q < 7'd40;
  assign next_start = (extract ? start_q + 7'd26 : start_q - 7'd40) + {6'd0, slip};
  assign shifted = 66'(window >> start_q[5:0]);

  // a block taken in the cycle of a slip still has the old boundary and is dropped
  always_ff @(posedge rxclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      start_q <= 7'd0;
      block_q <= '0;
      block_valid_q <= 1'b0;
    end else begin
      start_q <= next_start;
      if (extract) begin
        block_q <= shifted;
      end
      block_valid_q <= extract && !slip;
    end
  end

endmodule
