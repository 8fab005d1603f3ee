  realtime core_rise = 0.0;

  always @(posedge clk_core) begin
    core_rise = $realtime;
  end

  function automatic longint saturated_add(longint value, int width);
    return value + 1 > (longint'(1) << width) - 1 ? (longint'(1) << width) - 1 : value + 1;
  endfunction

  function automatic logic [31:0] one_restart_more(logic [31:0] events);
    return {events[31:8], 8'(saturated_add(events[7:0], 8))};
  endfunction

  // The access starts at the hclk edge after the one that this task returns at: its address phase ends at the
  // second edge, and the data phase takes the next cycles. The phase is from the third edge, the end of the access's
  // second cycle, to the next rising edge of clk_core, within tolerance of the target.
  task automatic wait_core_phase(real target, output realtime third_edge, output real phase);
    real period;
    realtime next_rise;
    period = core_period;
    for (int count = 0; count < 2000; count++) begin
      @(posedge hclk);
      third_edge = $realtime + 30.0;
      next_rise = core_rise + period * $ceil((third_edge - core_rise) / period);
      if (next_rise <= third_edge + 0.001) begin
        next_rise += period;
      end
      phase = next_rise - third_edge;
      if (phase > target - 0.04 && phase < target + 0.04) begin
        return;
      end
    end
    fail($sformatf("no hclk edge found with clk_core %0.3f ns behind", target));
  endtask

  // hresetn falls at offset ns from the third edge of a write whose address phase is driven right after the next
  // hclk edge, and rises just after an hclk edge 2 us later. An edge of either clock at the very time of the fall is
  // stepped over by 20 ps, because zero-delay simulation orders such events freely.
  task automatic write_with_reset(logic [11:0] address, logic [31:0] wdata, real target, real offset, output real phase,
                                  output bit aborted, output logic error);
    realtime third_edge;
    realtime fall;
    real period;
    real since_core;
    real since_hclk;
    wait_core_phase(target, third_edge, phase);
    period = core_period;
    fall = third_edge + offset;
    since_core = fall - (third_edge + phase - period);
    since_core = since_core - period * $floor(since_core / period);
    if (since_core < 0.01 || period - since_core < 0.01) begin
      fall += 0.02;
    end
    since_hclk = fall - third_edge - 10.0 * $floor((fall - third_edge) / 10.0);
    if (since_hclk < 0.01 || 10.0 - since_hclk < 0.01) begin
      fall += 0.02;
    end
    fork
      begin
        ahb_ops.delete();
        ahb_ops.push_back(ahb_op(1, address, wdata));
        ahb_run();
      end
      begin
        #(fall - $realtime);
        hresetn = 1'b0;
        irq_enable_shadow = '0;
        #2000.0;
        @(posedge hclk);
        #0.5;
        hresetn = 1'b1;
      end
    join
    aborted = ahb_ops[0].aborted;
    error = ahb_ops[0].error;
    hcycles(6);
  endtask

  task automatic lanes_down_after_reset();
    for (int lane = 0; lane < 4; lane++) begin
      wait_sequencer(lane, SEQ_DOWN, 400);
    end
  endtask

  // lane 3's LANE_EVENTS cleared with hresetn falling offset ns from the access's third hclk edge. Every other
  // counter and lane 3's count of at least three restarts must read as before, with the one restart that the reset
  // value of LANE_CFG adds to every lane after the reset. The clear must be done from the fourth cycle on (offset 10).
  task automatic busreset_clear(lal_link link, real target, real offset, output string outcome, output string problem);
    string what;
    real phase;
    bit aborted;
    logic error;
    bit cleared;
    bit kept;
    logic [31:0] value;
    logic [31:0] errors [4];
    logic [31:0] events [4];
    logic [31:0] group;
    logic [31:0] errors_after [4];
    logic [31:0] events_after [4];
    logic [31:0] group_after;

    // the lanes up again, with lane 3's restart count at 3 or more
    lanes_up(link, 4'hF);
    forever begin
      reg_read(lane_events(3), value);
      if (value[7:0] >= 3) begin
        break;
      end
      reg_write(lane_cmd(3), 32'd1);
      wait_sequencer(3, SEQ_UP, 2000);
    end
    cycles(40);
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(lane_errors(lane), errors[lane]);
      reg_read(lane_events(lane), events[lane]);
      if (errors[lane] == 0 || events[lane][7:0] == 0) begin
        fail($sformatf("lane %0d has no counts to keep (LANE_ERRORS %08h, LANE_EVENTS %08h)", lane, errors[lane],
                       events[lane]));
      end
    end
    reg_read(REG_GROUP, group);
    if (group[31:16] == 0) begin
      fail("GROUP has no framing errors to keep");
    end

    write_with_reset(lane_events(3), 32'd0, target, offset, phase, aborted, error);
    what = $sformatf("LANE_EVENTS clear of lane 3, clk_core %0.2f ns after the access's third hclk edge, hresetn %0.2f ns after it",
                     phase, offset);
    lanes_down_after_reset();
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(lane_errors(lane), errors_after[lane]);
      reg_read(lane_events(lane), events_after[lane]);
    end
    reg_read(REG_GROUP, group_after);

    // lane 3: all cleared or all kept
    problem = "";
    cleared = events_after[3] == 32'h0000_0001;
    kept = events_after[3] == one_restart_more(events[3]);
    if (!cleared && !kept) begin
      problem = $sformatf("%s lane 3's LANE_EVENTS reads %08h, expected 00000001 (cleared) or %08h (not cleared);", problem,
                          events_after[3], one_restart_more(events[3]));
    end
    if (!cleared && offset > 10.0) begin
      problem = $sformatf("%s the clear was not done, though hresetn fell in the access's fourth hclk cycle or later;",
                          problem);
    end

    // no other counter cleared and no lane restarted
    for (int lane = 0; lane < 4; lane++) begin
      if (errors_after[lane] != errors[lane]) begin
        problem = $sformatf("%s lane %0d's LANE_ERRORS went from %08h to %08h;", problem, lane, errors[lane],
                            errors_after[lane]);
      end
      if (lane < 3 && events_after[lane] != one_restart_more(events[lane])) begin
        problem = $sformatf("%s lane %0d's LANE_EVENTS went from %08h to %08h, expected %08h;", problem, lane,
                            events[lane], events_after[lane], one_restart_more(events[lane]));
      end
    end
    if (group_after[31:16] != group[31:16]) begin
      problem = $sformatf("%s GROUP's framing count went from %0d to %0d;", problem, group[31:16], group_after[31:16]);
    end
    if (!aborted || error) begin
      problem = $sformatf("%s the access ended with %s before the reset;", problem, error ? "ERROR" : "OKAY");
    end
    outcome = $sformatf(" %0.2f:%s%s", offset, cleared ? "cleared" : kept ? "kept" : "other", problem == "" ? "" : "(wrong)");
    if (problem != "") begin
      problem = {what, ":", problem};
    end
  endtask

  // a LANE_CFG write that disables lane 3, with hresetn falling offset ns from its third hclk edge (the end of its data
  // phase). The core side runs on its copy until hresetn ends: lanes 0 to 2 stay in the group, and lane 3 stays or
  // leaves as the copy holds the old or the new value. 12 clk_core cycles after the data phase the write has arrived.
  task automatic busreset_config(lal_link link, real target, real offset, output string outcome, output string problem);
    string what;
    real phase;
    bit aborted;
    logic error;
    logic [31:0] value;
    logic [3:0] delivering;
    int delivered [4];

    for (int lane = 0; lane < 4; lane++) begin
      reg_write(lane_cfg(lane), cfg_value(link, 1));
    end
    wait_group(4'hF, link, 8000);
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.forbid_leave(lane);
    end
    wait_packets(1, 4000);
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.allow_leave(lane);
    end

    // the lanes whose bytes the bus delivers in the last microsecond of hresetn
    fork
      write_with_reset(lane_cfg(3), cfg_value(link, 0), target, offset, phase, aborted, error);
      begin
        wait (!hresetn);
        #1000.0;
        delivered = link.delivered_bytes;
        wait (hresetn);
        for (int lane = 0; lane < 4; lane++) begin
          delivering[lane] = link.delivered_bytes[lane] != delivered[lane];
        end
      end
    join
    what = $sformatf("LANE_CFG write disabling lane 3, clk_core %0.2f ns after the access's third hclk edge, hresetn %0.2f ns after it",
                     phase, offset);
    problem = "";
    if (delivering[2:0] != 3'b111) begin
      problem = $sformatf("%s lanes %04b delivered bytes in the last microsecond of hresetn, lanes 0 to 2 must stay;",
                          problem, delivering);
    end
    if (offset > 12.0 * core_period && delivering[3]) begin
      problem = $sformatf("%s lane 3 still delivered bytes in the last microsecond of hresetn, after the write had arrived;",
                          problem);
    end
    if (offset > 0.0 && (aborted || error)) begin
      problem = $sformatf("%s the write got %s, though its data phase ended before the reset;", problem,
                          aborted ? "no response" : "ERROR");
    end
    lanes_down_after_reset();
    reg_read(lane_cfg(3), value);
    if (value != 0) begin
      problem = $sformatf("%s LANE_CFG3 reads %08h after the reset;", problem, value);
    end
    outcome = $sformatf(" %0.2f:%s%s", offset, delivering[2:0] != 3'b111 ? "stopped" : delivering[3] ? "old" : "new",
                        problem == "" ? "" : "(wrong)");
    if (problem != "") begin
      problem = {what, ":", problem};
    end
  endtask

  // Clears of lane 3's LANE_EVENTS and LANE_CFG writes with hresetn falling across the handshake to the core side,
  // at phases of clk_core spread over its period (+busreset_phases=N, 6 by default) and falls every
  // +busreset_step=S ns (1.5 by default) from 4 ns before the access's third hclk edge.
  task automatic test_busreset();
    lal_link link;
    int filler [4];
    bit survey;
    int wrong [2];
    int total [2];
    string problem;
    int phases;
    real step;
    real target;
    string outcomes;
    string outcome;
    if (!$value$plusargs("busreset_phases=%d", phases)) begin
      phases = 6;
    end
    if (!$value$plusargs("busreset_step=%f", step)) begin
      step = 1.5;
    end
    survey = $test$plusargs("survey");
    wrong = '{0, 0};
    total = '{0, 0};
    watchdog_ns = 200000.0 + 20000.0 * phases * (60.0 / step + 2.0);
    power_on(20 * core_period, 60.0);
    read_params();

    // counts in every lane and in GROUP on an 8b/10b link, then the sweeps on a 64b/66b one
    link = traffic_link("busreset-counts", 0, 0, 2, 64, 300, 128);
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 3);
    end
    bring_up(link, 4'hF, filler, 8000);
    wait_packets(2, 4000);
    framing_errors(link, 2);
    for (int lane = 0; lane < 4; lane++) begin
      link.fault_queue[lane].push_back(FAULT_CODE_GAP);
      link.fault_queue[lane].push_back(FAULT_DISPARITY_GAP);
    end
    wait_faults(link, 8000);
    pause_traffic(link);
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.allow_leave(lane);
      reg_write(lane_cmd(lane), 32'd1);
    end
    link = new_link("busreset", 1, 0, 3);
    link.first_align_after(380);
    switch_all(link, filler, -1);

    note("LANE_EVENTS clears with hresetn falling in flight");
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.allow_leave(lane);
    end
    for (int index = 0; index < phases; index++) begin
      target = (index + 0.5) * core_period / phases;
      outcomes = "";
      for (real offset = -4.25; offset < 28.0; offset += step) begin
        busreset_clear(link, target, offset, outcome, problem);
        outcomes = {outcomes, outcome};
        total[0]++;
        if (problem != "") begin
          wrong[0]++;
          if (!survey) begin
            fail(problem);
          end
        end
      end
      $display("OUTCOME LANE_EVENTS clear, clk_core %0.2f ns after the third edge, hresetn at ns:%s", target, outcomes);
    end

    note("LANE_CFG writes with hresetn falling in flight");
    link = traffic_link("busreset-config", 1, 0, 3, 64, 600, 128);
    switch_all(link, filler, -1);
    for (int index = 0; index < phases; index++) begin
      target = (index + 0.5) * core_period / phases;
      outcomes = "";
      for (real offset = -4.25; offset < 44.0; offset += 2.0 * step) begin
        busreset_config(link, target, offset, outcome, problem);
        outcomes = {outcomes, outcome};
        total[1]++;
        if (problem != "") begin
          wrong[1]++;
          if (!survey) begin
            fail(problem);
          end
        end
      end
      busreset_config(link, target, 12.0 * core_period + 1.25, outcome, problem);
      outcomes = {outcomes, outcome};
      total[1]++;
      if (problem != "") begin
        wrong[1]++;
        if (!survey) begin
          fail(problem);
        end
      end
      $display("OUTCOME LANE_CFG write, clk_core %0.2f ns after the third edge, hresetn at ns:%s", target, outcomes);
    end
    link.traffic = 0;
    $display("BUSRESET %0d of %0d clears and %0d of %0d configuration writes wrong", wrong[0], total[0], wrong[1], total[1]);
    if (wrong[0] + wrong[1] > 0) begin
      fail($sformatf("%0d of %0d clears and %0d of %0d configuration writes under hresetn went wrong", wrong[0], total[0],
                     wrong[1], total[1]));
    end
  endtask
