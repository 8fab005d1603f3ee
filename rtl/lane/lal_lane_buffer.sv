module lal_lane_buffer (
  input  logic        rxclk,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [79:0] write_data,
  input  logic        clk_core,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [79:0] read_data
);

  // data bits 31:0
  lal_sram_256x32 u_sram_a (
    .write_clk     (rxclk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[31:0]),
    .read_clk      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[31:0])
  );

  // data bits 63:32
  lal_sram_256x32 u_sram_b (
    .write_clk     (rxclk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:32]),
    .read_clk      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:32])
  );

  // control flags and parity
  lal_sram_256x16 u_sram_c (
    .write_clk     (rxclk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[79:64]),
    .read_clk      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[79:64])
  );

endmodule
