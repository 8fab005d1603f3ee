module lal_error_counter (
  input  logic       rxclk,
  input  logic       rx_rst_n,
  input  logic [3:0] events,
  output logic [3:0] count_gray_q
);

  logic [2:0] arrived;
  logic [4:0] total;
  logic       step;
  logic [4:0] remaining;
  logic [3:0] pending_q;
  logic [3:0] count;
  logic [3:0] next_count;

  // the Gray count may move one step a cycle, so a burst waits in pending_q, which saturates at 15
  always_comb begin
    arrived = 3'd0;
    for (int i = 0; i < 4; i++) begin
      arrived = arrived + {2'b00, events[i]};
    end
    total = {1'b0, pending_q} + {2'b00, arrived};
    step = total != 5'd0;
    remaining = total - {4'd0, step};
    for (int i = 0; i < 4; i++) begin
      count[i] = ^(count_gray_q >> i);
    end
    next_count = count + {3'd0, step};
  end

  always_ff @(posedge rxclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      pending_q <= 4'd0;
      count_gray_q <= 4'd0;
    end else begin
      pending_q <= remaining[4] ? 4'd15 : remaining[3:0];
      count_gray_q <= next_count ^ (next_count >> 1);
    end
  end

endmodule
