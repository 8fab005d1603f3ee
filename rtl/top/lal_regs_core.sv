module lal_regs_core (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,

  // register access from the bus side
  input  logic         access_request,
  input  logic [4:0]   access_operation,
  output logic         access_acknowledge,
  output logic [31:0]  snapshot,

  // configuration from the bus side
  input  logic         config_request,
  input  logic [19:0]  config_transfer,
  output logic         config_acknowledge,

  // events to the bus side
  output logic         event_request,
  output logic [13:0]  event_transfer,
  input  logic         event_acknowledge,

  output logic [3:0]   cfg_enable,
  output logic [3:0]   cfg_coding,
  output logic [3:0]   cfg_protocol,
  output logic [7:0]   cfg_rate,
  output logic [3:0]   cmd_restart,

  input  logic [7:0]   seq_state,
  input  logic [7:0]   deskew_state,
  input  logic [3:0]   sts_rx_lock,
  input  logic [3:0]   sts_aligned,
  input  logic [3:0]   sts_coding,
  input  logic [3:0]   sts_protocol,
  input  logic [7:0]   sts_rate,
  input  logic [35:0]  rd_count,
  input  logic [3:0]   group_mask,
  input  logic         group_coding,
  input  logic [1:0]   group_rate,
  input  logic [15:0]  sts_code_errors,
  input  logic [15:0]  sts_disp_errors,
  input  logic [15:0]  sts_overflows,
  input  logic [3:0]   ev_down,
  input  logic [3:0]   ev_joined,
  input  logic [3:0]   ev_align_loss,
  input  logic [3:0]   ev_parity_error,
  input  logic         ev_group_formed,
  input  logic         ev_framing_error
);

  localparam logic [1:0] WORD_GROUP = 2'd0;
  localparam logic [1:0] WORD_STATUS = 2'd1;
  localparam logic [1:0] WORD_ERRORS = 2'd2;
  localparam logic [1:0] WORD_EVENTS = 2'd3;

  // register access
  logic access_request_sync;
  logic access_seen_q;
  logic access_start;
  logic access_act_q;
  logic [4:0] operation_q;
  logic operation_write;
  logic [1:0] operation_word;
  logic [1:0] operation_lane;

  lal_sync #(.WIDTH(1)) u_access_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(access_request),
    .q(access_request_sync)
  );

  assign access_start = access_request_sync & ~access_seen_q;

  // The gates below also open from the reset until the first edge after it, so that their flops take the
  // reset at a clock edge even where the reset net gives them no edge of its own (a simulation from a random
  // start whose reset is already low). Each register keeps its own load condition behind its gate.
  logic running_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_seen_q <= 1'b0;
      access_act_q <= 1'b0;
    end else begin
      access_seen_q <= access_request_sync;
      access_act_q <= access_start;
    end
  end

  logic operation_clk;

  lal_clock_gate u_operation_gate (
    .clk         (clk_core),
    .enable      (access_start || !running_q),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      operation_q <= '0;
    end else if (access_start) begin
      operation_q <= access_operation;
    end
  end

  assign operation_write = operation_q[4];
  assign operation_word = operation_q[3:2];
  assign operation_lane = operation_q[1:0];

  // the acknowledge falls with the request, so a request cut short by a bus reset leaves no stale acknowledge
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_acknowledge <= 1'b0;
    end else begin
      access_acknowledge <= access_request_sync & (access_act_q | access_acknowledge);
    end
  end

  // commands and clears
  logic [3:0] lane_select;
  logic [3:0] clear_errors;
  logic [3:0] clear_events;
  logic clear_framing;
  logic write_act;

  assign lane_select = 4'b0001 << operation_lane;
  assign write_act = access_act_q & operation_write;
  assign clear_errors = (write_act && operation_word == WORD_ERRORS) ? lane_select : 4'b0000;
  assign clear_events = (write_act && operation_word == WORD_EVENTS) ? lane_select : 4'b0000;
  assign clear_framing = write_act && operation_word == WORD_STATUS;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cmd_restart <= '0;
    end else if (write_act && operation_word == WORD_GROUP) begin
      cmd_restart <= lane_select;
    end else begin
      cmd_restart <= '0;
    end
  end

  // counters
  logic [15:0] code_errors [4];
  logic [15:0] disp_errors [4];
  logic [7:0] restarts [4];
  logic [7:0] align_losses [4];
  logic [7:0] parity_errors [4];
  logic [7:0] overflows [4];
  logic [15:0] framing_errors;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_down;
    logic [3:0] code_step;
    logic [3:0] disp_step;
    logic [3:0] overflow_step;

    assign lane_down = seq_state[2*lane +: 2] == lal_pkg::SEQ_DOWN;

    lal_regs_gray_step u_code_step (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .hold(lane_down),
      .gray(sts_code_errors[4*lane +: 4]),
      .step(code_step)
    );

    lal_regs_gray_step u_disp_step (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .hold(lane_down),
      .gray(sts_disp_errors[4*lane +: 4]),
      .step(disp_step)
    );

    lal_regs_gray_step u_overflow_step (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .hold(lane_down),
      .gray(sts_overflows[4*lane +: 4]),
      .step(overflow_step)
    );

    lal_regs_counter #(.WIDTH(16), .STEP_WIDTH(4)) u_code_errors (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .clear(clear_errors[lane]),
      .step(code_step),
      .count(code_errors[lane])
    );

    lal_regs_counter #(.WIDTH(16), .STEP_WIDTH(4)) u_disp_errors (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .clear(clear_errors[lane]),
      .step(disp_step),
      .count(disp_errors[lane])
    );

    lal_regs_counter #(.WIDTH(8), .STEP_WIDTH(1)) u_restarts (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .clear(clear_events[lane]),
      .step(ev_down[lane]),
      .count(restarts[lane])
    );

    lal_regs_counter #(.WIDTH(8), .STEP_WIDTH(1)) u_align_losses (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .clear(clear_events[lane]),
      .step(ev_align_loss[lane]),
      .count(align_losses[lane])
    );

    lal_regs_counter #(.WIDTH(8), .STEP_WIDTH(1)) u_parity_errors (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .clear(clear_events[lane]),
      .step(ev_parity_error[lane]),
      .count(parity_errors[lane])
    );

    lal_regs_counter #(.WIDTH(8), .STEP_WIDTH(4)) u_overflows (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .clear(clear_events[lane]),
      .step(overflow_step),
      .count(overflows[lane])
    );
  end

  lal_regs_counter #(.WIDTH(16), .STEP_WIDTH(1)) u_framing_errors (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .clear(clear_framing),
    .step(ev_framing_error),
    .count(framing_errors)
  );

  // snapshot
  logic [31:0] group_word;
  logic [31:0] status_word;
  logic [31:0] errors_word;
  logic [31:0] events_word;
  logic [31:0] read_word;
  int unsigned lane_index;

  assign lane_index = 32'(operation_lane);
  assign group_word = {framing_errors, 6'd0, group_rate, 3'd0, group_coding, group_mask};
  assign status_word = {7'd0,
                        rd_count[9*lane_index +: 9],
                        sts_rate[2*lane_index +: 2],
                        sts_protocol[lane_index],
                        sts_coding[lane_index],
                        2'd0,
                        sts_aligned[lane_index],
                        sts_rx_lock[lane_index],
                        2'd0,
                        deskew_state[2*lane_index +: 2],
                        2'd0,
                        seq_state[2*lane_index +: 2]};
  assign errors_word = {disp_errors[lane_index], code_errors[lane_index]};
  assign events_word = {overflows[lane_index], parity_errors[lane_index], align_losses[lane_index], restarts[lane_index]};

  always_comb begin
    case (operation_word)
      WORD_GROUP: read_word = group_word;
      WORD_STATUS: read_word = status_word;
      WORD_ERRORS: read_word = errors_word;
      default: read_word = events_word;
    endcase
  end

  logic snapshot_clk;

  lal_clock_gate u_snapshot_gate (
    .clk         (clk_core),
    .enable      (access_act_q && !operation_write || !running_q),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      snapshot <= '0;
    end else if (access_act_q && !operation_write) begin
      snapshot <= read_word;
    end
  end

  // configuration copy
  logic config_request_sync;
  logic [19:0] config_q;

  lal_sync #(.WIDTH(1)) u_config_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(config_request),
    .q(config_request_sync)
  );

  logic config_clk;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request_sync;
    end
  end

  lal_clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (config_request_sync && !config_acknowledge || !running_q),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_q <= '0;
    end else if (config_request_sync && !config_acknowledge) begin
      config_q <= config_transfer;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_config
    assign cfg_enable[lane] = config_q[5*lane];
    assign cfg_coding[lane] = config_q[5*lane + 1];
    assign cfg_protocol[lane] = config_q[5*lane + 2];
    assign cfg_rate[2*lane +: 2] = config_q[5*lane + 3 +: 2];
  end

  // interrupt events
  logic [13:0] event_pulses;
  logic [13:0] event_pending_q;
  logic event_acknowledge_sync;
  logic event_load;

  assign event_pulses = {ev_framing_error, ev_group_formed, ev_align_loss, ev_joined, ev_down};

  lal_sync #(.WIDTH(1)) u_event_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(event_acknowledge),
    .q(event_acknowledge_sync)
  );

  // The event word is cleared only while both resets are asserted, and released into clk_core. The core side keeps
  // making and loading events through hresetn alone, and the bus side takes an open request again after it, so
  // hresetn must not clear a loaded word; rst_n alone must not change it while the bus side can still sample it.
  // No word is loaded until the release, so events that come before it wait in the pending set.
  logic event_arst_n;
  logic event_rst_n;

  assign event_arst_n = core_rst_n | hresetn;

  lal_reset_sync u_event_reset (
    .clk        (clk_core),
    .arst_n     (event_arst_n),
    .test_mode  (test_mode),
    .test_rst_n (core_rst_n),
    .rst_n_out  (event_rst_n)
  );

  // events that arrive while a transfer is open wait in the pending set, so none is lost
  assign event_load = event_rst_n && !event_request && !event_acknowledge_sync && event_pending_q != '0;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_pending_q <= '0;
      event_request <= 1'b0;
    end else begin
      if (event_load) begin
        event_pending_q <= event_pulses;
        event_request <= 1'b1;
      end else begin
        event_pending_q <= event_pending_q | event_pulses;
        if (event_acknowledge_sync) begin
          event_request <= 1'b0;
        end
      end
    end
  end

  logic event_clk;

  lal_clock_gate u_event_gate (
    .clk         (clk_core),
    .enable      (event_load || !running_q),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk or negedge event_rst_n) begin
    if (!event_rst_n) begin
      event_transfer <= '0;
    end else if (event_load) begin
      event_transfer <= event_pending_q;
    end
  end

endmodule
