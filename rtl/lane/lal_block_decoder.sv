module lal_block_decoder
  import lal_pkg::*;
(
  input  logic        rxclk,
  input  logic        rx_rst_n,
  input  logic        scan_en,
  input  logic        starting,
  input  logic [63:0] payload_q,
  input  logic [1:0]  header_q,
  input  logic        payload_valid_q,
  input  logic        block_locked_q,
  output logic        entry_valid_q,
  output logic [63:0] entry_data_q,
  output logic [7:0]  entry_control_q,
  output logic        code_error_q
);

  // block types
  localparam logic [7:0] TYPE_CONTROL = 8'h1E;
  localparam logic [7:0] TYPE_START = 8'h78;
  localparam logic [7:0] TYPE_ORDERED_SET = 8'h4B;
  localparam logic [7:0] TYPE_TERMINATE_0 = 8'h87;
  localparam logic [7:0] TYPE_TERMINATE_1 = 8'h99;
  localparam logic [7:0] TYPE_TERMINATE_2 = 8'hAA;
  localparam logic [7:0] TYPE_TERMINATE_3 = 8'hB4;
  localparam logic [7:0] TYPE_TERMINATE_4 = 8'hCC;
  localparam logic [7:0] TYPE_TERMINATE_5 = 8'hD2;
  localparam logic [7:0] TYPE_TERMINATE_6 = 8'hE1;
  localparam logic [7:0] TYPE_TERMINATE_7 = 8'hFF;

  logic [7:0]  payload_byte [8];
  logic [7:0]  block_type;
  logic        data_block;
  logic        control_block;
  logic        terminate;
  logic [2:0]  data_bytes;
  logic        skip;
  logic        bad_block;
  logic [63:0] data;
  logic [7:0]  control;
  logic        data_clk;
  logic        control_clk;

  // entry clocks, open with a payload
  lal_clock_gate u_data_gate (
    .clk         (rxclk),
    .enable      (payload_valid_q || starting),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  lal_clock_gate u_control_gate (
    .clk         (rxclk),
    .enable      (payload_valid_q || starting),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      payload_byte[i] = payload_q[8 * i +: 8];
    end
  end

  assign block_type = payload_byte[0];
  assign data_block = header_q == 2'b10;
  assign control_block = header_q == 2'b01;

  // terminate types and the data bytes ahead of the end code
  always_comb begin
    terminate = 1'b1;
    data_bytes = 3'd0;
    case (block_type)
      TYPE_TERMINATE_0: data_bytes = 3'd0;
      TYPE_TERMINATE_1: data_bytes = 3'd1;
      TYPE_TERMINATE_2: data_bytes = 3'd2;
      TYPE_TERMINATE_3: data_bytes = 3'd3;
      TYPE_TERMINATE_4: data_bytes = 3'd4;
      TYPE_TERMINATE_5: data_bytes = 3'd5;
      TYPE_TERMINATE_6: data_bytes = 3'd6;
      TYPE_TERMINATE_7: data_bytes = 3'd7;
      default: terminate = 1'b0;
    endcase
  end

  // header_q[0] is block bit 0
  always_comb begin
    skip = 1'b0;
    bad_block = 1'b0;
    data = {8{CODE_ERROR}};
    control = 8'hFF;
    if (data_block) begin
      data = payload_q;
      control = 8'h00;
    end else if (!control_block) begin
      bad_block = 1'b1;
    end else if (block_type == TYPE_CONTROL) begin
      for (int i = 0; i < 8; i++) begin
        data[8 * i +: 8] = (payload_q[8 + 7 * i +: 7] == 7'd0) ? CODE_IDLE : CODE_ERROR;
      end
    end else if (block_type == TYPE_START) begin
      data = {payload_q[63:8], CODE_START};
      control = 8'h01;
    end else if (terminate) begin
      for (int i = 0; i < 8; i++) begin
        if (3'(i) < data_bytes) begin
          data[8 * i +: 8] = payload_byte[i + 1];
          control[i] = 1'b0;
        end else if (3'(i) == data_bytes) begin
          data[8 * i +: 8] = CODE_END;
        end else begin
          data[8 * i +: 8] = CODE_IDLE;
        end
      end
    end else if (block_type == TYPE_ORDERED_SET) begin
      if (payload_byte[1] == CODE_ALIGN) begin
        data = {8{CODE_ALIGN}};
      end else if (payload_byte[1] == CODE_SKIP) begin
        skip = 1'b1;
      end else begin
        data = {8{CODE_IDLE}};
      end
    end else begin
      bad_block = 1'b1;
    end
  end

  // blocks count and reach the buffer only while locked
  always_ff @(posedge rxclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      entry_valid_q <= 1'b0;
      code_error_q <= 1'b0;
    end else begin
      entry_valid_q <= payload_valid_q && block_locked_q && !skip;
      code_error_q <= payload_valid_q && block_locked_q && bad_block;
    end
  end

  always_ff @(posedge data_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      entry_data_q <= '0;
    end else if (payload_valid_q) begin
      entry_data_q <= data;
    end
  end

  always_ff @(posedge control_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      entry_control_q <= '0;
    end else if (payload_valid_q) begin
      entry_control_q <= control;
    end
  end

endmodule
