module lal_regs_gray_step (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hold,
  input  logic [3:0] gray,
  output logic [3:0] step
);

  logic [3:0] binary;
  logic [3:0] previous_q;

  assign binary[3] = gray[3];
  assign binary[2] = binary[3] ^ gray[2];
  assign binary[1] = binary[2] ^ gray[1];
  assign binary[0] = binary[1] ^ gray[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_q <= '0;
    end else begin
      previous_q <= binary;
    end
  end

  // while the lane is down its counters fall back to zero, which is tracked and not counted
  assign step = hold ? 4'd0 : binary - previous_q;

endmodule
