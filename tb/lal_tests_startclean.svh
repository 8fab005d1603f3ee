  // one start of an 8b/10b lane on a clean link. The line restarts at bit offset boundary + 10 * quarter, so the
  // symbol boundary lies at that bit of every word and the symbol that runs across two words starts in the
  // quarter-th symbol of the new line. Every symbol flips the running disparity on a link of K28.5 idles and align
  // sets, so an odd quarter puts a K28.5 of negative disparity across the words, whose last bits begin each word.
  task automatic clean_start(lal_link link, int lane, int boundary, int quarter, bit by_command, ref logic [31:0] errors [4],
                             output string problem);
    string what;
    logic [31:0] value;
    logic [31:0] events;
    logic [31:0] group;
    logic [1:0] sequencer;
    logic [1:0] deskew;
    what = $sformatf("%s lane %0d, %s, boundary at bit %0d, quarter %0d", link.name, lane,
                     by_command ? "LANE_CMD restart" : "LANE_CFG enable", boundary, quarter);
    problem = "";

    // counts and events from zero, while the lane is up on the old line
    scoreboard.allow_leave(lane);
    reg_write(lane_errors(lane), 32'd0);
    reg_write(lane_events(lane), 32'd0);
    errors[lane] = 0;
    reg_write(REG_IRQ_STATUS, 32'h3FFF);

    // down, then the new line phase while the receive side is held in reset
    if (by_command) begin
      reg_write(lane_cmd(lane), 32'd1);
      connect_lane(lane, link, 0, boundary + 10 * quarter);
      // the restart must still be in its DOWN time, or the new line would have met a running receiver
      lane_state(lane, sequencer, deskew, value);
      if (sequencer != SEQ_DOWN) begin
        fail($sformatf("%s: LANE_STATUS %08h after the restart command and the new line, expected DOWN", what, value));
      end
    end else begin
      reg_write(lane_cfg(lane), cfg_value(link, 0));
      wait_sequencer(lane, SEQ_DOWN, 400);
      rx_running[lane] = 0;
      while (rxclk[lane]) begin
        cycles(1);
      end
      cycles(8);
      connect_lane(lane, link, 0, boundary + 10 * quarter);
      clock_lane(lane, link.rate);
      cycles(rng.range(6, 60));
      reg_write(lane_cfg(lane), cfg_value(link, 1));
    end

    // up and in the group again
    wait_sequencer(lane, SEQ_UP, 600);
    wait_group(4'hF, link, 4000);
    scoreboard.forbid_leave(lane);
    cycles(40);

    // every symbol was valid: no code error; one disparity error only for a first comma of positive disparity
    for (int other = 0; other < 4; other++) begin
      reg_read(lane_errors(other), value);
      if (other == lane) begin
        if (value[15:0] != 0 || value[31:16] > 1) begin
          problem = $sformatf("%s counts %0d code and %0d disparity errors (LANE_ERRORS %08h)", problem, value[15:0],
                              value[31:16], value);
        end
        errors[lane] = value;
      end else if (value != errors[other]) begin
        problem = $sformatf("%s lane %0d's LANE_ERRORS went from %08h to %08h", problem, other, errors[other], value);
        errors[other] = value;
      end
    end
    // the restart or the disable counts one restart, from UP
    reg_read(lane_events(lane), events);
    if (events != 32'h0000_0001) begin
      problem = $sformatf("%s LANE_EVENTS %08h, expected one restart and no loss, parity error or overflow", problem, events);
    end
    reg_read(REG_IRQ_STATUS, value);
    if (value[11:8] != 0 || value[13] || !value[4 + lane]) begin
      problem = $sformatf("%s IRQ_STATUS %08h: an alignment loss or framing error, or no join", problem, value);
    end
    reg_read(REG_GROUP, group);
    if (group[31:16] != 0) begin
      problem = $sformatf("%s GROUP counts %0d framing errors", problem, group[31:16]);
    end
    $display("START %s: errors %08h, events %08h, irq status %08h%s", what, errors[lane], events, value,
             problem == "" ? "" : " (wrong)");
    if (problem != "") begin
      problem = {what, ":", problem};
    end
  endtask

  // Starts of an 8b/10b lane on a link of K28.5 idles and align sets at every 8b/10b rate. Each rate takes one start for
  // each boundary at bit 8 or 9, each symbol quarter of the new line and each of a LANE_CFG enable and a LANE_CMD
  // restart, on the lanes in turn; +startclean_rounds=N repeats them N times. +survey runs every start and fails at
  // the end with the count of wrong starts.
  task automatic test_startclean();
    lal_link link;
    int filler [4];
    int rounds;
    int wrong;
    int total;
    bit survey;
    string problem;
    logic [31:0] errors [4];
    if (!$value$plusargs("startclean_rounds=%d", rounds)) begin
      rounds = 1;
    end
    survey = $test$plusargs("survey");
    watchdog_ns = 600000.0 * rounds;
    power_on(20 * core_period, 60.0);
    read_params();
    filler = '{default: 0};
    wrong = 0;
    total = 0;

    for (int rate = 0; rate < 3; rate++) begin
      link = new_link($sformatf("clean-%0d", rate), 0, 0, rate);
      link.first_align_after(24);
      if (rate == 0) begin
        bring_up(link, 4'hF, filler, 8000);
      end else begin
        switch_all(link, filler, -1);
        wait_group(4'hF, link, 8000);
      end
      clear_counts();
      reg_write(REG_GROUP, 32'd0);
      errors = '{default: 32'd0};

      for (int round = 0; round < rounds; round++) begin
        for (int index = 0; index < 16; index++) begin
          clean_start(link, (index + index / 4 + round) % 4, 8 + (index / 2) % 2, index / 4, index % 2, errors, problem);
          total++;
          if (problem != "") begin
            wrong++;
            if (!survey) begin
              fail(problem);
            end
          end
        end
      end
    end
    $display("STARTCLEAN %0d of %0d starts wrong", wrong, total);
    if (wrong > 0) begin
      fail($sformatf("%0d of %0d starts on a clean 8b/10b link counted an error or event", wrong, total));
    end
  endtask
