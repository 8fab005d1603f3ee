module lal_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n_out
);

  logic clear_n;
  logic meta_q;
  logic sync_q;

  // the raw reset also clears the chain in test mode, so that a request flop shifting in another chain can't disturb it
  assign clear_n = test_mode ? test_rst_n : arst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // scan and test take the raw reset, so that no flop waits on a synchronizer
  assign rst_n_out = test_mode ? test_rst_n : sync_q;

endmodule
