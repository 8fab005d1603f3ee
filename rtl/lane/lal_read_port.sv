module lal_read_port (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        rxclk,
  input  logic        rx_rst_n,
  input  logic        seq_rd_clear,
  input  logic        rd_pop,
  input  logic [8:0]  write_gray_q,
  output logic [8:0]  read_gray_rx,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [79:0] read_data,
  output logic [79:0] rd_data,
  output logic        rd_valid,
  output logic [8:0]  rd_count
);

  logic [8:0] write_gray_core;
  logic [8:0] write_pointer;
  logic [8:0] write_pointer_q;
  logic [8:0] read_pointer_q;
  logic [8:0] read_gray_q;
  logic       accept;
  logic [8:0] occupancy;
  logic       read_issued_q;

  // write pointer into clk_core, held at zero by the receive reset that comes with every clear
  lal_sync #(
    .WIDTH (9)
  ) u_write_gray_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      write_pointer[i] = ^(write_gray_core >> i);
    end
  end

  // read pointer back into rxclk for the full check
  lal_sync #(
    .WIDTH (9)
  ) u_read_gray_sync (
    .clk   (rxclk),
    .rst_n (rx_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_rx)
  );

  // a pop reads the head entry unless the buffer is empty or held clear
  assign accept = rd_pop && rd_count != 9'd0 && !seq_rd_clear;
  assign read_enable = accept;
  assign read_address = read_pointer_q[7:0];
  assign occupancy = write_pointer_q - read_pointer_q;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      read_gray_q <= '0;
      rd_count <= '0;
    end else if (seq_rd_clear) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      read_gray_q <= '0;
      rd_count <= '0;
    end else begin
      write_pointer_q <= write_pointer;
      if (accept) begin
        read_pointer_q <= read_pointer_q + 9'd1;
        rd_count <= occupancy - 9'd1;
      end else begin
        rd_count <= occupancy;
      end
      read_gray_q <= read_pointer_q ^ (read_pointer_q >> 1);
    end
  end

  // a read already issued completes through a clear
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_issued_q <= 1'b0;
      rd_data <= '0;
      rd_valid <= 1'b0;
    end else begin
      read_issued_q <= accept;
      rd_data <= read_data;
      rd_valid <= read_issued_q;
    end
  end

endmodule
