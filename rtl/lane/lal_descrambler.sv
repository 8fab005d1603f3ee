module lal_descrambler (
  input  logic        rxclk,
  input  logic        rx_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic        starting,
  input  logic [65:0] block_q,
  input  logic        block_valid_q,
  output logic [63:0] payload_q,
  output logic [1:0]  header_q,
  output logic        payload_valid_q
);

  logic [57:0]  history_q;
  logic [121:0] stream;
  logic [63:0]  descrambled;
  logic         history_clk;
  logic         payload_clk;

  // block clocks, one for the history and header and one for the payload
  lal_clock_gate u_history_gate (
    .clk         (rxclk),
    .enable      (block_valid_q || starting),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  lal_clock_gate u_payload_gate (
    .clk         (rxclk),
    .enable      (block_valid_q || starting),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  // received bits: the last 58 of the previous block, then this block's payload
  assign stream = {block_q[65:2], history_q};

  always_comb begin
    for (int n = 0; n < 64; n++) begin
      descrambled[n] = stream[n + 58] ^ stream[n + 19] ^ stream[n];
    end
  end

  // The registers load at every edge that their gates pass, also at the first edge out of reset, when the
  // gearbox still holds its reset value and so every next value equals the reset value.
  hold_unneeded : assert property (@(posedge rxclk) disable iff (!rx_rst_n || !rst_n)
                                   starting && !block_valid_q |=> $stable({history_q, header_q, payload_q}));

  always_ff @(posedge history_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      history_q <= '0;
      header_q <= 2'b00;
    end else begin
      history_q <= block_q[65:8];
      header_q <= block_q[1:0];
    end
  end

  always_ff @(posedge payload_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      payload_q <= '0;
    end else begin
      payload_q <= descrambled;
    end
  end

  always_ff @(posedge rxclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      payload_valid_q <= 1'b0;
    end else begin
      payload_valid_q <= block_valid_q;
    end
  end

endmodule
