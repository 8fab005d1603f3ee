module lal_regs #(
  parameter int ROT_POSITIONS = 32
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,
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

  localparam logic [31:0] ID_VALUE = 32'h4C41_4C01;
  localparam logic [31:0] PARAMS_VALUE = {4'd0, 12'(lal_pkg::BUFFER_DEPTH), 8'(lal_pkg::SKEW_TOLERANCE), 2'd0, 6'(ROT_POSITIONS)};

  localparam logic [2:0] WORD_ID = 3'd0;
  localparam logic [2:0] WORD_PARAMS = 3'd1;
  localparam logic [2:0] WORD_IRQ_STATUS = 3'd2;
  localparam logic [2:0] WORD_IRQ_ENABLE = 3'd3;
  localparam logic [2:0] WORD_GROUP = 3'd4;
  localparam logic [2:0] WORD_LANE_CFG = 3'd0;
  localparam logic [2:0] WORD_LANE_CMD = 3'd1;
  localparam logic [2:0] WORD_LANE_STATUS = 3'd2;
  localparam logic [2:0] WORD_LANE_ERRORS = 3'd3;
  localparam logic [2:0] WORD_LANE_EVENTS = 3'd4;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_START,
    PHASE_REQUEST,
    PHASE_CONFIRM,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_LAST
  } phase_t;

  // the system releases hresetn on an hclk edge (AMBA), so the bus side takes it raw and a transfer in the first cycle after it counts
  logic bus_rst_n;

  assign bus_rst_n = hresetn;

  // core reset as seen from the bus
  logic core_up;
  logic [1:0] settle_q;
  logic settled;

  lal_sync #(.WIDTH(1)) u_core_up_sync (
    .clk(hclk),
    .rst_n(bus_rst_n),
    .d(rst_n),
    .q(core_up)
  );

  // the synchronizers start from zero, so their outputs mean nothing for two cycles after the bus reset
  always_ff @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  assign settled = settle_q[1];

  // address phase decode
  logic transfer;
  logic transfer_legal;
  logic address_global;
  logic address_lane;
  logic [2:0] address_word;
  logic transfer_core;
  logic transfer_command;

  assign transfer = hsel & hready & htrans[1];
  assign transfer_legal = hsize == 3'b010 && haddr[1:0] == 2'b00;
  assign address_global = haddr[11:5] == 7'd0;
  assign address_lane = haddr[11:8] == 4'h1 && !haddr[7];
  assign address_word = haddr[4:2];
  assign transfer_command = address_lane && address_word == WORD_LANE_CMD;

  always_comb begin
    transfer_core = 1'b0;
    if (address_global && address_word == WORD_GROUP) begin
      transfer_core = 1'b1;
    end
    if (address_lane) begin
      case (address_word)
        WORD_LANE_CMD: transfer_core = hwrite;
        WORD_LANE_STATUS: transfer_core = !hwrite;
        WORD_LANE_ERRORS: transfer_core = 1'b1;
        WORD_LANE_EVENTS: transfer_core = 1'b1;
        default: transfer_core = 1'b0;
      endcase
    end
  end

  // data phase
  phase_t phase_q;
  phase_t phase_next;
  logic [11:2] address_q;
  logic write_q;
  logic local_write_q;
  logic local_read_q;
  logic [1:0] confirm_q;
  logic access_request_q;
  logic [4:0] access_operation_q;
  logic access_acknowledge;
  logic access_acknowledge_sync;
  logic [31:0] snapshot;
  logic [31:0] read_data_q;
  logic phase_open;
  logic command_idle;
  logic start_access;
  logic take_snapshot;

  lal_sync #(.WIDTH(1)) u_access_sync (
    .clk(hclk),
    .rst_n(bus_rst_n),
    .d(access_acknowledge),
    .q(access_acknowledge_sync)
  );

  assign phase_open = phase_q == PHASE_IDLE || phase_q == PHASE_ERROR_LAST;

  always_comb begin
    phase_next = phase_q;
    case (phase_q)
      PHASE_IDLE, PHASE_ERROR_LAST: begin
        phase_next = PHASE_IDLE;
        if (transfer) begin
          if (!transfer_legal) begin
            phase_next = PHASE_ERROR_FIRST;
          end else if (transfer_core && transfer_command) begin
            phase_next = PHASE_START;
          end else if (transfer_core) begin
            phase_next = (settled && !core_up) ? PHASE_ERROR_FIRST : PHASE_START;
          end
        end
      end
      PHASE_START: begin
        if (command_idle) begin
          phase_next = PHASE_IDLE;
        end else if (settled && !core_up) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (settled && !access_acknowledge_sync) begin
          phase_next = PHASE_REQUEST;
        end
      end
      PHASE_REQUEST: begin
        if (!core_up) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (access_acknowledge_sync) begin
          phase_next = PHASE_CONFIRM;
        end
      end
      // the response waits three cycles after the capture, so that a core reset racing the capture is seen
      PHASE_CONFIRM: begin
        if (!core_up) begin
          phase_next = PHASE_ERROR_FIRST;
        end else if (confirm_q == 2'd2) begin
          phase_next = PHASE_IDLE;
        end
      end
      PHASE_ERROR_FIRST: begin
        phase_next = PHASE_ERROR_LAST;
      end
      default: begin
        phase_next = PHASE_IDLE;
      end
    endcase
  end

  assign start_access = phase_q == PHASE_START && phase_next == PHASE_REQUEST;
  // the same condition as the step from request to confirm, formed from flops alone because it opens a
  // clock gate, which no bus input may reach
  assign take_snapshot = phase_q == PHASE_REQUEST && core_up && access_acknowledge_sync;

  always_ff @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      phase_q <= PHASE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      local_write_q <= 1'b0;
      local_read_q <= 1'b0;
      confirm_q <= '0;
    end else begin
      phase_q <= phase_next;
      hreadyout <= phase_next == PHASE_IDLE || phase_next == PHASE_ERROR_LAST;
      hresp <= phase_next == PHASE_ERROR_FIRST || phase_next == PHASE_ERROR_LAST;
      if (phase_open) begin
        local_write_q <= transfer && transfer_legal && !transfer_core && hwrite;
        local_read_q <= transfer && transfer_legal && !transfer_core && !hwrite;
      end
      if (phase_q == PHASE_CONFIRM) begin
        confirm_q <= confirm_q + 2'd1;
      end else begin
        confirm_q <= '0;
      end
    end
  end

  // address phase registers. The transfer comes from the bus inputs, so the gate opens on the open
  // phase alone and the transfer still chooses the load at the flops.
  logic address_clk;

  lal_clock_gate u_address_gate (
    .clk         (hclk),
    .enable      (phase_open),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      address_q <= '0;
      write_q <= 1'b0;
    end else if (transfer) begin
      address_q <= haddr[11:2];
      write_q <= hwrite;
    end
  end

  // request to the core side, held until acknowledged
  logic registered_global;
  logic registered_lane_space;
  logic [1:0] registered_lane;
  logic [2:0] registered_word;
  logic [1:0] core_word;

  assign registered_global = address_q[11:5] == 7'd0;
  assign registered_lane_space = address_q[11:8] == 4'h1 && !address_q[7];
  assign registered_lane = address_q[6:5];
  assign registered_word = address_q[4:2];
  // a GROUP write travels with the status word's write code, which no lane access uses
  assign core_word = registered_global ? {1'b0, write_q} : 2'(registered_word - 3'd1);

  // a command write of 0 does nothing, so it ends after one wait state, when its data is known
  assign command_idle = write_q && !registered_global && core_word == 2'd0 && !hwdata[0];

  always_ff @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      access_request_q <= 1'b0;
    end else if (start_access) begin
      access_request_q <= 1'b1;
    end else if (phase_q == PHASE_REQUEST && phase_next != PHASE_REQUEST) begin
      access_request_q <= 1'b0;
    end
  end

  // the start of an access also reads the write data (a command of 0), so its gate opens for the
  // whole start phase and the start still chooses the load at the flops
  logic operation_clk;

  lal_clock_gate u_operation_gate (
    .clk         (hclk),
    .enable      (phase_q == PHASE_START),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  // No reset, because hresetn can assert while the core side samples the word. It is loaded with every request.
  always_ff @(posedge operation_clk) begin
    if (start_access) begin
      access_operation_q <= {write_q, core_word, registered_lane};
    end
  end

  // read data
  logic read_data_clk;

  lal_clock_gate u_read_data_gate (
    .clk         (hclk),
    .enable      (take_snapshot),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= snapshot;
    end
  end

  // local registers
  logic [19:0] lane_config_q;
  logic [13:0] irq_status_q;
  logic [13:0] irq_enable_q;
  logic [13:0] irq_clear;
  logic [13:0] irq_set;
  logic write_config;
  logic write_irq_enable;
  logic config_clk;
  logic irq_enable_clk;

  assign write_config = local_write_q && registered_lane_space && registered_word == WORD_LANE_CFG;
  assign write_irq_enable = local_write_q && registered_global && registered_word == WORD_IRQ_ENABLE;
  assign irq_clear = (local_write_q && registered_global && registered_word == WORD_IRQ_STATUS) ? hwdata[13:0] : 14'd0;

  always_ff @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      irq_status_q <= '0;
      irq <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq <= (irq_status_q & irq_enable_q) != '0;
    end
  end

  // one gate for the four lanes' configuration, with the lane chosen at the flops
  lal_clock_gate u_config_gate (
    .clk         (hclk),
    .enable      (write_config),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      lane_config_q <= '0;
    end else begin
      lane_config_q[5*registered_lane +: 5] <= {hwdata[5:4], hwdata[2:0]};
    end
  end

  lal_clock_gate u_irq_enable_gate (
    .clk         (hclk),
    .enable      (write_irq_enable),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      irq_enable_q <= '0;
    end else begin
      irq_enable_q <= hwdata[13:0];
    end
  end

  // read data
  logic [31:0] local_word;
  logic [4:0] lane_config;

  assign lane_config = lane_config_q[5*registered_lane +: 5];

  always_comb begin
    local_word = '0;
    if (registered_global) begin
      case (registered_word)
        WORD_ID: local_word = ID_VALUE;
        WORD_PARAMS: local_word = PARAMS_VALUE;
        WORD_IRQ_STATUS: local_word = {18'd0, irq_status_q};
        WORD_IRQ_ENABLE: local_word = {18'd0, irq_enable_q};
        default: local_word = '0;
      endcase
    end else if (registered_lane_space && registered_word == WORD_LANE_CFG) begin
      local_word = {26'd0, lane_config[4:3], 1'b0, lane_config[2:0]};
    end
  end

  assign hrdata = local_read_q ? local_word : read_data_q;

  // configuration to the core side: resent after every write and whenever the core side has been in reset
  logic config_dirty_q;
  logic config_request_q;
  logic [19:0] config_transfer_q;
  logic config_acknowledge;
  logic config_acknowledge_sync;
  logic config_load;

  lal_sync #(.WIDTH(1)) u_config_sync (
    .clk(hclk),
    .rst_n(bus_rst_n),
    .d(config_acknowledge),
    .q(config_acknowledge_sync)
  );

  assign config_load = config_dirty_q && settled && !config_request_q && !config_acknowledge_sync;

  always_ff @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      config_dirty_q <= 1'b1;
      config_request_q <= 1'b0;
    end else begin
      config_dirty_q <= (config_dirty_q && !config_load) || write_config || !core_up;
      if (config_load) begin
        config_request_q <= 1'b1;
      end else if (config_acknowledge_sync) begin
        config_request_q <= 1'b0;
      end
    end
  end

  logic config_transfer_clk;

  lal_clock_gate u_config_transfer_gate (
    .clk         (hclk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_transfer_clk)
  );

  // no reset, as for the access operation
  always_ff @(posedge config_transfer_clk) begin
    config_transfer_q <= lane_config_q;
  end

  // events from the core side
  logic event_request;
  logic event_request_sync;
  logic event_acknowledge_q;
  logic [13:0] event_transfer;

  lal_sync #(.WIDTH(1)) u_event_sync (
    .clk(hclk),
    .rst_n(bus_rst_n),
    .d(event_request),
    .q(event_request_sync)
  );

  always_ff @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      event_acknowledge_q <= 1'b0;
    end else begin
      event_acknowledge_q <= event_request_sync;
    end
  end

  assign irq_set = (event_request_sync && !event_acknowledge_q) ? event_transfer : 14'd0;

  // clk_core side
  lal_regs_core u_core (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .access_request(access_request_q),
    .access_operation(access_operation_q),
    .access_acknowledge(access_acknowledge),
    .snapshot(snapshot),
    .config_request(config_request_q),
    .config_transfer(config_transfer_q),
    .config_acknowledge(config_acknowledge),
    .event_request(event_request),
    .event_transfer(event_transfer),
    .event_acknowledge(event_acknowledge_q),
    .cfg_enable(cfg_enable),
    .cfg_coding(cfg_coding),
    .cfg_protocol(cfg_protocol),
    .cfg_rate(cfg_rate),
    .cmd_restart(cmd_restart),
    .seq_state(seq_state),
    .deskew_state(deskew_state),
    .sts_rx_lock(sts_rx_lock),
    .sts_aligned(sts_aligned),
    .sts_coding(sts_coding),
    .sts_protocol(sts_protocol),
    .sts_rate(sts_rate),
    .rd_count(rd_count),
    .group_mask(group_mask),
    .group_coding(group_coding),
    .group_rate(group_rate),
    .sts_code_errors(sts_code_errors),
    .sts_disp_errors(sts_disp_errors),
    .sts_overflows(sts_overflows),
    .ev_down(ev_down),
    .ev_joined(ev_joined),
    .ev_align_loss(ev_align_loss),
    .ev_parity_error(ev_parity_error),
    .ev_group_formed(ev_group_formed),
    .ev_framing_error(ev_framing_error)
  );

endmodule
