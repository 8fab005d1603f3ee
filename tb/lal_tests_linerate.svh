  // bus beats a cycle that back-to-back packets of one length need at the fastest rate of the coding. A 64b/66b
  // packet takes a start block, a block for every further 8 data bytes and a terminate block; an 8b/10b packet takes
  // its data bytes and two delimiters. Align sets only lower the load, so they are left out.
  function automatic real bus_load(bit coding, int length);
    real entries;
    real packets;
    int landing;
    entries = core_period * (coding ? 40.0 / 66.0 : 0.5) / rate_period(coding ? 3 : 2);
    if (coding) begin
      packets = 4.0 * entries / (2 + (length - 7) / 8);
    end else begin
      packets = 32.0 * entries / (length + 2);
    end
    landing = 32 / rot_positions - 1;
    return packets * ((length + landing + 31) / 32);
  endfunction

  function automatic bit carried(bit coding, int length);
    return (!coding || length >= 7) && bus_load(coding, length) <= 1.0;
  endfunction

  // shortest carried length, its edges and the densest lengths of each beat count
  localparam int LINERATE_LENGTHS = 12;
  int linerate_lengths [LINERATE_LENGTHS] = '{15, 16, 22, 23, 30, 31, 32, 33, 38, 39, 46, 94};

  // A lane takes about 4,100 entries in each length's 7,000 cycles and holds 1 to 3 while the reads keep up. A read
  // side about 6.2% short overflows within one length, and the occupancy limit at the end of each length catches a
  // shortfall of about 0.7% or more.
  localparam int LINERATE_CYCLES = 7000;
  localparam int LINERATE_OCCUPANCY = 32;

  task automatic linerate_counts(output string counts);
    int code_errors;
    int disparity_errors;
    int restarts;
    int losses;
    int parity_errors;
    int overflows;
    logic [31:0] group;
    counts = "";
    for (int lane = 0; lane < 4; lane++) begin
      read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
      counts = {counts, $sformatf(" lane %0d: overflows %0d, restarts %0d, alignment losses %0d, code errors %0d;", lane,
                                  overflows, restarts, losses, code_errors)};
    end
    reg_read(REG_GROUP, group);
    counts = {counts, $sformatf(" GROUP %08h", group)};
  endtask

  task automatic test_linerate();
    lal_link link;
    int filler [4];
    int only;
    int length;
    longint traffic_start;
    longint phase_start;
    longint beats_before;
    int packets_before;
    int sent_before;
    logic [31:0] value;
    string counts;
    string occupancy;

    if (!$value$plusargs("length=%d", only)) begin
      only = 0;
    end
    watchdog_ns = 300000.0 + (only > 0 ? 1 : LINERATE_LENGTHS) * (LINERATE_CYCLES + 400) * core_period;
    power_on(20 * core_period, 60.0);
    read_params();
    foreach (linerate_lengths[i]) begin
      if (!carried(1, linerate_lengths[i])) begin
        fail($sformatf("linerate: %0d-byte packets need %0.2f bus beats a cycle, more than the bus carries",
                       linerate_lengths[i], bus_load(1, linerate_lengths[i])));
      end
    end

    // align sets as close as the link allows, no gap between packets
    link = traffic_link("linerate", 1, 0, 3, only > 0 ? only : linerate_lengths[0], only > 0 ? only : linerate_lengths[0], 128);
    link.gap_min = 0;
    link.gap_max = 0;
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 3);
    end

    // no packet before the group forms, so that every packet sent must reach the bus
    link.traffic = 0;
    bring_up(link, 4'hF, filler, 8000);
    link.traffic = 1;
    wait_packets(2, 4000);

    // a loss is caught in the cycle the bus shows it, and the counts then name the cause
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.allow_leave(lane);
    end
    traffic_start = core_cycles;

    for (int index = 0; index < (only > 0 ? 1 : LINERATE_LENGTHS); index++) begin
      length = only > 0 ? only : linerate_lengths[index];
      link.min_length = length;
      link.max_length = length;
      phase_start = core_cycles;
      beats_before = accepted_beats;
      packets_before = link.packets_delivered;
      sent_before = link.packets;

      // checked every 10 cycles, which keeps the run fast and places a loss closely enough
      for (int cycle = 0; cycle < LINERATE_CYCLES; cycle += 10) begin
        cycles(10);
        if (!pkt_ready) begin
          fail("linerate: pkt_ready fell");
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (link.leaves[lane] != 0) begin
            linerate_counts(counts);
            fail($sformatf("linerate: %0d-byte packets: lane %0d lost data %0d cycles into the length, %0d cycles into the traffic;%s",
                           length, lane, core_cycles - phase_start, core_cycles - traffic_start, counts));
          end
        end
      end

      // counts, group and occupancy at the end of the length
      expect_quiet_lanes(4'hF, $sformatf("linerate: %0d-byte packets", length));
      reg_read(REG_GROUP, value);
      if (value[3:0] != 4'hF || value[4] != 1'b1 || value[9:8] != link.rate[1:0] || value[31:16] != 0) begin
        fail($sformatf("linerate: %0d-byte packets: GROUP reads %08h, expected every lane in a 64b/66b group and no framing error",
                       length, value));
      end
      occupancy = "";
      for (int lane = 0; lane < 4; lane++) begin
        reg_read(lane_status(lane), value);
        occupancy = {occupancy, $sformatf(" %0d", value[24:16])};
        if (value[24:16] > LINERATE_OCCUPANCY) begin
          fail($sformatf("linerate: %0d-byte packets: lane %0d holds %0d entries after %0d cycles, more than %0d",
                         length, lane, value[24:16], LINERATE_CYCLES, LINERATE_OCCUPANCY));
        end
      end
      $display("LINERATE %0d bytes: %0d packets sent, %0d delivered, %0d bus beats per 1000 cycles (%0.0f needed), occupancy%s",
               length, link.packets - sent_before, link.packets_delivered - packets_before,
               (accepted_beats - beats_before) * 1000 / (core_cycles - phase_start), 1000.0 * bus_load(1, length), occupancy);
    end

    // every packet sent reaches the bus
    drain(link, 300);
    expect_quiet_lanes(4'hF, "linerate: after the traffic");
    foreach (link.leaves[lane]) begin
      if (link.leaves[lane] != 0) begin
        fail($sformatf("linerate: lane %0d lost data while the traffic drained", lane));
      end
    end
    if (link.packets_delivered != link.packets) begin
      fail($sformatf("linerate: %0d packets sent and %0d delivered", link.packets, link.packets_delivered));
    end
  endtask
