module lal_front_end (
  input  logic        rxclk,
  input  logic        rx_rst_n,
  input  logic [39:0] rx_data,
  output logic [39:0] word_q,
  output logic [39:0] word_prev_q,
  output logic [39:0] word_prev2_q
);

  // capture at the partition edge, then two older words for the aligners
  always_ff @(posedge rxclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      word_q <= '0;
      word_prev_q <= '0;
      word_prev2_q <= '0;
    end else begin
      word_q <= rx_data;
      word_prev_q <= word_q;
      word_prev2_q <= word_prev_q;
    end
  end

endmodule
