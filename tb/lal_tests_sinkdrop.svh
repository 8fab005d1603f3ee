  // one band of back-to-back packets under a sink that is low on a share of cycles, each drawn on its own
  task automatic sinkdrop_band(lal_link link, int min_length, int max_length, int low_percent, int measure);
    longint start;
    longint beats;
    int low;
    link.min_length = min_length;
    link.max_length = max_length;
    ready_percent = 100 - low_percent;
    start = core_cycles;
    beats = accepted_beats;
    low = 0;
    repeat (measure) begin
      cycles(1);
      low += !pkt_ready;
    end
    note($sformatf("sinkdrop: %0d to %0d data bytes, pkt_ready low in %0d of %0d cycles, %0.1f beats per 1,000 cycles",
                   min_length, max_length, low, measure, (accepted_beats - beats) * 1000.0 / (core_cycles - start)));
  endtask

  task automatic test_sinkdrop();
    lal_link link;
    int filler [4];
    int measure;
    int short_measure;
    logic [31:0] group;
    logic [31:0] after;
    logic [31:0] status;
    if (!$value$plusargs("sinkdrop_cycles=%d", measure)) begin
      measure = 16000;
    end
    if (!$value$plusargs("sinkdrop_short_cycles=%d", short_measure)) begin
      short_measure = measure / 2;
    end
    watchdog_ns = 400000.0 + 2.0 * (measure + short_measure) * core_period;
    power_on(20 * core_period, 60.0);
    read_params();

    // four 64b/66b lanes at 5.15625 Gbaud, back-to-back packets from the forming on, so every packet must reach the bus
    link = traffic_link("sinkdrop", 1, 0, 3, 94, 300, 256);
    link.gap_min = 0;
    link.gap_max = 0;
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 3);
    end
    link.traffic = 0;
    bring_up(link, 4'hF, filler, 8000);
    link.traffic = 1;
    wait_packets(2, 8000);
    clear_counts();
    reg_write(REG_IRQ_STATUS, 32'h3FFF);
    reg_read(REG_GROUP, group);

    // The sink still takes more beats than these bands need, so its lows only delay beats. The RTL's read_latency
    // assertion judges every beat that it does not exempt, and the scoreboard every byte.
    sinkdrop_band(link, 94, 300, 25, measure);
    sinkdrop_band(link, 65, 93, 15, short_measure);
    ready_percent = 100;
    drain(link, 300);

    // nothing lost, doubled or misplaced, which the scoreboard judged beat by beat, and no lane disturbed
    expect_quiet_lanes(4'hF, "sinkdrop");
    reg_read(REG_GROUP, after);
    if (after[3:0] != 4'hF || after[31:16] != group[31:16]) begin
      fail($sformatf("sinkdrop: GROUP reads %08h, %0d framing errors", after, after[31:16] - group[31:16]));
    end
    reg_read(REG_IRQ_STATUS, status);
    if (status[13:0] != 0) begin
      fail($sformatf("sinkdrop: IRQ_STATUS reads %08h", status));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (link.delivered_bytes[lane] == 0 || link.leaves[lane] != 0) begin
        fail($sformatf("sinkdrop: lane %0d delivered %0d bytes and left the group %0d times", lane,
                       link.delivered_bytes[lane], link.leaves[lane]));
      end
    end
    if (link.packets_delivered != link.packets) begin
      fail($sformatf("sinkdrop: %0d packets sent, %0d delivered", link.packets, link.packets_delivered));
    end
  endtask
