  // +irqreset_survey prints each miss and goes on to the next trial, for a survey of an RTL that fails
  bit irqreset_survey = 0;
  int irqreset_misses = 0;
  int irqreset_trials = 0;
  string irqreset_first_miss = "";
  realtime irq_rise_time = -1.0;

  always @(posedge irq) begin
    irq_rise_time = $realtime;
  end

  function automatic void irqreset_check(bit ok, string text);
    if (ok) begin
      return;
    end
    if (!irqreset_survey) begin
      fail(text);
      return;
    end
    irqreset_misses++;
    if (irqreset_first_miss == "") begin
      irqreset_first_miss = text;
    end
    $display("IRQRESET MISS at %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic irq_wait_rise(realtime from, real limit, string what);
    while (irq_rise_time < from) begin
      if ($realtime - from > limit) begin
        fail($sformatf("%s: irq has not risen %0.0f ns after %0.1f ns", what, limit, from));
      end
      @(posedge hclk);
    end
  endtask

  // 31 bad sync headers pushed at an hclk edge, a few entries after an align set so that the next set comes well after
  // the burst
  task automatic irq_burst(lal_link link, int lane, output realtime launched);
    int after_set;
    reg_write(REG_IRQ_STATUS, 32'h3FFF);
    reg_write(REG_IRQ_ENABLE, 32'(1 << (8 + lane)));
    after_set = rng.range(4, 40);
    next_set(link);
    while (link.entries_since_align < after_set) begin
      cycles(1);
    end
    @(posedge hclk);
    launched = $realtime;
    irq_rise_time = -1.0;
    link.fault_queue[lane].push_back(FAULT_LOCK_BURST);
  endtask

  // the rise with no reset, and the code errors of the burst: 16 when the lock fell at the 16th bad header, more when
  // the burst began late in a block-lock window and the lock fell in the next one
  task automatic irq_burst_reference(lal_link link, int lane, output real rise, output int counted);
    realtime launched;
    logic [31:0] earlier;
    logic [31:0] later;
    reg_read(lane_errors(lane), earlier);
    irq_burst(link, lane, launched);
    irq_wait_rise(launched, 3000.0, $sformatf("lane %0d's burst with no reset", lane));
    rise = irq_rise_time - launched;
    wait_group(4'hF, link, 20000);
    reg_read(lane_errors(lane), later);
    counted = later[15:0] - earlier[15:0];
  endtask

  // hresetn falls just after the hclk edge lead cycles before the reference rise, for 4 to 5 cycles. After the release
  // the lanes are disabled and taken down. IRQ_STATUS must then hold the four lane-down bits and the lane's alignment
  // loss, which may be missing only when the loss was not counted (the lane went down first) or irq showed it before
  // the fall.
  task automatic irq_bus_reset(lal_link link, int lane, real rise, int lead, output string outcome);
    string what;
    realtime launched;
    realtime edge_time;
    realtime next_core;
    realtime fall;
    bit shown;
    bit counted;
    int losses_before;
    int code_errors;
    int disparity_errors;
    int restarts;
    int losses;
    int parity_errors;
    int overflows;
    logic [31:0] value;
    logic [31:0] allowed;
    logic [31:0] expected;

    read_counts(lane, code_errors, disparity_errors, restarts, losses_before, parity_errors, overflows);
    irq_burst(link, lane, launched);

    // irq follows IRQ_STATUS one cycle later, so at an arbitrary fall it would hide an event taken at the edge before.
    // hresetn falls just after the edge instead, before the next clk_core edge: irq then shows whatever IRQ_STATUS took
    // before that edge, and an event taken at the edge is still unacknowledged on the core side.
    edge_time = launched + rise - 10.0 * lead;
    next_core = core_rise + core_period * $ceil((edge_time - core_rise) / core_period);
    if (next_core <= edge_time) begin
      next_core += core_period;
    end
    fall = edge_time + (next_core - edge_time < 0.1 ? (next_core - edge_time) / 2.0 : 0.05);
    #(fall - $realtime);
    shown = irq === 1'b1;
    hresetn = 1'b0;
    irq_enable_shadow = '0;
    #40.0;
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
    hcycles(3);

    // judged once the disable has taken every lane down
    for (int other = 0; other < 4; other++) begin
      wait_sequencer(other, SEQ_DOWN, 400);
    end
    reg_read(REG_IRQ_STATUS, value);
    read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
    counted = losses != losses_before;
    allowed = 32'h0000_000F | (counted ? 32'(1 << (8 + lane)) : 32'd0);
    expected = 32'h0000_000F | (counted && !shown ? 32'(1 << (8 + lane)) : 32'd0);
    what = $sformatf("lane %0d, hresetn %0.3f ns after the hclk edge %0d cycles before the earliest reference rise (%0.1f ns after the burst)",
                     lane, fall - edge_time, lead, rise);
    if (!counted) begin
      what = {what, ", no alignment loss counted"};
    end
    if (shown) begin
      what = {what, ", irq showed the event before the reset"};
    end
    irqreset_trials++;
    irqreset_check((value & expected) == expected && (value & ~allowed) == 0 && losses - losses_before <= 1,
                   $sformatf("%s: IRQ_STATUS %08h after the reset, expected %08h; %0d alignment losses counted", what, value,
                             expected, losses - losses_before));
    if (!counted) begin
      outcome = $sformatf(" %0d:none", lead);
    end else if (shown) begin
      outcome = $sformatf(" %0d:shown", lead);
    end else begin
      outcome = $sformatf(" %0d:%s", lead, value[8 + lane] ? "kept" : "lost");
    end

    // the group again
    for (int other = 0; other < 4; other++) begin
      reg_write(lane_cfg(other), cfg_value(link, 1));
    end
    wait_group(4'hF, link, 20000);
  endtask

  // an hclk edge that clk_core follows phase ns later, within 40 ps
  task automatic irq_core_phase(real phase);
    real next_rise;
    for (int count = 0; count < 8000; count++) begin
      @(posedge hclk);
      next_rise = core_rise + core_period * $ceil(($realtime - core_rise) / core_period);
      if (next_rise <= $realtime + 0.001) begin
        next_rise += core_period;
      end
      if (next_rise - $realtime > phase - 0.04 && next_rise - $realtime < phase + 0.04) begin
        return;
      end
    end
    fail($sformatf("no hclk edge found with clk_core %0.3f ns behind", phase));
  endtask

  // no clk_core edge of the next 20 within 0.25 ns of an hclk edge, so that a phase found within 40 ps orders the
  // edges of the event's crossing as its reference did
  function automatic bit irq_phase_clear(real phase);
    real offset;
    for (int edge_index = 0; edge_index < 20; edge_index++) begin
      offset = phase + core_period * edge_index;
      offset = offset - 10.0 * $floor(offset / 10.0);
      if (offset < 0.25 || offset > 9.75) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // The lane's rx_lock falls 0.5 ns after a clk_core edge that follows an hclk edge by phase ns, so its lane-down event
  // is made at the same clk_core edge and crosses at the same hclk edges every time. A burst's alignment loss cannot be
  // placed so: a burst across a block-lock window boundary loses the lock up to 15 blocks later, and the lane clock
  // drifts against the other two, so the irq rise of a burst moves by up to 15 hclk cycles from one to the next.
  task automatic irq_lock_drop(int lane, real phase, output realtime launched);
    reg_write(REG_IRQ_STATUS, 32'h3FFF);
    reg_write(REG_IRQ_ENABLE, 32'(1 << lane));
    cycles(20);
    irq_core_phase(phase);
    launched = $realtime;
    irq_rise_time = -1.0;
    #(phase + 0.5);
    rx_lock[lane] = 1'b0;
  endtask

  task automatic irq_lock_back(lal_link link, int lane);
    cycles(40);
    rx_lock[lane] = 1'b1;
    wait_group(4'hF, link, 20000);
  endtask

  // An event reaches IRQ_STATUS within 2 clk_core and 3 hclk cycles: two hclk edges take its request through the
  // synchronizer and the third loads IRQ_STATUS, which irq shows one cycle later. rst_n falls fraction ns before that
  // third edge, found one cycle before the reference rise, when the request has reached hclk, so the event must be
  // delivered. IRQ_STATUS keeps its value through rst_n, and a reset entry into DOWN makes no lane-down event.
  task automatic irq_core_reset(lal_link link, int lane, real phase, real rise, real fraction, output string outcome);
    string what;
    string seen;
    realtime launched;
    realtime fall;
    logic [31:0] value;
    irq_lock_drop(lane, phase, launched);
    fall = launched + rise - 10.0 - fraction;
    #(fall - $realtime);

    // rst_n at its minimum length
    rst_n = 1'b0;
    scoreboard.abort();
    #(8 * core_period + 0.5);
    rst_n = 1'b1;
    hcycles(4);
    reg_read(REG_IRQ_STATUS, value);
    what = $sformatf("lane %0d down, rst_n %0.1f ns before the hclk edge at which the reference sets IRQ_STATUS", lane,
                     fraction);
    irqreset_trials++;
    if (irq_rise_time > fall) begin
      seen = $sformatf("rose %0.1f ns after the hclk edge of the drop", irq_rise_time - launched);
      outcome = $sformatf(" %0.1f:rise at %0.1f", fraction, irq_rise_time - launched);
    end else begin
      seen = "did not rise after the hclk edge of the drop";
      outcome = $sformatf(" %0.1f:lost", fraction);
    end
    irqreset_check(irq_rise_time > fall && irq_rise_time - launched - rise < 0.01 &&
                   irq_rise_time - launched - rise > -0.01 && value == 32'(1 << lane),
                   $sformatf("%s: irq %s, IRQ_STATUS %08h, expected a rise %0.1f ns after that edge and %08h", what, seen,
                             value, rise, 32'(1 << lane)));
    irq_lock_back(link, lane);
  endtask

  task automatic test_irqreset();
    lal_link link;
    int filler [4];
    int lanes [2];
    int leads[$];
    real rise;
    real reference;
    int code_errors;
    string references;
    real phase;
    realtime launched;
    string outcome;
    string outcomes;
    watchdog_ns = 1000000.0;
    irqreset_survey = $test$plusargs("irqreset_survey");
    irqreset_misses = 0;
    irqreset_trials = 0;
    irqreset_first_miss = "";
    lanes = '{1, 3};
    // +irqreset_sweep takes every lead from 3 to 21 cycles
    if ($test$plusargs("irqreset_sweep")) begin
      for (int lead = 3; lead <= 21; lead++) begin
        leads.push_back(lead);
      end
    end else begin
      leads = '{3, 4, 5, 6, 7, 8, 10, 13};
    end
    power_on(20 * core_period, 60.0);
    read_params();

    // four 64b/66b lanes at 5.15625 Gbaud in one group on an idle link
    link = traffic_link("irqreset", 1, 0, 3, 64, 400, 128);
    link.traffic = 0;
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 3);
    end
    bring_up(link, 4'hF, filler, 8000);
    cycles(400);
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.allow_leave(lane);
    end

    // Leads of 3 to 10 cycles put the fall after the loss, during its crossing or before it with the loss inside the
    // reset, and 13 puts the loss just after the release. From about 15 on the lanes are disabled before the loss.
    note("hresetn across alignment-loss events");
    foreach (lanes[i]) begin
      // Reference bursts until one loses the lock at its 16th bad header, four at most, and the earliest rise among
      // them. A later loss in the reference would move every fall later by as many blocks.
      code_errors = 0;
      rise = 1.0e9;
      references = "";
      for (int burst = 0; burst < 4 && code_errors != 16; burst++) begin
        irq_burst_reference(link, lanes[i], reference, code_errors);
        rise = reference < rise ? reference : rise;
        references = {references, $sformatf(" %0.1f ns (%0d code errors)", reference, code_errors)};
      end
      outcomes = "";
      foreach (leads[k]) begin
        irq_bus_reset(link, lanes[i], rise, leads[k], outcome);
        outcomes = {outcomes, outcome};
      end
      $display("IRQRESET lane %0d, references%s, hresetn cycles before the earliest:%s", lanes[i], references, outcomes);
    end

    note("rst_n after lane-down events have reached hclk");
    foreach (lanes[i]) begin
      // one reference drop, then two trials at its phase
      do begin
        phase = 0.5 + rng.range(0, 60) / 10.0;
      end while (!irq_phase_clear(phase));
      irq_lock_drop(lanes[i], phase, launched);
      irq_wait_rise(launched, 2000.0, $sformatf("lane %0d's rx_lock fall with no reset", lanes[i]));
      rise = irq_rise_time - launched;
      irq_lock_back(link, lanes[i]);
      outcomes = "";
      for (int trial = 0; trial < 2; trial++) begin
        irq_core_reset(link, lanes[i], phase, rise, 1.5 + 5.0 * trial + rng.range(0, 20) / 10.0, outcome);
        outcomes = {outcomes, outcome};
      end
      $display("IRQRESET lane %0d down, clk_core %0.1f ns after hclk, rise %0.1f ns after it, rst_n ns before the set edge:%s",
               lanes[i], phase, rise, outcomes);
    end

    $display("IRQRESET %0d misses in %0d trials", irqreset_misses, irqreset_trials);
    if (irqreset_misses > 0) begin
      fail($sformatf("irqreset: %0d misses in %0d trials, first: %s", irqreset_misses, irqreset_trials,
                     irqreset_first_miss));
    end
  endtask
