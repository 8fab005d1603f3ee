  // entries held by the fullest lane, from LANE_STATUS
  task automatic pacing_held(output int most);
    logic [31:0] value;
    most = 0;
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(lane_status(lane), value);
      most = value[24:16] > most ? value[24:16] : most;
    end
  endtask

  // the sink stops for stop cycles with the buffers in steady state, then stays high until the backlog has gone and
  // the bus has run window cycles at the line rate. The RTL's read_latency assertion judges the beats read after
  // the stop, and the bench that the buffers drain and stay drained.
  task automatic pacing_stop(lal_link link, int stop, int window, string what);
    int most;
    longint start;
    longint beats;
    longint drained;

    cycles(300);
    pacing_held(most);
    if (most > 16) begin
      fail($sformatf("%s: a lane holds %0d entries before the stop", what, most));
    end

    ready_low = 1;
    ready_pulse = 0;
    cycles(stop);
    ready_low = 0;
    start = core_cycles;

    // the backlog drains at the margin between the read rate and the line rate
    do begin
      cycles(20);
      pacing_held(most);
      if (core_cycles - start > 4 * stop + 1500) begin
        fail($sformatf("%s: a lane still holds %0d entries %0d cycles after the stop", what, most, core_cycles - start));
      end
    end while (most > 8);
    drained = core_cycles;

    beats = accepted_beats;
    cycles(window);
    beats = accepted_beats - beats;
    pacing_held(most);
    note($sformatf("%s: drained %0d cycles after the stop, then %0d beats in %0d cycles, %0d entries held at most",
                   what, drained - start, beats, window, most));
    if (most > 16) begin
      fail($sformatf("%s: a lane holds %0d entries after %0d cycles at the line rate", what, most, window));
    end
  endtask

  // every lane onto the link with the same clock phase and bit offset, so that the filler alone sets the skew
  task automatic pacing_connect(lal_link link, int filler [4], bit first);
    if (!first) begin
      for (int lane = 0; lane < 4; lane++) begin
        scoreboard.allow_leave(lane);
        rx_lock[lane] = 1'b0;
        rx_running[lane] = 0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        wait_sequencer(lane, SEQ_DOWN, 400);
        reg_write(lane_cfg(lane), cfg_value(link, 1));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      connect_lane(lane, link, filler[lane], 0);
      clock_lane(lane, link.rate, 1.0);
    end
    cycles(20);
    for (int lane = 0; lane < 4; lane++) begin
      rx_lock[lane] = 1'b1;
      if (first) begin
        reg_write(lane_cfg(lane), cfg_value(link, 1));
      end
      scoreboard.forbid_leave(lane);
    end
  endtask

  task automatic test_pacing();
    lal_link link;
    int filler [4];
    int stops [$];
    int lags [$];
    int length;
    int value;
    int next_stop;
    watchdog_ns = 600000.0;
    power_on(20 * core_period, 60.0);
    read_params();

    if ($value$plusargs("pacing_stop=%d", value)) begin
      stops = '{value};
    end else begin
      stops = '{60, 150, 290};
    end
    if ($value$plusargs("pacing_lag=%d", value)) begin
      lags = '{value};
    end else begin
      lags = '{2, 0, 3, 1};
    end
    if (!$value$plusargs("pacing_length=%d", length)) begin
      length = 100;
    end
    next_stop = 0;

    // lane 3 trails by lag blocks at the start; the bit offsets and clock phases are equal, so only the ppm offsets
    // of the lane clocks move it, by under one entry over the run
    foreach (lags[step]) begin
      string name;
      name = $sformatf("pacing-lag%0d", lags[step]);
      filler = '{0, 0, 0, lags[step]};
      link = traffic_link(name, 1, 0, 3, length, length, 256);
      link.gap_min = 0;
      link.gap_max = 0;
      if (step > 0) begin
        pause_traffic(scoreboard.links[scoreboard.links.size() - 2]);
      end
      pacing_connect(link, filler, step == 0);
      wait_group(4'hF, link, 8000);
      wait_packets(4, 4000);
      clear_counts();

      // each lag takes the next two stop lengths in turn
      for (int round = 0; round < (stops.size() < 2 ? stops.size() : 2); round++) begin
        int stop;
        stop = stops[next_stop % stops.size()];
        next_stop++;
        pacing_stop(link, stop, 500, $sformatf("%s, %0d bytes, sink stopped %0d cycles", name, length, stop));
      end
      expect_quiet_lanes(4'hF, name);
    end
    drain(link, 300);
  endtask
