module lal_top #(
  parameter int ROT_POSITIONS = 32
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         rxclk0,
  input  logic         rxclk1,
  input  logic         rxclk2,
  input  logic         rxclk3,
  input  logic [39:0]  rx_data0,
  input  logic [39:0]  rx_data1,
  input  logic [39:0]  rx_data2,
  input  logic [39:0]  rx_data3,
  input  logic         rx_lock0,
  input  logic         rx_lock1,
  input  logic         rx_lock2,
  input  logic         rx_lock3,
  output logic         pkt_valid,
  output logic [255:0] pkt_data,
  output logic [31:0]  pkt_be,
  output logic         pkt_sop,
  output logic         pkt_eop,
  input  logic         pkt_ready,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  logic         core_rst_n;

  logic [3:0]   cfg_enable;
  logic [3:0]   cfg_coding;
  logic [3:0]   cfg_protocol;
  logic [7:0]   cfg_rate;
  logic [3:0]   cmd_restart;

  logic [3:0]   seq_rx_reset;
  logic [3:0]   seq_rd_clear;
  logic [3:0]   lane_up;
  logic [7:0]   seq_state;
  logic [3:0]   ev_down;

  logic [3:0]   sts_rx_up;
  logic [3:0]   sts_rx_toggle;
  logic [3:0]   sts_rx_lock;
  logic [3:0]   sts_aligned;
  logic [3:0]   sts_coding;
  logic [3:0]   sts_protocol;
  logic [7:0]   sts_rate;
  logic [15:0]  sts_code_errors;
  logic [15:0]  sts_disp_errors;
  logic [15:0]  sts_overflows;

  logic [3:0]   rd_pop;
  logic [3:0]   rd_pop_late;
  logic [319:0] rd_data;
  logic [3:0]   rd_valid;
  logic [35:0]  rd_count;

  logic [3:0]   reader_active;
  logic [3:0]   read_skip;
  logic [3:0]   head_pop;
  logic [3:0]   head_valid;
  logic [255:0] head_data;
  logic [31:0]  head_ctrl;
  logic [3:0]   head_align;
  logic [15:0]  beat_held;
  logic [15:0]  beat_arriving;
  logic [15:0]  beat_has_data;
  logic [15:0]  beat_has_ctrl;
  logic [3:0]   next_valid_hold;
  logic [3:0]   next_valid_pop;
  logic [3:0]   next_align_hold;
  logic [3:0]   next_align_pop;
  logic [35:0]  entry_count;
  logic [3:0]   buffer_full;
  logic [3:0]   ev_parity_error;
  logic [15:0]  head_age;

  logic [3:0]   deskew_fault;
  logic [7:0]   deskew_state;
  logic [3:0]   group_mask;
  logic         group_coding;
  logic [1:0]   group_rate;
  logic [3:0]   pop_mask;
  logic         group_pop;
  logic         group_disturbed;
  logic [3:0]   ev_joined;
  logic [3:0]   ev_align_loss;
  logic         ev_group_formed;

  logic         merge_free;
  logic         merge_ready;
  logic         merge_valid;
  logic [255:0] merge_data;
  logic [31:0]  merge_present;
  logic [31:0]  merge_is_data;
  logic [31:0]  merge_close;
  logic [31:0]  merge_start;
  logic [31:0]  merge_before_ctrl;
  logic [3:0]   merge_age;
  logic         ev_framing_error;

  logic         window_ready;
  logic         window_valid;
  logic [255:0] window_data;
  logic [31:0]  window_be;
  logic         window_sop;
  logic         window_eop;
  logic         window_pending;
  logic [3:0]   window_age;
  logic         release_now;
  logic         release_eop;
  logic [3:0]   release_age;

  logic         ready_low_q;
  logic         latency_miss;
  logic         latency_exempt;
  logic         reader_exempt;

  // core reset
  lal_reset_sync u_core_reset (
    .clk        (clk_core),
    .arst_n     (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .rst_n_out  (core_rst_n)
  );

  // lane partitions
  lal_lane u_lane0 (
    .rxclk           (rxclk0),
    .rx_data         (rx_data0),
    .rx_lock         (rx_lock0),
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .cfg_coding      (cfg_coding[0]),
    .cfg_protocol    (cfg_protocol[0]),
    .cfg_rate        (cfg_rate[1:0]),
    .seq_rx_reset    (seq_rx_reset[0]),
    .seq_rd_clear    (seq_rd_clear[0]),
    .sts_rx_up       (sts_rx_up[0]),
    .sts_rx_toggle   (sts_rx_toggle[0]),
    .sts_rx_lock     (sts_rx_lock[0]),
    .sts_aligned     (sts_aligned[0]),
    .sts_coding      (sts_coding[0]),
    .sts_protocol    (sts_protocol[0]),
    .sts_rate        (sts_rate[1:0]),
    .sts_code_errors (sts_code_errors[3:0]),
    .sts_disp_errors (sts_disp_errors[3:0]),
    .sts_overflows   (sts_overflows[3:0]),
    .rd_pop          (rd_pop[0]),
    .rd_data         (rd_data[79:0]),
    .rd_valid        (rd_valid[0]),
    .rd_count        (rd_count[8:0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  lal_lane u_lane1 (
    .rxclk           (rxclk1),
    .rx_data         (rx_data1),
    .rx_lock         (rx_lock1),
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .cfg_coding      (cfg_coding[1]),
    .cfg_protocol    (cfg_protocol[1]),
    .cfg_rate        (cfg_rate[3:2]),
    .seq_rx_reset    (seq_rx_reset[1]),
    .seq_rd_clear    (seq_rd_clear[1]),
    .sts_rx_up       (sts_rx_up[1]),
    .sts_rx_toggle   (sts_rx_toggle[1]),
    .sts_rx_lock     (sts_rx_lock[1]),
    .sts_aligned     (sts_aligned[1]),
    .sts_coding      (sts_coding[1]),
    .sts_protocol    (sts_protocol[1]),
    .sts_rate        (sts_rate[3:2]),
    .sts_code_errors (sts_code_errors[7:4]),
    .sts_disp_errors (sts_disp_errors[7:4]),
    .sts_overflows   (sts_overflows[7:4]),
    .rd_pop          (rd_pop[1]),
    .rd_data         (rd_data[159:80]),
    .rd_valid        (rd_valid[1]),
    .rd_count        (rd_count[17:9]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  lal_lane u_lane2 (
    .rxclk           (rxclk2),
    .rx_data         (rx_data2),
    .rx_lock         (rx_lock2),
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .cfg_coding      (cfg_coding[2]),
    .cfg_protocol    (cfg_protocol[2]),
    .cfg_rate        (cfg_rate[5:4]),
    .seq_rx_reset    (seq_rx_reset[2]),
    .seq_rd_clear    (seq_rd_clear[2]),
    .sts_rx_up       (sts_rx_up[2]),
    .sts_rx_toggle   (sts_rx_toggle[2]),
    .sts_rx_lock     (sts_rx_lock[2]),
    .sts_aligned     (sts_aligned[2]),
    .sts_coding      (sts_coding[2]),
    .sts_protocol    (sts_protocol[2]),
    .sts_rate        (sts_rate[5:4]),
    .sts_code_errors (sts_code_errors[11:8]),
    .sts_disp_errors (sts_disp_errors[11:8]),
    .sts_overflows   (sts_overflows[11:8]),
    .rd_pop          (rd_pop[2]),
    .rd_data         (rd_data[239:160]),
    .rd_valid        (rd_valid[2]),
    .rd_count        (rd_count[26:18]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  lal_lane u_lane3 (
    .rxclk           (rxclk3),
    .rx_data         (rx_data3),
    .rx_lock         (rx_lock3),
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .cfg_coding      (cfg_coding[3]),
    .cfg_protocol    (cfg_protocol[3]),
    .cfg_rate        (cfg_rate[7:6]),
    .seq_rx_reset    (seq_rx_reset[3]),
    .seq_rd_clear    (seq_rd_clear[3]),
    .sts_rx_up       (sts_rx_up[3]),
    .sts_rx_toggle   (sts_rx_toggle[3]),
    .sts_rx_lock     (sts_rx_lock[3]),
    .sts_aligned     (sts_aligned[3]),
    .sts_coding      (sts_coding[3]),
    .sts_protocol    (sts_protocol[3]),
    .sts_rate        (sts_rate[7:6]),
    .sts_code_errors (sts_code_errors[15:12]),
    .sts_disp_errors (sts_disp_errors[15:12]),
    .sts_overflows   (sts_overflows[15:12]),
    .rd_pop          (rd_pop[3]),
    .rd_data         (rd_data[319:240]),
    .rd_valid        (rd_valid[3]),
    .rd_count        (rd_count[35:27]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[9:8] = 2'b00;

  // sequencers
  lal_sequencer u_seq0 (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .cfg_enable    (cfg_enable[0]),
    .cmd_restart   (cmd_restart[0]),
    .deskew_fault  (deskew_fault[0]),
    .sts_rx_lock   (sts_rx_lock[0]),
    .sts_rx_up     (sts_rx_up[0]),
    .sts_rx_toggle (sts_rx_toggle[0]),
    .seq_rx_reset  (seq_rx_reset[0]),
    .seq_rd_clear  (seq_rd_clear[0]),
    .lane_up       (lane_up[0]),
    .state         (seq_state[1:0]),
    .event_down    (ev_down[0])
  );

  lal_sequencer u_seq1 (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .cfg_enable    (cfg_enable[1]),
    .cmd_restart   (cmd_restart[1]),
    .deskew_fault  (deskew_fault[1]),
    .sts_rx_lock   (sts_rx_lock[1]),
    .sts_rx_up     (sts_rx_up[1]),
    .sts_rx_toggle (sts_rx_toggle[1]),
    .seq_rx_reset  (seq_rx_reset[1]),
    .seq_rd_clear  (seq_rd_clear[1]),
    .lane_up       (lane_up[1]),
    .state         (seq_state[3:2]),
    .event_down    (ev_down[1])
  );

  lal_sequencer u_seq2 (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .cfg_enable    (cfg_enable[2]),
    .cmd_restart   (cmd_restart[2]),
    .deskew_fault  (deskew_fault[2]),
    .sts_rx_lock   (sts_rx_lock[2]),
    .sts_rx_up     (sts_rx_up[2]),
    .sts_rx_toggle (sts_rx_toggle[2]),
    .seq_rx_reset  (seq_rx_reset[2]),
    .seq_rd_clear  (seq_rd_clear[2]),
    .lane_up       (lane_up[2]),
    .state         (seq_state[5:4]),
    .event_down    (ev_down[2])
  );

  lal_sequencer u_seq3 (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .cfg_enable    (cfg_enable[3]),
    .cmd_restart   (cmd_restart[3]),
    .deskew_fault  (deskew_fault[3]),
    .sts_rx_lock   (sts_rx_lock[3]),
    .sts_rx_up     (sts_rx_up[3]),
    .sts_rx_toggle (sts_rx_toggle[3]),
    .seq_rx_reset  (seq_rx_reset[3]),
    .seq_rd_clear  (seq_rd_clear[3]),
    .lane_up       (lane_up[3]),
    .state         (seq_state[7:6]),
    .event_down    (ev_down[3])
  );

  // registers
  lal_regs #(
    .ROT_POSITIONS (ROT_POSITIONS)
  ) u_regs (
    .hclk             (hclk),
    .hresetn          (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .irq              (irq),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .cfg_enable       (cfg_enable),
    .cfg_coding       (cfg_coding),
    .cfg_protocol     (cfg_protocol),
    .cfg_rate         (cfg_rate),
    .cmd_restart      (cmd_restart),
    .seq_state        (seq_state),
    .deskew_state     (deskew_state),
    .sts_rx_lock      (sts_rx_lock),
    .sts_aligned      (sts_aligned),
    .sts_coding       (sts_coding),
    .sts_protocol     (sts_protocol),
    .sts_rate         (sts_rate),
    .rd_count         (rd_count),
    .group_mask       (group_mask),
    .group_coding     (group_coding),
    .group_rate       (group_rate),
    .sts_code_errors  (sts_code_errors),
    .sts_disp_errors  (sts_disp_errors),
    .sts_overflows    (sts_overflows),
    .ev_down          (ev_down),
    .ev_joined        (ev_joined),
    .ev_align_loss    (ev_align_loss),
    .ev_parity_error  (ev_parity_error),
    .ev_group_formed  (ev_group_formed),
    .ev_framing_error (ev_framing_error)
  );

  // lane readers, each placed above its lane
  lal_reader u_reader0 (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rd_pop          (rd_pop[0]),
    .pop_late_q      (rd_pop_late[0]),
    .rd_data         (rd_data[79:0]),
    .rd_valid        (rd_valid[0]),
    .rd_count        (rd_count[8:0]),
    .active          (reader_active[0]),
    .read_skip       (read_skip[0]),
    .head_pop        (head_pop[0]),
    .head_valid      (head_valid[0]),
    .head_data       (head_data[63:0]),
    .head_ctrl       (head_ctrl[7:0]),
    .head_align      (head_align[0]),
    .beat_held       (beat_held[3:0]),
    .beat_arriving   (beat_arriving[3:0]),
    .beat_has_data   (beat_has_data[3:0]),
    .beat_has_ctrl   (beat_has_ctrl[3:0]),
    .next_valid_hold (next_valid_hold[0]),
    .next_valid_pop  (next_valid_pop[0]),
    .next_align_hold (next_align_hold[0]),
    .next_align_pop  (next_align_pop[0]),
    .entry_count_q   (entry_count[8:0]),
    .buffer_full     (buffer_full[0]),
    .ev_parity_error (ev_parity_error[0]),
    .in_group        (pop_mask[0]),
    .latency_exempt  (reader_exempt),
    .head_age        (head_age[3:0])
  );

  lal_reader u_reader1 (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rd_pop          (rd_pop[1]),
    .pop_late_q      (rd_pop_late[1]),
    .rd_data         (rd_data[159:80]),
    .rd_valid        (rd_valid[1]),
    .rd_count        (rd_count[17:9]),
    .active          (reader_active[1]),
    .read_skip       (read_skip[1]),
    .head_pop        (head_pop[1]),
    .head_valid      (head_valid[1]),
    .head_data       (head_data[127:64]),
    .head_ctrl       (head_ctrl[15:8]),
    .head_align      (head_align[1]),
    .beat_held       (beat_held[7:4]),
    .beat_arriving   (beat_arriving[7:4]),
    .beat_has_data   (beat_has_data[7:4]),
    .beat_has_ctrl   (beat_has_ctrl[7:4]),
    .next_valid_hold (next_valid_hold[1]),
    .next_valid_pop  (next_valid_pop[1]),
    .next_align_hold (next_align_hold[1]),
    .next_align_pop  (next_align_pop[1]),
    .entry_count_q   (entry_count[17:9]),
    .buffer_full     (buffer_full[1]),
    .ev_parity_error (ev_parity_error[1]),
    .in_group        (pop_mask[1]),
    .latency_exempt  (reader_exempt),
    .head_age        (head_age[7:4])
  );

  lal_reader u_reader2 (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rd_pop          (rd_pop[2]),
    .pop_late_q      (rd_pop_late[2]),
    .rd_data         (rd_data[239:160]),
    .rd_valid        (rd_valid[2]),
    .rd_count        (rd_count[26:18]),
    .active          (reader_active[2]),
    .read_skip       (read_skip[2]),
    .head_pop        (head_pop[2]),
    .head_valid      (head_valid[2]),
    .head_data       (head_data[191:128]),
    .head_ctrl       (head_ctrl[23:16]),
    .head_align      (head_align[2]),
    .beat_held       (beat_held[11:8]),
    .beat_arriving   (beat_arriving[11:8]),
    .beat_has_data   (beat_has_data[11:8]),
    .beat_has_ctrl   (beat_has_ctrl[11:8]),
    .next_valid_hold (next_valid_hold[2]),
    .next_valid_pop  (next_valid_pop[2]),
    .next_align_hold (next_align_hold[2]),
    .next_align_pop  (next_align_pop[2]),
    .entry_count_q   (entry_count[26:18]),
    .buffer_full     (buffer_full[2]),
    .ev_parity_error (ev_parity_error[2]),
    .in_group        (pop_mask[2]),
    .latency_exempt  (reader_exempt),
    .head_age        (head_age[11:8])
  );

  lal_reader u_reader3 (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .rd_pop          (rd_pop[3]),
    .pop_late_q      (rd_pop_late[3]),
    .rd_data         (rd_data[319:240]),
    .rd_valid        (rd_valid[3]),
    .rd_count        (rd_count[35:27]),
    .active          (reader_active[3]),
    .read_skip       (read_skip[3]),
    .head_pop        (head_pop[3]),
    .head_valid      (head_valid[3]),
    .head_data       (head_data[255:192]),
    .head_ctrl       (head_ctrl[31:24]),
    .head_align      (head_align[3]),
    .beat_held       (beat_held[15:12]),
    .beat_arriving   (beat_arriving[15:12]),
    .beat_has_data   (beat_has_data[15:12]),
    .beat_has_ctrl   (beat_has_ctrl[15:12]),
    .next_valid_hold (next_valid_hold[3]),
    .next_valid_pop  (next_valid_pop[3]),
    .next_align_hold (next_align_hold[3]),
    .next_align_pop  (next_align_pop[3]),
    .entry_count_q   (entry_count[35:27]),
    .buffer_full     (buffer_full[3]),
    .ev_parity_error (ev_parity_error[3]),
    .in_group        (pop_mask[3]),
    .latency_exempt  (reader_exempt),
    .head_age        (head_age[15:12])
  );

  // deskew and lock-step pops
  lal_deskew u_deskew (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .lane_up         (lane_up),
    .sts_coding      (sts_coding),
    .sts_rate        (sts_rate),
    .sts_overflows   (sts_overflows),
    .sts_aligned     (sts_aligned),
    .head_valid      (head_valid),
    .head_align      (head_align),
    .beat_held       (beat_held),
    .beat_arriving   (beat_arriving),
    .beat_has_data   (beat_has_data),
    .beat_has_ctrl   (beat_has_ctrl),
    .next_valid_hold (next_valid_hold),
    .next_valid_pop  (next_valid_pop),
    .next_align_hold (next_align_hold),
    .next_align_pop  (next_align_pop),
    .entry_count     (entry_count),
    .buffer_full     (buffer_full),
    .merge_free      (merge_free),
    .rd_pop          (rd_pop),
    .rd_pop_late     (rd_pop_late),
    .reader_active   (reader_active),
    .read_skip       (read_skip),
    .head_pop        (head_pop),
    .group_pop       (group_pop),
    .pop_mask        (pop_mask),
    .group_mask      (group_mask),
    .group_coding    (group_coding),
    .group_rate      (group_rate),
    .deskew_state    (deskew_state),
    .deskew_fault    (deskew_fault),
    .ev_joined       (ev_joined),
    .ev_align_loss   (ev_align_loss),
    .ev_group_formed (ev_group_formed),
    .group_disturbed (group_disturbed)
  );

  // merge, rotator and output under the packet bus pins
  lal_merge u_merge (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .head_data         (head_data),
    .head_ctrl         (head_ctrl),
    .group_mask        (pop_mask),
    .group_coding      (group_coding),
    .group_pop         (group_pop),
    .merge_ready       (merge_ready),
    .merge_free        (merge_free),
    .merge_valid       (merge_valid),
    .merge_data        (merge_data),
    .merge_present     (merge_present),
    .merge_is_data     (merge_is_data),
    .merge_close       (merge_close),
    .merge_start       (merge_start),
    .merge_before_ctrl (merge_before_ctrl),
    .ev_framing_error  (ev_framing_error),
    .head_age          (head_age),
    .latency_exempt    (latency_exempt),
    .merge_age         (merge_age)
  );

  lal_rotator #(
    .ROT_POSITIONS (ROT_POSITIONS)
  ) u_rotator (
    .clk_core          (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .merge_valid       (merge_valid),
    .merge_data        (merge_data),
    .merge_present     (merge_present),
    .merge_is_data     (merge_is_data),
    .merge_close       (merge_close),
    .merge_start       (merge_start),
    .merge_before_ctrl (merge_before_ctrl),
    .merge_ready       (merge_ready),
    .window_ready      (window_ready),
    .window_valid      (window_valid),
    .window_data       (window_data),
    .window_be         (window_be),
    .window_sop        (window_sop),
    .window_eop        (window_eop),
    .window_pending    (window_pending),
    .release_now       (release_now),
    .release_eop       (release_eop),
    .merge_age         (merge_age),
    .latency_exempt    (latency_exempt),
    .window_age        (window_age),
    .release_age       (release_age),
    .latency_miss      (latency_miss)
  );

  lal_output u_output (
    .clk_core       (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .window_valid   (window_valid),
    .window_data    (window_data),
    .window_be      (window_be),
    .window_sop     (window_sop),
    .window_eop     (window_eop),
    .window_pending (window_pending),
    .window_ready   (window_ready),
    .release_now    (release_now),
    .release_eop    (release_eop),
    .pkt_valid      (pkt_valid),
    .pkt_data       (pkt_data),
    .pkt_be         (pkt_be),
    .pkt_sop        (pkt_sop),
    .pkt_eop        (pkt_eop),
    .pkt_ready      (pkt_ready),
    .window_age     (window_age),
    .release_age    (release_age),
    .latency_exempt (latency_exempt),
    .ready_low_q    (ready_low_q)
  );

  // stalls that void the read-latency bound for the beats they delay; the group's own holds delay
  // only the beats still in the readers
  assign latency_exempt = ready_low_q || latency_miss;
  assign reader_exempt = latency_exempt || group_disturbed;

endmodule
