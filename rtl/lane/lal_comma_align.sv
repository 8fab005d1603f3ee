module lal_comma_align (
  input  logic        rxclk,
  input  logic        rx_rst_n,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        starting,
  input  logic [8:0]  word_head_q,
  input  logic [39:0] word_prev_q,
  input  logic [8:0]  word_prev_head_q,
  input  logic [39:0] word_prev2_q,
  output logic [39:0] symbols_q,
  output logic        symbols_valid_q,
  output logic        aligned_q
);

  logic [48:0] search_window;
  logic [48:0] extract_window;
  logic [39:0] hit;
  logic [39:0] earlier;
  logic [39:0] first;
  logic [9:0]  first_offset;
  logic        found;
  logic        window_received_q;
  logic [9:0]  offset_q;
  logic [39:0] extracted;
  logic        path_clk;

  // path clock, with the words held at zero while it is off
  lal_clock_gate u_gate (
    .clk         (rxclk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (path_clk)
  );

  // a symbol may start at any bit of the older word and run into the newer one
  assign search_window = {word_head_q, word_prev_q} & {49{enable}};

  // the same bits one cycle later, when the offset found in them is ready
  assign extract_window = {word_prev_head_q, word_prev2_q} & {49{enable}};

  // comma search, abcdeif = 0011111 or 1100000
  always_comb begin
    for (int p = 0; p < 40; p++) begin
      hit[p] = (search_window[p +: 7] == 7'b1111100) || (search_window[p +: 7] == 7'b0000011);
    end
  end

  // the earliest comma of the word sets the boundary
  always_comb begin
    for (int p = 0; p < 40; p++) begin
      earlier[p] = |(hit & ~({40{1'b1}} << p));
    end
    first = hit & ~earlier;
    for (int k = 0; k < 10; k++) begin
      first_offset[k] = first[k] | first[k + 10] | first[k + 20] | first[k + 30];
    end
  end

  // The older word holds its reset value until the second edge after the release, and a comma found
  // across it would set a boundary in bits never received, so the search counts only from that edge.
  always_ff @(posedge path_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      window_received_q <= 1'b0;
    end else begin
      window_received_q <= !starting;
    end
  end

  assign found = |hit && window_received_q;

  always_ff @(posedge path_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      offset_q <= '0;
      aligned_q <= 1'b0;
    end else begin
      if (found) begin
        offset_q <= first_offset;
      end
      aligned_q <= aligned_q | found;
    end
  end

  // extraction at the one-hot offset, from the words searched one edge before
  always_comb begin
    extracted = '0;
    for (int k = 0; k < 10; k++) begin
      extracted = extracted | (extract_window[k +: 40] & {40{offset_q[k]}});
    end
  end

  always_ff @(posedge path_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      symbols_q <= '0;
      symbols_valid_q <= 1'b0;
    end else begin
      symbols_q <= extracted;
      symbols_valid_q <= aligned_q;
    end
  end

endmodule
