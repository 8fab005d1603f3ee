module lal_writer
  import lal_pkg::*;
(
  input  logic        rxclk,
  input  logic        rx_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        starting,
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
  logic [63:0] pending_data_q;
  logic [7:0]  pending_control_q;
  logic [63:0] write_bytes_q;
  logic [15:0] write_flags_q;
  logic        pending_load;
  logic        write_load;
  logic        pending_data_clk;
  logic        pending_control_clk;
  logic        write_bytes_clk;
  logic        write_flags_clk;

  // one entry a block, or up to two packed entries in a cycle
  assign arriving_valid = coding == CODING_64B66B ? block_valid_q : first_valid_q;
  assign arriving = coding == CODING_64B66B ? {block_control_q, block_data_q} : {first_control_q, first_data_q};
  assign following_valid = coding == CODING_8B10B && second_valid_q;

  // Two packed entries in one cycle need a cycle with none before them, so one pending slot is enough.
  assign head_valid = pending_valid_q || arriving_valid;
  assign head = pending_valid_q ? pending_q : arriving;

  // The gate enables take both codings' valid flags instead of the applied coding, which is a clk_core
  // signal. The unused path stays at reset, so each enable equals its load condition, as asserted below.
  assign pending_load = pending_valid_q ? first_valid_q || block_valid_q : second_valid_q;

  lal_clock_gate u_pending_data_gate (
    .clk         (rxclk),
    .enable      (pending_load || starting),
    .test_enable (scan_en),
    .gated_clk   (pending_data_clk)
  );

  lal_clock_gate u_pending_control_gate (
    .clk         (rxclk),
    .enable      (pending_load || starting),
    .test_enable (scan_en),
    .gated_clk   (pending_control_clk)
  );

  always_ff @(posedge rxclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      pending_valid_q <= 1'b0;
    end else begin
      pending_slot_overrun : assert (!(pending_valid_q && arriving_valid && following_valid));
      if (pending_valid_q) begin
        pending_valid_q <= arriving_valid;
      end else begin
        pending_valid_q <= following_valid;
      end
    end
  end

  // the pending entry is read only while pending_valid_q is set, so it loads only when that flag will be set
  always_ff @(posedge pending_data_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      pending_data_q <= '0;
    end else if (pending_valid_q) begin
      pending_data_q <= arriving[63:0];
    end else begin
      pending_data_q <= {{5{CODE_PAD}}, second_data_q};
    end
  end

  always_ff @(posedge pending_control_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      pending_control_q <= '0;
    end else if (pending_valid_q) begin
      pending_control_q <= arriving[71:64];
    end else begin
      pending_control_q <= {5'b11111, second_control_q};
    end
  end

  assign pending_q = {pending_control_q, pending_data_q};

  // the checks wait for the core reset as well, because the receive reset has no known level before it
  pending_load_exact : assert property (@(posedge rxclk) disable iff (!rx_rst_n || !rst_n)
                                        pending_load == (pending_valid_q ? arriving_valid : following_valid));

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

  assign write_load = (pending_valid_q || first_valid_q || block_valid_q) && !full;

  lal_clock_gate u_write_bytes_gate (
    .clk         (rxclk),
    .enable      (write_load || starting),
    .test_enable (scan_en),
    .gated_clk   (write_bytes_clk)
  );

  lal_clock_gate u_write_flags_gate (
    .clk         (rxclk),
    .enable      (write_load || starting),
    .test_enable (scan_en),
    .gated_clk   (write_flags_clk)
  );

  write_load_exact : assert property (@(posedge rxclk) disable iff (!rx_rst_n || !rst_n) write_load == write);

  always_ff @(posedge rxclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      read_pointer_q <= '0;
      write_pointer_q <= '0;
      write_enable_q <= 1'b0;
      write_address_q <= '0;
      write_gray_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      read_pointer_q <= read_pointer;
      write_enable_q <= write;
      if (write) begin
        write_address_q <= write_pointer_q[7:0];
        write_pointer_q <= write_pointer_q + 9'd1;
      end
      write_gray_q <= write_pointer_q ^ (write_pointer_q >> 1);
      overflow_q <= head_valid && full;
    end
  end

  // SRAM write data, loaded at every edge that the gates pass; the first edge out of reset, the only one
  // without a write, finds the entry registers at their reset value
  write_hold_unneeded : assert property (@(posedge rxclk) disable iff (!rx_rst_n || !rst_n)
                                         starting && !write |=> $stable({write_bytes_q, write_flags_q}));

  always_ff @(posedge write_bytes_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_bytes_q <= '0;
    end else begin
      write_bytes_q <= head[63:0];
    end
  end

  always_ff @(posedge write_flags_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_flags_q <= '0;
    end else begin
      write_flags_q <= {head_parity, head[71:64]};
    end
  end

  assign write_data_q = {write_flags_q, write_bytes_q};

endmodule
