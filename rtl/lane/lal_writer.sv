module lal_writer
  import lal_pkg::*;
(
  input  logic        rxclk,
  input  logic        rx_rst_n,
  input  logic        coding,
  input  logic        first_valid_q,
  input  logic [63:0] first_data_q,
  input  logic [7:0]  first_control_q,
  input  logic        second_valid_q,
  input  logic [23:0] second_data_q,
  input  logic [2:0]  second_control_q,
  input  logic        block_valid_q,
  input  logic [63:0] block_data_q,
  input  logic [7:0]  block_control_q,
  input  logic [8:0]  read_gray,
  output logic        write_enable_q,
  output logic [7:0]  write_address_q,
  output logic [79:0] write_data_q,
  output logic [8:0]  write_gray_q,
  output logic        overflow_q
);

  logic        arriving_valid;
  logic [71:0] arriving;
  logic        following_valid;
  logic        pending_valid_q;
  logic [71:0] pending_q;
  logic        head_valid;
  logic [71:0] head;
  logic [7:0]  head_parity;
  logic [8:0]  read_pointer;
  logic [8:0]  read_pointer_q;
  logic [8:0]  write_pointer_q;
  logic        full;
  logic        write;

  // one entry a block, or up to two packed entries in a cycle
  assign arriving_valid = coding == CODING_64B66B ? block_valid_q : first_valid_q;
  assign arriving = coding == CODING_64B66B ? {block_control_q, block_data_q} : {first_control_q, first_data_q};
  assign following_valid = coding == CODING_8B10B && second_valid_q;

  // Two packed entries in one cycle need a cycle with none before them, so one pending slot is enough.
  assign head_valid = pending_valid_q || arriving_valid;
  assign head = pending_valid_q ? pending_q : arriving;

  always_ff @(posedge rxclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      pending_valid_q <= 1'b0;
      pending_q <= '0;
    end else begin
      pending_slot_overrun : assert (!(pending_valid_q && arriving_valid && following_valid));
      if (pending_valid_q) begin
        pending_valid_q <= arriving_valid;
        pending_q <= arriving;
      end else begin
        pending_valid_q <= following_valid;
        pending_q <= {5'b11111, second_control_q, {5{CODE_PAD}}, second_data_q};
      end
    end
  end

  // even parity over each data byte and its control flag
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      head_parity[i] = ^{head[64 + i], head[8 * i +: 8]};
    end
  end

  // full against the synchronised read pointer
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      read_pointer[i] = ^(read_gray >> i);
    end
  end

  assign full = write_pointer_q[8] != read_pointer_q[8] && write_pointer_q[7:0] == read_pointer_q[7:0];
  assign write = head_valid && !full;

  always_ff @(posedge rxclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      write_enable_q <= 1'b0;
      write_address_q <= '0;
      write_data_q <= '0;
      write_gray_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      read_pointer_q <= read_pointer;
      write_enable_q <= write;
      if (write) begin
        write_address_q <= write_pointer_q[7:0];
        write_data_q <= {head_parity, head};
        write_pointer_q <= write_pointer_q + 9'd1;
      end
      write_gray_q <= write_pointer_q ^ (write_pointer_q >> 1);
      overflow_q <= head_valid && full;
    end
  end

endmodule
