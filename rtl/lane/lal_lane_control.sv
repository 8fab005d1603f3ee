module lal_lane_control
  import lal_pkg::*;
(
  input  logic       rxclk,
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       seq_rx_reset,
  input  logic       rx_lock,
  input  logic       cfg_coding,
  input  logic       cfg_protocol,
  input  logic [1:0] cfg_rate,
  input  logic       comma_aligned,
  input  logic       block_locked,
  input  logic [3:0] code_errors_8b10b,
  input  logic [3:0] disparity_errors_8b10b,
  input  logic       code_error_64b66b,
  input  logic       overflow,
  output logic       core_rst_n,
  output logic       rx_rst_n,
  output logic       coding,
  output logic       protocol,
  output logic       enable_8b10b,
  output logic       enable_64b66b,
  output logic       starting,
  output logic       sts_rx_up,
  output logic       sts_rx_toggle,
  output logic       sts_rx_lock,
  output logic       sts_aligned,
  output logic       sts_coding,
  output logic       sts_protocol,
  output logic [1:0] sts_rate,
  output logic [3:0] sts_code_errors,
  output logic [3:0] sts_disp_errors,
  output logic [3:0] sts_overflows
);

  logic       applied_coding_q;
  logic       applied_protocol_q;
  logic [1:0] applied_rate_q;
  logic       rx_coding_q;
  logic       rx_up_q;
  logic       rx_toggle_q;
  logic       aligned_q;
  logic [3:0] code_events;
  logic [3:0] disparity_events;
  logic [3:0] code_errors_gray;
  logic [3:0] disparity_errors_gray;
  logic [3:0] overflow_count;
  logic [3:0] overflow_next;
  logic [3:0] overflows_gray_q;

  // resets
  lal_reset_sync u_core_reset (
    .clk        (clk_core),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (core_rst_n)
  );

  lal_reset_sync u_rx_reset (
    .clk        (rxclk),
    .arst_n     (!seq_rx_reset),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (rx_rst_n)
  );

  // applied configuration, loaded only while the receive side is held in reset
  logic config_clk;

  lal_clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (seq_rx_reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      applied_coding_q <= CODING_8B10B;
      applied_protocol_q <= PROTOCOL_FC;
      applied_rate_q <= 2'd0;
    end else begin
      applied_coding_q <= cfg_coding;
      applied_protocol_q <= cfg_protocol;
      applied_rate_q <= cfg_rate;
    end
  end

  // the receive side takes the applied copy as static because it cannot change after release
  assign coding = applied_coding_q;
  assign protocol = applied_protocol_q;
  assign sts_coding = applied_coding_q;
  assign sts_protocol = applied_protocol_q;
  assign sts_rate = applied_rate_q;

  // coding in rxclk for the path enables
  // This flop has no reset, because it must load while the receive reset holds every other rxclk flop.
  // It takes its last value at the first edge out of reset, a full period after the coding settled.
  always_ff @(posedge rxclk) begin
    if (!rx_up_q) begin
      rx_coding_q <= applied_coding_q;
    end
  end

  rx_coding_applied : assert property (@(posedge rxclk) disable iff (!rx_rst_n || !rst_n) !rx_up_q || rx_coding_q == applied_coding_q);

  // both paths run at the first edge out of reset, then only the one of the coding
  assign enable_8b10b = rx_coding_q == CODING_8B10B || !rx_up_q;
  assign enable_64b66b = rx_coding_q == CODING_64B66B || !rx_up_q;

  // Every receive-side gate also opens from the reset until the first edge after it, so that its flops take
  // the reset at a clock edge even where the reset net gives them no edge of its own (a simulation from a
  // random start whose reset is already low).
  assign starting = !rx_up_q;

  // receive side activity
  always_ff @(posedge rxclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      rx_up_q <= 1'b0;
      rx_toggle_q <= 1'b0;
      aligned_q <= 1'b0;
    end else begin
      rx_up_q <= 1'b1;
      rx_toggle_q <= !rx_toggle_q;
      aligned_q <= coding == CODING_64B66B ? block_locked : comma_aligned;
    end
  end

  // error and overflow counts, Gray coded
  assign code_events = coding == CODING_64B66B ? {3'b000, code_error_64b66b} : code_errors_8b10b;
  assign disparity_events = coding == CODING_64B66B ? 4'b0000 : disparity_errors_8b10b;

  lal_error_counter u_code_errors (
    .rxclk        (rxclk),
    .rx_rst_n     (rx_rst_n),
    .events       (code_events),
    .count_gray_q (code_errors_gray)
  );

  lal_error_counter u_disparity_errors (
    .rxclk        (rxclk),
    .rx_rst_n     (rx_rst_n),
    .events       (disparity_events),
    .count_gray_q (disparity_errors_gray)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      overflow_count[i] = ^(overflows_gray_q >> i);
    end
    overflow_next = overflow_count + {3'd0, overflow};
  end

  always_ff @(posedge rxclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      overflows_gray_q <= 4'd0;
    end else begin
      overflows_gray_q <= overflow_next ^ (overflow_next >> 1);
    end
  end

  // status into clk_core
  lal_sync #(
    .WIDTH (1)
  ) u_rx_up_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rx_up_q),
    .q     (sts_rx_up)
  );

  lal_sync #(
    .WIDTH (1)
  ) u_rx_toggle_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rx_toggle_q),
    .q     (sts_rx_toggle)
  );

  lal_sync #(
    .WIDTH (1)
  ) u_rx_lock_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rx_lock),
    .q     (sts_rx_lock)
  );

  lal_sync #(
    .WIDTH (1)
  ) u_aligned_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (aligned_q),
    .q     (sts_aligned)
  );

  lal_sync #(
    .WIDTH (4)
  ) u_code_errors_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (code_errors_gray),
    .q     (sts_code_errors)
  );

  lal_sync #(
    .WIDTH (4)
  ) u_disparity_errors_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (disparity_errors_gray),
    .q     (sts_disp_errors)
  );

  lal_sync #(
    .WIDTH (4)
  ) u_overflows_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (overflows_gray_q),
    .q     (sts_overflows)
  );

endmodule
