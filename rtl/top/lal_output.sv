module lal_output (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         window_valid,
  input  logic [255:0] window_data,
  input  logic [31:0]  window_be,
  input  logic         window_sop,
  input  logic         window_eop,
  input  logic         window_pending,
  output logic         window_ready,
  input  logic         release_now,
  input  logic         release_eop,
  output logic         pkt_valid,
  output logic [255:0] pkt_data,
  output logic [31:0]  pkt_be,
  output logic         pkt_sop,
  output logic         pkt_eop,
  input  logic         pkt_ready,
  input  logic [3:0]   window_age,
  input  logic [3:0]   release_age,
  input  logic         latency_exempt,
  output logic         ready_low_q
);

  function automatic logic [3:0] age_step(input logic [3:0] age);
    return age >= 4'd14 ? age : age + 4'd1;
  endfunction

  logic         main_parked_q;
  logic         skid_valid_q;
  logic         skid_pending_q;
  logic [255:0] skid_data_q;
  logic [31:0]  skid_be_q;
  logic         skid_sop_q;
  logic         skid_eop_q;
  logic [3:0]   skid_age_q;
  logic [3:0]   main_age_q;

  logic         take;
  logic         main_free;
  logic         load_skid;
  logic         load_window;
  logic         hold_window;
  logic         source_pending;
  logic         source_eop;

  // the skid entry turns the upstream ready into a flop
  assign window_ready = !skid_valid_q;
  assign take = window_valid && !skid_valid_q;

  // pkt_ready reaches only the load enables of these flops
  assign main_free = (!pkt_valid && !main_parked_q) || (pkt_valid && pkt_ready);
  assign load_skid = main_free && skid_valid_q;
  assign load_window = main_free && !skid_valid_q && take;
  assign hold_window = !main_free && take;

  // a parked window is released by the byte that decides its end, wherever it waits
  always_comb begin
    if (load_skid) begin
      source_pending = skid_pending_q;
      source_eop = skid_eop_q;
    end else if (load_window) begin
      source_pending = window_pending;
      source_eop = window_eop;
    end else begin
      source_pending = main_parked_q;
      source_eop = pkt_eop;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
      main_parked_q <= 1'b0;
      pkt_eop <= 1'b0;
    end else begin
      if (load_skid || load_window || !main_free) begin
        pkt_valid <= !(source_pending && !release_now);
        main_parked_q <= source_pending && !release_now;
        pkt_eop <= source_eop || (source_pending && release_now && release_eop);
      end else begin
        pkt_valid <= 1'b0;
        main_parked_q <= 1'b0;
      end
    end
  end

  // main register data. Its gate opens whenever a skid entry or a window is there, which holds both load
  // conditions, and the load choice stays at the flops so that pkt_ready never reaches a gate.
  logic main_load;

  assign main_load = skid_valid_q || window_valid;

  for (genvar slice = 0; slice < 4; slice++) begin : g_main
    logic main_clk;

    lal_clock_gate u_main_gate (
      .clk         (clk_core),
      .enable      (main_load),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    always_ff @(posedge main_clk or negedge rst_n) begin
      if (!rst_n) begin
        pkt_data[64 * slice +: 64] <= '0;
      end else if (load_skid) begin
        pkt_data[64 * slice +: 64] <= skid_data_q[64 * slice +: 64];
      end else if (load_window) begin
        pkt_data[64 * slice +: 64] <= window_data[64 * slice +: 64];
      end
    end
  end

  logic main_flag_clk;

  lal_clock_gate u_main_flag_gate (
    .clk         (clk_core),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_flag_clk)
  );

  always_ff @(posedge main_flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_be <= '0;
      pkt_sop <= 1'b0;
    end else if (load_skid) begin
      pkt_be <= skid_be_q;
      pkt_sop <= skid_sop_q;
    end else if (load_window) begin
      pkt_be <= window_be;
      pkt_sop <= window_sop;
    end
  end

  // skid data, clocked only on a take
  for (genvar slice = 0; slice < 4; slice++) begin : g_skid
    logic skid_clk;

    lal_clock_gate u_skid_gate (
      .clk         (clk_core),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_data_q[64 * slice +: 64] <= '0;
      end else begin
        skid_data_q[64 * slice +: 64] <= window_data[64 * slice +: 64];
      end
    end
  end

  logic skid_flag_clk;

  lal_clock_gate u_skid_flag_gate (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (skid_flag_clk)
  );

  always_ff @(posedge skid_flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_be_q <= '0;
      skid_sop_q <= 1'b0;
    end else begin
      skid_be_q <= window_be;
      skid_sop_q <= window_sop;
    end
  end

  // the skid entry copies every window it could have to hold, so that pkt_ready reaches only its valid flag
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
      skid_pending_q <= 1'b0;
      skid_eop_q <= 1'b0;
    end else begin
      if (take) begin
        skid_pending_q <= window_pending && !release_now;
        skid_eop_q <= window_eop || (window_pending && release_now && release_eop);
      end else if (skid_valid_q && skid_pending_q && release_now) begin
        skid_pending_q <= 1'b0;
        skid_eop_q <= skid_eop_q || release_eop;
      end
      if (skid_valid_q) begin
        skid_valid_q <= !main_free;
      end else begin
        skid_valid_q <= hold_window;
      end
    end
  end

  // read-latency bound, checked whenever a beat is first presented
  logic       presenting;
  logic [3:0] presented_age;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ready_low_q <= 1'b0;
      skid_age_q <= '0;
      main_age_q <= '0;
    end else begin
      ready_low_q <= !pkt_ready;
      if (latency_exempt) begin
        skid_age_q <= 4'd15;
      end else if (hold_window) begin
        skid_age_q <= window_pending && release_now ? release_age : age_step(window_age);
      end else if (skid_pending_q && release_now) begin
        skid_age_q <= release_age;
      end else begin
        skid_age_q <= age_step(skid_age_q);
      end
      main_age_q <= presented_age;
    end
  end

  always_comb begin
    if (latency_exempt) begin
      presented_age = 4'd15;
    end else if (source_pending && release_now) begin
      presented_age = release_age;
    end else if (load_skid) begin
      presented_age = age_step(skid_age_q);
    end else if (load_window) begin
      presented_age = age_step(window_age);
    end else begin
      presented_age = age_step(main_age_q);
    end
  end

  assign presenting = (load_skid || load_window || (main_parked_q && !main_free)) && !(source_pending && !release_now);

  read_latency : assert property (@(posedge clk_core) !presenting || presented_age <= 4'd6 || presented_age == 4'd15);

endmodule
