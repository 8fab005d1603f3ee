`timescale 1ns/1ps

module restart_tb;

  import lal_line_pkg::*;
  import lal_model_pkg::*;

  localparam realtime CORE_PERIOD = 7.518;
  localparam realtime HCLK_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int HCLK_RESET_CYCLES = 4;
  localparam int RESTART_WINDOW = 40000;
  localparam int CYCLE_LIMIT = 60000;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_GROUP = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4C41_4C01;
  localparam logic [1:0] SEQ_DOWN = 2'd0;

  function automatic logic [11:0] lane_cfg(int lane);
    return 12'h100 + 12'h20 * lane;
  endfunction

  function automatic logic [11:0] lane_status(int lane);
    return 12'h108 + 12'h20 * lane;
  endfunction

  // clocks
  logic clk_core = 0;
  logic hclk = 0;

  initial begin
    #0.3;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #4.0;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // ports
  logic rst_n = 0;
  logic hresetn = 0;
  logic rxclk [4] = '{default: 1'b0};
  logic [39:0] rx_data [4] = '{default: 40'd0};
  logic rx_lock [4] = '{default: 1'b0};
  logic pkt_ready = 1;
  logic hsel = 0, hwrite = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire pkt_valid, pkt_sop, pkt_eop, hreadyout, hresp, irq;
  wire [255:0] pkt_data;
  wire [31:0] pkt_be, hrdata;
  wire [9:0] scan_out;

  assign hready = hreadyout;

  lal_top dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .rxclk0(rxclk[0]),
    .rxclk1(rxclk[1]),
    .rxclk2(rxclk[2]),
    .rxclk3(rxclk[3]),
    .rx_data0(rx_data[0]),
    .rx_data1(rx_data[1]),
    .rx_data2(rx_data[2]),
    .rx_data3(rx_data[3]),
    .rx_lock0(rx_lock[0]),
    .rx_lock1(rx_lock[1]),
    .rx_lock2(rx_lock[2]),
    .rx_lock3(rx_lock[3]),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .pkt_be(pkt_be),
    .pkt_sop(pkt_sop),
    .pkt_eop(pkt_eop),
    .pkt_ready(pkt_ready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  // bench state
  int seed = 1;
  int slow_rate = -1;
  int set_limit = 4;
  int block_spacing = 256;
  lal_rng rng;
  lal_scoreboard scoreboard;
  lal_lane_tx transmitter [4];
  longint core_cycles = 0;
  longint release_cycle = -1;
  longint accepted_beats = 0;
  bit core_checking = 0;
  bit hclk_checking = 0;
  int core_samples = 0;
  int hclk_samples = 0;
  int irq_samples = 0;
  int reads = 0;
  int writes = 0;
  string restarts[$];
  string intervals[$];
  bit realign_failed = 0;

  // lane clocks: a clock restarts at its own phase, with a period off by the lane's ppm
  real rx_period [4] = '{default: 7.758};
  real rx_ppm [4] = '{-40.0, 25.0, 60.0, -10.0};
  real rx_delay [4] = '{default: 0.0};
  bit rx_running [4] = '{default: 1'b0};

  for (genvar lane = 0; lane < 4; lane++) begin : g_serdes
    initial begin
      realtime edge_time;
      forever begin
        wait (rx_running[lane]);
        edge_time = $realtime + rx_delay[lane];
        while (rx_running[lane]) begin
          #(edge_time - $realtime);
          rxclk[lane] = 1'b1;
          edge_time += rx_period[lane] / 2.0;
          #(edge_time - $realtime);
          rxclk[lane] = 1'b0;
          edge_time += rx_period[lane] / 2.0;
        end
      end
    end

    // words change 1 ns after the edge, because the netlist's clock tree has no delay and could otherwise see the new word
    always @(posedge rxclk[lane]) rx_data[lane] <= #1.0 transmitter[lane].next_word();
  end

  always @(posedge clk_core) core_cycles++;

  // packet bus, sampled 0.1 ns after each edge; pkt_ready stays high, so a valid beat is taken at the next edge
  always @(clk_core) begin
    #0.1;
    if (core_checking) begin
      core_samples++;
      if ($isunknown({pkt_valid, pkt_sop, pkt_eop, pkt_be}))
        fail($sformatf("unknown on the packet bus: pkt_valid %b pkt_sop %b pkt_eop %b pkt_be %h", pkt_valid, pkt_sop,
                       pkt_eop, pkt_be));
      if (pkt_valid && $isunknown(pkt_data)) fail($sformatf("pkt_data unknown in a valid beat: %h", pkt_data));
      if (clk_core && pkt_valid && pkt_ready) begin
`ifdef RESTART_DROP_BYTE
        // bad input: the last byte of beat 1000 is dropped, so the lost-byte check must fail
        if (accepted_beats == 1000) begin
          automatic logic [31:0] enables = pkt_be;
          for (int bus_byte = 31; bus_byte >= 0; bus_byte--) begin
            if (enables[bus_byte]) begin
              enables[bus_byte] = 0;
              break;
            end
          end
          scoreboard.beat(pkt_data, enables, pkt_sop, pkt_eop);
        end else
`endif
        scoreboard.beat(pkt_data, pkt_be, pkt_sop, pkt_eop);
        accepted_beats++;
      end
    end
  end

  always @(hclk) begin
    #0.1;
    if (hclk_checking) begin
      hclk_samples++;
      if ($isunknown({hreadyout, hresp, irq}))
        fail($sformatf("unknown on the AHB-Lite slave: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
      if (irq) irq_samples++;
    end
  end

  initial begin
    wait (core_cycles > CYCLE_LIMIT);
    fail($sformatf("watchdog: still running after %0d core cycles", CYCLE_LIMIT));
  end

  function automatic void note(string text);
    $display("%0.1f ns, core cycle %0d: %s", $realtime, core_cycles, text);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // AHB-Lite master, one transfer at a time; it drives 1 ns after an edge and samples hreadyout mid-cycle
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read);
    int waits = 0;
    @(posedge hclk);
    #1.0;
    hsel = 1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    do @(negedge hclk); while (hreadyout !== 1'b1 && ++waits < 100);
    @(posedge hclk);
    #1.0;
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = write ? data : rng.next();
    waits = 0;
    do @(negedge hclk); while (hreadyout !== 1'b1 && ++waits < 100);
    if (waits >= 100) fail($sformatf("AHB-Lite transfer to %03h did not end", address));
    if (hresp !== 1'b0) fail($sformatf("AHB-Lite transfer to %03h got ERROR", address));
    read = hrdata;
    if (!write && $isunknown(read)) fail($sformatf("read of %03h returned %h", address, read));
    if (write) writes++;
    else reads++;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    transfer(0, address, '0, value);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    transfer(1, address, value, ignored);
  endtask

  // links and lanes
  function automatic lal_link traffic_link(string name, bit coding, int rate, int min_length, int max_length, int spacing);
    lal_link link;
    link = new(name, coding, 0, rate, seed * 1000 + scoreboard.links.size());
    scoreboard.add(link);
    link.traffic = 1;
    link.min_length = min_length;
    link.max_length = max_length;
    link.align_spacing = spacing;
    link.first_align_after(coding ? 380 : 24);
    if (coding) link.gap_max = 1;
    return link;
  endfunction

  function automatic logic [31:0] cfg_value(lal_link link);
    return {26'd0, 2'(link.rate), 1'b0, link.protocol, link.coding, 1'b1};
  endfunction

  function automatic int align_sets(lal_link link);
    return link.align_beats[0].size();
  endfunction

  task automatic clock_lane(int lane, int rate);
    rx_period[lane] = rate_period(rate) * (1.0 + rx_ppm[lane] * 1.0e-6);
    rx_delay[lane] = rate_period(rate) * rng.range(1, 999) / 1000.0;
    rx_running[lane] = 1;
  endtask

  task automatic connect_lane(int lane, lal_link link, int filler);
    transmitter[lane].connect(link, filler, rng.range(0, link.coding ? 65 : 9), $realtime);
  endtask

  task automatic read_group(output logic [31:0] value, output string text);
    logic [31:0] status;
    reg_read(REG_GROUP, value);
    text = $sformatf("GROUP %08h, LANE_STATUS", value);
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(lane_status(lane), status);
      text = {text, $sformatf(" %08h", status)};
    end
  endtask

  task automatic wait_group(lal_link link, int limit);
    logic [31:0] value;
    string text;
    longint start = core_cycles;
    forever begin
      reg_read(REG_GROUP, value);
      if (value[3:0] == 4'hF && value[4] == link.coding && value[9:8] == link.rate[1:0]) return;
      if (core_cycles - start > limit) begin
        read_group(value, text);
        fail($sformatf("%s: no whole group after %0d core cycles (%s)", link.name, limit, text));
      end
      cycles(20);
    end
  endtask

  task automatic wait_packets(int count, int limit);
    longint start = core_cycles;
    int target = scoreboard.packets + count;
    while (scoreboard.packets < target) begin
      if (core_cycles - start > limit)
        fail($sformatf("%0d of %0d packets delivered in %0d core cycles", count - target + scoreboard.packets, count, limit));
      cycles(10);
    end
  endtask

  // a lane's clock stops, its configuration is written while it is down, and it restarts on the new link
  task automatic move_lane(int lane, lal_link link, bit keep_lock, int stop_cycles);
    logic [31:0] status;
    longint stopped;
    longint stopped_for;
    string from = transmitter[lane].link == null ? "none" : transmitter[lane].link.name;
    note($sformatf("lane %0d stops for %0d cycles%s and restarts on %s", lane, stop_cycles,
                   keep_lock ? " with rx_lock held" : "", link.name));
    scoreboard.allow_leave(lane);
    if (!keep_lock) rx_lock[lane] = 1'b0;
    rx_running[lane] = 0;
    stopped = core_cycles;
    do begin
      reg_read(lane_status(lane), status);
      if (core_cycles - stopped > 400) fail($sformatf("lane %0d not DOWN 400 cycles after its clock stopped", lane));
    end while (status[1:0] != SEQ_DOWN);
    reg_write(lane_cfg(lane), cfg_value(link));
    while (core_cycles - stopped < stop_cycles) cycles(1);
    connect_lane(lane, link, rng.range(0, 3));
    clock_lane(lane, link.rate);
    stopped_for = core_cycles - stopped;
    cycles(rng.range(6, 30));
    rx_lock[lane] = 1'b1;
    scoreboard.forbid_leave(lane);
    restarts.push_back($sformatf("lane %0d, %s to %s: clock off at cycle %0d for %0d cycles, rx_lock %s, last restart step at %0d",
                                 lane, from, link.name, stopped, stopped_for, keep_lock ? "held high" : "low while off",
                                 core_cycles));
  endtask

  // every lane moves to the link in random order; the group must be whole again within four align intervals
  task automatic move_all(lal_link link);
    int order [4];
    int keep_lock_lane = rng.range(0, 3);
    longint last_restart;
    int sets_at_restart;
    int sets;
    logic [31:0] value;
    string text;

    for (int i = 0; i < 4; i++) order[i] = i;
    for (int i = 3; i > 0; i--) begin
      int j = rng.range(0, i);
      int keep = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
    for (int k = 0; k < 4; k++) begin
      cycles(rng.range(200, 800));
      move_lane(order[k], link, order[k] == keep_lock_lane, rng.range(200, 2000));
    end
    last_restart = core_cycles;
    sets_at_restart = align_sets(link);
    if (last_restart - release_cycle > RESTART_WINDOW)
      fail($sformatf("last restart at %0d core cycles after release, outside the %0d-cycle window", last_restart - release_cycle,
                     RESTART_WINDOW));

    forever begin
      sets = align_sets(link) - sets_at_restart;
      reg_read(REG_GROUP, value);
      if (value[3:0] == 4'hF && value[4] == link.coding && value[9:8] == link.rate[1:0]) break;
      if (sets > set_limit) begin
        realign_failed = 1;
        read_group(value, text);
        fail($sformatf("%s: not realigned %0d align sets and %0d core cycles after the last restart (%s)", link.name, sets,
                       core_cycles - last_restart, text));
      end
      cycles(10);
    end
    intervals.push_back($sformatf("%s: realigned %0d core cycles and %0d align sets after the last restart (limit %0d)",
                                  link.name, core_cycles - last_restart, sets, set_limit));
    note(intervals[$]);
  endtask

  // traffic stops, the bus drains, and every byte a running lane carried must have been delivered
  task automatic drain(lal_link link, int quiet);
    longint last = accepted_beats;
    longint start = core_cycles;
    link.traffic = 0;
    forever begin
      cycles(quiet);
      if (accepted_beats == last && !scoreboard.open) break;
      last = accepted_beats;
      if (core_cycles - start > 40 * quiet) fail("the bus did not drain");
    end
    scoreboard.finish();
  endtask

  lal_link fast, slow, back;

  initial begin
    logic [31:0] value;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("slow_rate=%d", slow_rate)) slow_rate = seed % 3;
    void'($value$plusargs("set_limit=%d", set_limit));
    void'($value$plusargs("block_spacing=%d", block_spacing));
    rng = new(seed);
    scoreboard = new();
    for (int lane = 0; lane < 4; lane++) transmitter[lane] = new(lane, seed);

    // lane clocks run through the resets with no line, rx_lock low
    for (int lane = 0; lane < 4; lane++) clock_lane(lane, 3);
    fork
      begin
        #(CORE_RESET_CYCLES * CORE_PERIOD);
        rst_n = 1;
      end
      begin
        repeat (HCLK_RESET_CYCLES) @(posedge hclk);
        #1.0;
        hresetn = 1;
      end
    join
    @(posedge clk_core);
    release_cycle = core_cycles;
    core_checking = 1;
    @(posedge hclk);
    hclk_checking = 1;

    reg_read(REG_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h", value));
    reg_read(REG_PARAMS, value);
    scoreboard.rot_positions = value[5:0];
    reg_write(REG_IRQ_ENABLE, 32'h3FFF);

    fast = traffic_link("fast-64b66b", 1, 3, 256, 1024, block_spacing);
    slow = traffic_link($sformatf("slow-8b10b-rate%0d", slow_rate), 0, slow_rate, 64, 400, 128);
    back = traffic_link("back-64b66b", 1, 3, 256, 1024, block_spacing);

    note("all lanes start at 5.15625 Gbaud");
    for (int lane = 0; lane < 4; lane++) begin
      connect_lane(lane, fast, rng.range(0, 3));
      clock_lane(lane, 3);
    end
    cycles(20);
    for (int lane = 0; lane < 4; lane++) begin
      rx_lock[lane] = 1'b1;
      reg_write(lane_cfg(lane), cfg_value(fast));
    end
    wait_group(fast, 8000);
    wait_packets(4, 6000);

    note($sformatf("lanes move down to 8b/10b at rate code %0d", slow_rate));
    move_all(slow);
    wait_packets(4, 8000);
    reg_write(REG_IRQ_STATUS, 32'h3FFF);

    note("lanes move up to 5.15625 Gbaud, 64b/66b");
    move_all(back);
    wait_packets(10, 8000);
    drain(back, 300);
    $finish;
  end

  final begin
    bit passed;
    passed = failures == 0 && scoreboard.bytes > 0 && intervals.size() == 2;
    $display("seed %0d, 8b/10b phase at rate code %0d, rotator positions %0d", seed, slow_rate, scoreboard.rot_positions);
    $display("restarts:");
    foreach (restarts[i]) $display("  %s", restarts[i]);
    $display("realignment:");
    foreach (intervals[i]) $display("  %s", intervals[i]);
    foreach (scoreboard.links[i])
      $display("  %s: %0d packets sent, %0d delivered, bytes by lane %0d %0d %0d %0d, joins %0d %0d %0d %0d, leaves %0d %0d %0d %0d",
               scoreboard.links[i].name, scoreboard.links[i].packets, scoreboard.links[i].packets_delivered,
               scoreboard.links[i].delivered_bytes[0], scoreboard.links[i].delivered_bytes[1],
               scoreboard.links[i].delivered_bytes[2], scoreboard.links[i].delivered_bytes[3], scoreboard.links[i].joins[0],
               scoreboard.links[i].joins[1], scoreboard.links[i].joins[2], scoreboard.links[i].joins[3],
               scoreboard.links[i].leaves[0], scoreboard.links[i].leaves[1], scoreboard.links[i].leaves[2],
               scoreboard.links[i].leaves[3]);
    $display("bytes checked %0d in %0d beats and %0d packets", scoreboard.bytes, scoreboard.beats, scoreboard.packets);
    $display("unknown checks: %0d clk_core and %0d hclk samples, irq high in %0d, %0d reads and %0d writes", core_samples,
             hclk_samples, irq_samples, reads, writes);
    $display("simulated %0d core cycles (%0d after release), %0.1f us", core_cycles, core_cycles - release_cycle,
             $realtime / 1000.0);
    if (!passed) $error("restart run failed");
    $display("restart netlist: %s", passed ? "PASS" : (realign_failed ? "FAIL, no realignment" : "FAIL"));
  end

endmodule
