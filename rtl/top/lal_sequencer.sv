module lal_sequencer (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       cfg_enable,
  input  logic       cmd_restart,
  input  logic       deskew_fault,
  input  logic       sts_rx_lock,
  input  logic       sts_rx_up,
  input  logic       sts_rx_toggle,
  output logic       seq_rx_reset,
  output logic       seq_rd_clear,
  output logic       lane_up,
  output logic [1:0] state,
  output logic       event_down
);

  localparam logic [1:0] DOWN = lal_pkg::SEQ_DOWN;
  localparam logic [1:0] WAIT_UP = lal_pkg::SEQ_WAIT_UP;
  localparam logic [1:0] UP = lal_pkg::SEQ_UP;

  localparam logic [5:0] DOWN_LAST = 6'd31;
  localparam logic [5:0] WINDOW_LAST = 6'd47;
  localparam logic [5:0] STOP_CYCLES = 6'd16;

  logic toggle_previous_q;
  logic toggle_changed;
  logic toggle_seen_q;
  logic [5:0] timer_q;
  logic [5:0] idle_next;
  logic [1:0] state_next;
  logic [5:0] timer_next;
  logic toggle_seen_next;
  logic running;

  assign toggle_changed = sts_rx_toggle != toggle_previous_q;
  assign running = cfg_enable && sts_rx_lock;
  assign idle_next = toggle_changed ? 6'd0 : timer_q + 6'd1;

  // one timer serves all three states: down time, first-toggle window and stop detection
  always_comb begin
    state_next = state;
    timer_next = timer_q;
    toggle_seen_next = toggle_seen_q;
    case (state)
      DOWN: begin
        if (timer_q == DOWN_LAST && running) begin
          state_next = WAIT_UP;
          timer_next = '0;
          toggle_seen_next = 1'b0;
        end else if (timer_q != DOWN_LAST) begin
          timer_next = timer_q + 6'd1;
        end
      end
      WAIT_UP: begin
        if (sts_rx_up && (toggle_seen_q || toggle_changed)) begin
          state_next = UP;
          timer_next = '0;
        end else if (timer_q == WINDOW_LAST || !running || cmd_restart) begin
          state_next = DOWN;
          timer_next = '0;
        end else begin
          timer_next = timer_q + 6'd1;
          toggle_seen_next = toggle_seen_q || toggle_changed;
        end
      end
      UP: begin
        if (idle_next == STOP_CYCLES || !running || cmd_restart || deskew_fault) begin
          state_next = DOWN;
          timer_next = '0;
        end else begin
          timer_next = idle_next;
        end
      end
      default: begin
        state_next = DOWN;
        timer_next = '0;
      end
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      state <= DOWN;
      timer_q <= '0;
      toggle_seen_q <= 1'b0;
      toggle_previous_q <= 1'b0;
      seq_rx_reset <= 1'b1;
      seq_rd_clear <= 1'b1;
      lane_up <= 1'b0;
      event_down <= 1'b0;
    end else begin
      state <= state_next;
      timer_q <= timer_next;
      toggle_seen_q <= toggle_seen_next;
      toggle_previous_q <= sts_rx_toggle;
      seq_rx_reset <= state_next == DOWN;
      seq_rd_clear <= state_next == DOWN;
      lane_up <= state_next == UP;
      event_down <= state != DOWN && state_next == DOWN;
    end
  end

endmodule
