module lal_lane (
  // SerDes, south edge
  input  logic        rxclk,
  input  logic [39:0] rx_data,
  input  logic        rx_lock,
  // core clock and reset, north edge
  input  logic        clk_core,
  input  logic        rst_n,
  // configuration
  input  logic        cfg_coding,
  input  logic        cfg_protocol,
  input  logic [1:0]  cfg_rate,
  // sequencer requests
  input  logic        seq_rx_reset,
  input  logic        seq_rd_clear,
  // status
  output logic        sts_rx_up,
  output logic        sts_rx_toggle,
  output logic        sts_rx_lock,
  output logic        sts_aligned,
  output logic        sts_coding,
  output logic        sts_protocol,
  output logic [1:0]  sts_rate,
  output logic [3:0]  sts_code_errors,
  output logic [3:0]  sts_disp_errors,
  output logic [3:0]  sts_overflows,
  // read interface
  input  logic        rd_pop,
  output logic [79:0] rd_data,
  output logic        rd_valid,
  output logic [8:0]  rd_count,
  // test, the chains are stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out
);

  logic        core_rst_n;
  logic        rx_rst_n;
  logic        coding;
  logic        protocol;
  logic        enable_8b10b;
  logic        enable_64b66b;
  logic        starting;

  logic [39:0] word_q;
  logic [39:0] word_prev_q;
  logic [39:0] word_prev2_q;

  logic [39:0] symbols_q;
  logic        symbols_valid_q;
  logic        comma_aligned_q;
  logic [31:0] decoded_value_q;
  logic [3:0]  decoded_control_q;
  logic [3:0]  code_error_q;
  logic [3:0]  disparity_error_q;
  logic        decoded_valid_q;
  logic [31:0] set_byte_q;
  logic [3:0]  set_control_q;
  logic [3:0]  set_keep_q;
  logic [3:0]  set_align_start_q;
  logic        first_valid_q;
  logic [63:0] first_data_q;
  logic [7:0]  first_control_q;
  logic        second_valid_q;
  logic [23:0] second_data_q;
  logic [2:0]  second_control_q;

  logic        slip;
  logic [65:0] block_q;
  logic        block_valid_q;
  logic        block_locked_q;
  logic        locked_q;
  logic [63:0] payload_q;
  logic [1:0]  header_q;
  logic        payload_valid_q;
  logic        entry_valid_q;
  logic [63:0] entry_data_q;
  logic [7:0]  entry_control_q;
  logic        block_code_error_q;

  logic [8:0]  read_gray_rx;
  logic        write_enable_q;
  logic [7:0]  write_address_q;
  logic [79:0] write_data_q;
  logic [8:0]  write_gray_q;
  logic        overflow_q;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [79:0] read_data;

  assign scan_out = 2'b00;

  // resets, applied configuration and status
  lal_lane_control u_control (
    .rxclk                  (rxclk),
    .clk_core               (clk_core),
    .rst_n                  (rst_n),
    .test_mode              (test_mode),
    .scan_en                (scan_en),
    .seq_rx_reset           (seq_rx_reset),
    .rx_lock                (rx_lock),
    .cfg_coding             (cfg_coding),
    .cfg_protocol           (cfg_protocol),
    .cfg_rate               (cfg_rate),
    .comma_aligned          (comma_aligned_q),
    .block_locked           (locked_q),
    .code_errors_8b10b      (code_error_q),
    .disparity_errors_8b10b (disparity_error_q),
    .code_error_64b66b      (block_code_error_q),
    .overflow               (overflow_q),
    .core_rst_n             (core_rst_n),
    .rx_rst_n               (rx_rst_n),
    .coding                 (coding),
    .protocol               (protocol),
    .enable_8b10b           (enable_8b10b),
    .enable_64b66b          (enable_64b66b),
    .starting               (starting),
    .sts_rx_up              (sts_rx_up),
    .sts_rx_toggle          (sts_rx_toggle),
    .sts_rx_lock            (sts_rx_lock),
    .sts_aligned            (sts_aligned),
    .sts_coding             (sts_coding),
    .sts_protocol           (sts_protocol),
    .sts_rate               (sts_rate),
    .sts_code_errors        (sts_code_errors),
    .sts_disp_errors        (sts_disp_errors),
    .sts_overflows          (sts_overflows)
  );

  // front end
  lal_front_end u_front_end (
    .rxclk        (rxclk),
    .rx_rst_n     (rx_rst_n),
    .rx_data      (rx_data),
    .word_q       (word_q),
    .word_prev_q  (word_prev_q),
    .word_prev2_q (word_prev2_q)
  );

  // 8b/10b path
  lal_comma_align u_comma_align (
    .rxclk            (rxclk),
    .rx_rst_n         (rx_rst_n),
    .enable           (enable_8b10b),
    .scan_en          (scan_en),
    .starting         (starting),
    .word_head_q      (word_q[8:0]),
    .word_prev_q      (word_prev_q),
    .word_prev_head_q (word_prev_q[8:0]),
    .word_prev2_q     (word_prev2_q),
    .symbols_q        (symbols_q),
    .symbols_valid_q  (symbols_valid_q),
    .aligned_q        (comma_aligned_q)
  );

  lal_decoder_8b10b u_decoder (
    .rxclk             (rxclk),
    .rx_rst_n          (rx_rst_n),
    .enable            (enable_8b10b),
    .scan_en           (scan_en),
    .symbols_q         (symbols_q),
    .symbols_valid_q   (symbols_valid_q),
    .value_q           (decoded_value_q),
    .control_q         (decoded_control_q),
    .code_error_q      (code_error_q),
    .disparity_error_q (disparity_error_q),
    .decoded_valid_q   (decoded_valid_q)
  );

  lal_set_detector u_set_detector (
    .rxclk             (rxclk),
    .rx_rst_n          (rx_rst_n),
    .enable            (enable_8b10b),
    .scan_en           (scan_en),
    .protocol          (protocol),
    .value_q           (decoded_value_q),
    .control_q         (decoded_control_q),
    .code_error_q      (code_error_q),
    .disparity_error_q (disparity_error_q),
    .decoded_valid_q   (decoded_valid_q),
    .byte_q            (set_byte_q),
    .byte_control_q    (set_control_q),
    .keep_q            (set_keep_q),
    .align_start_q     (set_align_start_q)
  );

  lal_byte_packer u_packer (
    .rxclk            (rxclk),
    .rx_rst_n         (rx_rst_n),
    .enable           (enable_8b10b),
    .scan_en          (scan_en),
    .byte_q           (set_byte_q),
    .byte_control_q   (set_control_q),
    .keep_q           (set_keep_q),
    .align_start_q    (set_align_start_q),
    .first_valid_q    (first_valid_q),
    .first_data_q     (first_data_q),
    .first_control_q  (first_control_q),
    .second_valid_q   (second_valid_q),
    .second_data_q    (second_data_q),
    .second_control_q (second_control_q)
  );

  // 64b/66b path
  lal_gearbox u_gearbox (
    .rxclk         (rxclk),
    .rx_rst_n      (rx_rst_n),
    .enable        (enable_64b66b),
    .scan_en       (scan_en),
    .word_q        (word_q),
    .word_prev_q   (word_prev_q),
    .word_prev2_q  (word_prev2_q),
    .slip          (slip),
    .block_q       (block_q),
    .block_valid_q (block_valid_q)
  );

  lal_block_lock u_block_lock (
    .rxclk          (rxclk),
    .rx_rst_n       (rx_rst_n),
    .scan_en        (scan_en),
    .starting       (starting),
    .header         (block_q[1:0]),
    .block_valid_q  (block_valid_q),
    .slip           (slip),
    .locked_q       (locked_q),
    .block_locked_q (block_locked_q)
  );

  lal_descrambler u_descrambler (
    .rxclk           (rxclk),
    .rx_rst_n        (rx_rst_n),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .starting        (starting),
    .block_q         (block_q),
    .block_valid_q   (block_valid_q),
    .payload_q       (payload_q),
    .header_q        (header_q),
    .payload_valid_q (payload_valid_q)
  );

  lal_block_decoder u_block_decoder (
    .rxclk           (rxclk),
    .rx_rst_n        (rx_rst_n),
    .scan_en         (scan_en),
    .starting        (starting),
    .payload_q       (payload_q),
    .header_q        (header_q),
    .payload_valid_q (payload_valid_q),
    .block_locked_q  (block_locked_q),
    .entry_valid_q   (entry_valid_q),
    .entry_data_q    (entry_data_q),
    .entry_control_q (entry_control_q),
    .code_error_q    (block_code_error_q)
  );

  // writer and lane buffer
  lal_writer u_writer (
    .rxclk            (rxclk),
    .rx_rst_n         (rx_rst_n),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .starting         (starting),
    .coding           (coding),
    .first_valid_q    (first_valid_q),
    .first_data_q     (first_data_q),
    .first_control_q  (first_control_q),
    .second_valid_q   (second_valid_q),
    .second_data_q    (second_data_q),
    .second_control_q (second_control_q),
    .block_valid_q    (entry_valid_q),
    .block_data_q     (entry_data_q),
    .block_control_q  (entry_control_q),
    .read_gray        (read_gray_rx),
    .write_enable_q   (write_enable_q),
    .write_address_q  (write_address_q),
    .write_data_q     (write_data_q),
    .write_gray_q     (write_gray_q),
    .overflow_q       (overflow_q)
  );

  lal_lane_buffer u_buffer (
    .rxclk         (rxclk),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_data_q),
    .clk_core      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // read side
  lal_read_port u_read_port (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .rxclk        (rxclk),
    .rx_rst_n     (rx_rst_n),
    .seq_rd_clear (seq_rd_clear),
    .rd_pop       (rd_pop),
    .write_gray_q (write_gray_q),
    .read_gray_rx (read_gray_rx),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .rd_data      (rd_data),
    .rd_valid     (rd_valid),
    .rd_count     (rd_count)
  );

endmodule
