module lal_block_lock (
  input  logic       rxclk,
  input  logic       rx_rst_n,
  input  logic       scan_en,
  input  logic       starting,
  input  logic [1:0] header,
  input  logic       block_valid_q,
  output logic       slip,
  output logic       locked_q,
  output logic       block_locked_q
);

  logic       header_valid;
  logic [5:0] block_count_q;
  logic [3:0] invalid_count_q;
  logic       lose_lock;
  logic       block_clk;

  // every register here loads only with a block
  lal_clock_gate u_gate (
    .clk         (rxclk),
    .enable      (block_valid_q || starting),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  // sync header 01 or 10
  assign header_valid = header[0] ^ header[1];
  assign lose_lock = locked_q && !header_valid && invalid_count_q == 4'd15;
  assign slip = block_valid_q && !header_valid && (!locked_q || lose_lock);

  // lock after 64 valid headers in a row, and lose it at 16 invalid headers in a window of 64 blocks
  always_ff @(posedge block_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      locked_q <= 1'b0;
      block_count_q <= 6'd0;
      invalid_count_q <= 4'd0;
      block_locked_q <= 1'b0;
    end else if (block_valid_q) begin
      block_locked_q <= locked_q;
      if (!locked_q) begin
        if (!header_valid) begin
          block_count_q <= 6'd0;
        end else begin
          block_count_q <= block_count_q + 6'd1;
          if (block_count_q == 6'd63) begin
            locked_q <= 1'b1;
          end
        end
        invalid_count_q <= 4'd0;
      end else if (lose_lock) begin
        locked_q <= 1'b0;
        block_count_q <= 6'd0;
        invalid_count_q <= 4'd0;
      end else begin
        block_count_q <= block_count_q + 6'd1;
        if (block_count_q == 6'd63) begin
          invalid_count_q <= 4'd0;
        end else if (!header_valid) begin
          invalid_count_q <= invalid_count_q + 4'd1;
        end
      end
    end
  end

endmodule
