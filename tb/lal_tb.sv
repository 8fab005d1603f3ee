`timescale 1ns / 1ps

module lal_tb;

  import lal_line_pkg::*;
  import lal_model_pkg::*;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_PARAMS = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_GROUP = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4C41_4C01;

  localparam logic [1:0] SEQ_DOWN = 2'd0;
  localparam logic [1:0] SEQ_WAIT_UP = 2'd1;
  localparam logic [1:0] SEQ_UP = 2'd2;
  localparam logic [1:0] DESKEW_OFF = 2'd0;
  localparam logic [1:0] DESKEW_ACQUIRE = 2'd1;
  localparam logic [1:0] DESKEW_HOLD = 2'd2;
  localparam logic [1:0] DESKEW_GROUP = 2'd3;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  function automatic logic [11:0] lane_cfg(int lane);
    return 12'h100 + 12'h20 * lane;
  endfunction

  function automatic logic [11:0] lane_cmd(int lane);
    return 12'h104 + 12'h20 * lane;
  endfunction

  function automatic logic [11:0] lane_status(int lane);
    return 12'h108 + 12'h20 * lane;
  endfunction

  function automatic logic [11:0] lane_errors(int lane);
    return 12'h10C + 12'h20 * lane;
  endfunction

  function automatic logic [11:0] lane_events(int lane);
    return 12'h110 + 12'h20 * lane;
  endfunction

  // clocks, resets and ports
  real core_period = 7.518;
  logic clk_core = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic rxclk [4] = '{default: 1'b0};
  logic [39:0] rx_data [4] = '{default: 40'd0};
  logic rx_lock [4] = '{default: 1'b0};

  logic pkt_valid;
  logic [255:0] pkt_data;
  logic [31:0] pkt_be;
  logic pkt_sop;
  logic pkt_eop;
  logic pkt_ready = 1'b1;

  logic hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0] htrans = TRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic irq;
  logic [9:0] scan_out;

  // a single slave: its own hreadyout closes the bus cycle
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
  string test_name = "workload";
  int seed = 1;
  lal_rng rng;
  lal_rng ready_rng;
  lal_scoreboard scoreboard;
  lal_lane_tx transmitter [4];
  int rot_positions = 32;
  real watchdog_ns = 0.0;
  real test_start_ns = 0.0;
  longint test_start_cycles = 0;

  real rx_period [4] = '{default: 7.758};
  real rx_ppm [4] = '{-40.0, 25.0, 60.0, -10.0};
  real rx_delay [4] = '{default: 0.0};
  bit rx_running [4] = '{default: 1'b0};
  bit rx_halt [4] = '{default: 1'b0};

  longint core_cycles = 0;
  longint accepted_beats = 0;
  bit monitor_on = 0;
  bit bus_monitor_on = 0;
  int ready_percent = 100;
  bit ready_low = 0;
  int ready_pulse = 0;
  int ready_gap = 0;
  bit ready_bursts = 0;
  int burst_left = 0;
  bit burst_high = 1;
  logic [13:0] irq_enable_shadow = '0;
  int irq_quiet = 0;
  bit ahb_busy = 0;
  int ahb_wait_limit = 400;

  // core clock: period from the run, or the specification's
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.518;
    end
    #0.3;
    forever begin
      #(core_period / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #1.7;
    forever begin
      #5.0 hclk = ~hclk;
    end
  end

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
  end

  // lane clocks and SerDes words; a clock restarts at its own phase and period, which carries its ppm offset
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
          if (rx_halt[lane]) begin
            rx_halt[lane] = 0;
            rx_running[lane] = 0;
          end
        end
      end
    end

    always @(posedge rxclk[lane]) begin
      rx_data[lane] <= transmitter[lane].next_word();
      // the word just driven holds a watched delimiter: the clock stops before it is sampled
      if (transmitter[lane].watch_hit) begin
        transmitter[lane].watch_hit = 0;
        rx_halt[lane] = 1;
      end
    end
  end

  // sink readiness
  always @(posedge clk_core) begin
    if (ready_low) begin
      pkt_ready <= ready_pulse > 0 && (core_cycles - test_start_cycles) % ready_pulse == 0;
    end else if (ready_bursts) begin
      if (burst_left == 0) begin
        burst_high = !burst_high;
        burst_left = burst_high ? ready_rng.range(1, 120) : ready_rng.range(1, 40);
      end
      burst_left--;
      pkt_ready <= burst_high;
    end else if (ready_gap > 0) begin
      pkt_ready <= (core_cycles - test_start_cycles) % ready_gap != 0;
    end else if (ready_percent >= 100) begin
      pkt_ready <= 1'b1;
    end else begin
      pkt_ready <= ready_rng.chance(ready_percent);
    end
  end

  // events inside the design, reported by the probe top for the runs that measure there; the sign-off runs leave
  // them unused, because their bench may not reach into dut
  bit probe_on = 0;
  bit probe_reads_on = 0;
  logic [3:0] probe_lane_up = '0;
  logic [3:0] probe_group = '0;
  bit probe_presenting = 0;
  longint probe_up_edge [4] = '{default: -1};
  longint probe_set_edges[$];
  longint probe_set_pops[$];
  longint probe_sets = 0;
  longint probe_issued [4][$];
  longint probe_read_edges [4][$];
  longint probe_reads [4] = '{default: 0};
  logic [79:0] probe_read_data [4][$];

  // joins seen inside the design: the kind, the set distance P of a late join, and the cycles from the join to the
  // group's next lock-step pop, which must be at least P
  localparam int PROBE_FORMING = 0;
  localparam int PROBE_AT_SET = 1;
  localparam int PROBE_LATE = 2;
  longint probe_set_pop = -1;
  int probe_distance = 127;
  int probe_joins [4] = '{default: 0};
  int probe_join_kind [4] = '{default: PROBE_FORMING};
  int probe_join_distance [4] = '{default: 0};
  longint probe_join_edge [4] = '{default: -1};
  longint probe_join_hold [4] = '{default: -1};
  logic [3:0] probe_hold = '0;
  longint probe_hold_edge [4] = '{default: -1};

  // sampled between edges: a level seen after edge n was loaded at edge n, and a set that the group presents or a
  // read address that the lane presents then is taken at edge n + 1
  function automatic void probe_core(logic [3:0] lane_up, logic [3:0] group, bit presenting, bit group_pop,
                                     logic [3:0] head_align, logic [3:0] hold);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_up[lane] && !probe_lane_up[lane]) begin
        probe_up_edge[lane] = core_cycles;
      end
      if (hold[lane] && !probe_hold[lane]) begin
        probe_hold_edge[lane] = core_cycles;
      end
      // a lane that joins at a set enters GROUP at the edge of the set's pop; a late join is decided in a cycle
      // without a set pop, and P counts the pops up to its edge
      if (group[lane] && !probe_group[lane]) begin
        probe_joins[lane]++;
        probe_join_edge[lane] = core_cycles;
        probe_join_hold[lane] = -1;
        if (probe_group == 0) begin
          probe_join_kind[lane] = PROBE_FORMING;
          probe_join_distance[lane] = 0;
        end else if (probe_set_pop == core_cycles - 1) begin
          probe_join_kind[lane] = PROBE_AT_SET;
          probe_join_distance[lane] = 0;
        end else begin
          probe_join_kind[lane] = PROBE_LATE;
          probe_join_distance[lane] = probe_distance;
        end
      end
    end
    if (group == 0) begin
      probe_distance = 127;
    end
    if (group_pop && group != 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (group[lane] && probe_join_hold[lane] < 0) begin
          probe_join_hold[lane] = core_cycles - probe_join_edge[lane];
        end
      end
      if ((head_align & group) == group) begin
        probe_set_pop = core_cycles;
        probe_set_pops.push_back(core_cycles);
        if (probe_set_pops.size() > 64) begin
          void'(probe_set_pops.pop_front());
        end
        probe_distance = 1;
      end else if (probe_distance < 127) begin
        probe_distance++;
      end
    end
    if (presenting && !probe_presenting) begin
      probe_sets++;
      probe_set_edges.push_back(core_cycles + 1);
      if (probe_set_edges.size() > 64) begin
        void'(probe_set_edges.pop_front());
      end
    end
    probe_lane_up = lane_up;
    probe_hold = hold;
    probe_group = group;
    probe_presenting = presenting;
  endfunction

  // the group's first set pop at or after cycle, or -1
  function automatic longint probe_pop_after(longint cycle);
    foreach (probe_set_pops[i]) begin
      if (probe_set_pops[i] >= cycle) begin
        return probe_set_pops[i];
      end
    end
    return -1;
  endfunction

  function automatic void probe_read(int lane, bit enable, bit valid, logic [79:0] data);
    longint issued;
    if (enable) begin
      probe_issued[lane].push_back(core_cycles + 1);
    end
    if (valid && probe_issued[lane].size() > 0) begin
      issued = probe_issued[lane].pop_front();
      probe_reads[lane]++;
      if (probe_reads_on) begin
        probe_read_edges[lane].push_back(issued);
        probe_read_data[lane].push_back(data);
      end
    end
  endfunction

  bit latency_on = 0;

  // packet bus monitor
  bit held = 0;
  logic [255:0] held_data = '0;
  logic [31:0] held_be = '0;
  logic held_sop = 1'b0;
  logic held_eop = 1'b0;

  always @(posedge clk_core) begin
    if (bus_monitor_on) begin
      if ($isunknown({pkt_valid, pkt_sop, pkt_eop})) begin
        fail("a control output of the packet bus is unknown");
      end
      if (!rst_n) begin
        if (pkt_valid) begin
          fail("pkt_valid is high while rst_n is low");
        end
        held = 0;
      end else begin
        if (held) begin
          if (!pkt_valid) begin
            fail("pkt_valid fell before the beat was taken");
          end else if (pkt_data !== held_data || pkt_be !== held_be || pkt_sop !== held_sop || pkt_eop !== held_eop) begin
            fail("the presented beat changed before it was taken");
          end
        end
        if (pkt_valid) begin
          if ($isunknown(pkt_be)) begin
            fail("pkt_be is unknown in a valid beat");
          end
          if (pkt_ready) begin
            scoreboard.beat(pkt_data, pkt_be, pkt_sop, pkt_eop);
            accepted_beats++;
            if (latency_on) begin
              latency_beat(pkt_be, pkt_eop);
            end
          end
        end
        held = pkt_valid && !pkt_ready;
        held_data = pkt_data;
        held_be = pkt_be;
        held_sop = pkt_sop;
        held_eop = pkt_eop;
      end
    end
  end

  bit trace_bus = 0;

  // AHB-Lite outputs: known, at reset values in reset, and irq quiet while nothing is enabled
  always @(posedge hclk) begin
    if (trace_bus) begin
      $display("%0.1f ahb hresetn %b hsel %b haddr %03h htrans %0d hwrite %b hsize %0d hwdata %08h | hreadyout %b hresp %b hrdata %08h",
               $realtime, hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata, hreadyout, hresp, hrdata);
    end
    if (monitor_on) begin
      if ($isunknown({hreadyout, hresp, irq})) begin
        fail("hreadyout, hresp or irq is unknown");
      end
      if (!hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0 || irq !== 1'b0)) begin
        fail("the AHB-Lite outputs leave their reset values while hresetn is low");
      end
      if (irq_enable_shadow == 0) begin
        irq_quiet++;
        if (irq_quiet > 2 && irq) begin
          fail("irq is high while IRQ_ENABLE is 0");
        end
      end else begin
        irq_quiet = 0;
      end
    end
  end

  initial begin
    wait (watchdog_ns > 0.0);
    forever begin
      #2000;
      if ($realtime - test_start_ns > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
      end
    end
  end

  function automatic void note(string text);
    $display("%0.1f ns, core cycle %0d: %s", $realtime, core_cycles, text);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic hcycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // AHB-Lite master: transfers go back to back, each address phase overlapping the previous data phase
  typedef struct {
    logic write;
    logic [11:0] address;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic error;
    int waits;
    bit aborted;
  } ahb_op_t;

  ahb_op_t ahb_ops[$];

  function automatic ahb_op_t ahb_op(logic write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size = 3'd2,
                                     logic [1:0] trans = TRANS_NONSEQ);
    ahb_op_t op;
    op.write = write;
    op.address = address;
    op.size = size;
    op.trans = trans;
    op.wdata = wdata;
    op.rdata = '0;
    op.error = 0;
    op.waits = 0;
    op.aborted = 0;
    return op;
  endfunction

  // the master drives 1 ns after the edge, because a task resumed at the edge would otherwise race the slave
  task automatic ahb_drive(int index);
    hsel <= #1.0 1'b1;
    haddr <= #1.0 ahb_ops[index].address;
    htrans <= #1.0 ahb_ops[index].trans;
    hwrite <= #1.0 ahb_ops[index].write;
    hsize <= #1.0 ahb_ops[index].size;
  endtask

  task automatic ahb_idle();
    hsel <= #1.0 1'b0;
    htrans <= #1.0 TRANS_IDLE;
    hwrite <= #1.0 1'b0;
    haddr <= #1.0 rng.next();
  endtask

  // runs ahb_ops; the first address phase is driven right after the next hclk edge, or at once without sync
  task automatic ahb_run(bit sync = 1);
    int address_op;
    int data_op;
    int next;
    bit error_first;
    while (ahb_busy) begin
      @(posedge hclk);
    end
    ahb_busy = 1;
    address_op = -1;
    data_op = -1;
    next = 0;
    error_first = 0;
    if (sync) begin
      @(posedge hclk);
    end
    if (next < ahb_ops.size()) begin
      ahb_drive(next);
      address_op = next;
      next++;
    end
    while (address_op >= 0 || data_op >= 0) begin
      @(posedge hclk);
      if (!hresetn) begin
        if (data_op >= 0) begin
          ahb_ops[data_op].aborted = 1;
        end
        if (address_op >= 0) begin
          ahb_ops[address_op].aborted = 1;
        end
        for (int i = next; i < ahb_ops.size(); i++) begin
          ahb_ops[i].aborted = 1;
        end
        ahb_idle();
        break;
      end
      if (hreadyout) begin
        if (data_op >= 0) begin
          ahb_ops[data_op].rdata = hrdata;
          ahb_ops[data_op].error = hresp;
          if (hresp && !error_first) begin
            fail($sformatf("AHB-Lite: ERROR response to %03h without its first cycle", ahb_ops[data_op].address));
          end
          if (!hresp && error_first) begin
            fail($sformatf("AHB-Lite: the ERROR response to %03h ends with OKAY", ahb_ops[data_op].address));
          end
        end
        error_first = 0;
        data_op = address_op;
        if (data_op >= 0) begin
          hwdata <= #1.0 ahb_ops[data_op].write ? ahb_ops[data_op].wdata : rng.next();
        end
        if (next < ahb_ops.size()) begin
          ahb_drive(next);
          address_op = next;
          next++;
        end else begin
          ahb_idle();
          address_op = -1;
        end
      end else begin
        if (data_op < 0) begin
          fail("AHB-Lite: hreadyout is low with no transfer in its data phase");
        end
        if (error_first) begin
          fail($sformatf("AHB-Lite: the ERROR response to %03h lasts more than two cycles", ahb_ops[data_op].address));
        end
        if (hresp) begin
          error_first = 1;
        end
        ahb_ops[data_op].waits++;
        if (ahb_ops[data_op].waits > ahb_wait_limit) begin
          fail($sformatf("AHB-Lite: the transfer to %03h has waited %0d cycles", ahb_ops[data_op].address, ahb_ops[data_op].waits));
        end
      end
    end
    ahb_busy = 0;
  endtask

  task automatic reg_access(logic write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output logic error, input logic [2:0] size = 3'd2);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(write, address, wdata, size));
    ahb_run();
    rdata = ahb_ops[0].rdata;
    error = ahb_ops[0].error;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    logic error;
    reg_access(0, address, 32'd0, value, error);
    if (error) begin
      fail($sformatf("read of %03h got ERROR", address));
    end
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] ignored;
    logic error;
    reg_access(1, address, value, ignored, error);
    if (error) begin
      fail($sformatf("write of %08h to %03h got ERROR", value, address));
    end
    if (address == REG_IRQ_ENABLE) begin
      irq_enable_shadow = value[13:0];
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
    end
  endtask

  // lanes
  function automatic logic [31:0] cfg_value(lal_link link, bit enable);
    return {26'd0, 2'(link.rate), 1'b0, link.protocol, link.coding, enable};
  endfunction

  task automatic clock_lane(int lane, int rate, real phase = -1.0);
    rx_period[lane] = rate_period(rate) * (1.0 + rx_ppm[lane] * 1.0e-6);
    rx_delay[lane] = phase >= 0.0 ? phase : rate_period(rate) * rng.range(1, 999) / 1000.0;
    rx_running[lane] = 1;
  endtask

  task automatic connect_lane(int lane, lal_link link, int filler, int bit_offset = -1);
    transmitter[lane].connect(link, filler, bit_offset < 0 ? rng.range(0, link.coding ? 65 : 9) : bit_offset, $realtime);
  endtask

  function automatic lal_link new_link(string name, bit coding, bit protocol, int rate);
    lal_link link;
    link = new(name, coding, protocol, rate, seed * 1000 + scoreboard.links.size());
    scoreboard.add(link);
    return link;
  endfunction

  task automatic lane_state(int lane, output logic [1:0] sequencer, output logic [1:0] deskew, output logic [31:0] value);
    reg_read(lane_status(lane), value);
    sequencer = value[1:0];
    deskew = value[5:4];
  endtask

  task automatic wait_sequencer(int lane, logic [1:0] wanted, int limit);
    logic [1:0] sequencer;
    logic [1:0] deskew;
    logic [31:0] value;
    longint start;
    start = core_cycles;
    forever begin
      lane_state(lane, sequencer, deskew, value);
      if (sequencer == wanted) begin
        return;
      end
      if (core_cycles - start > limit) begin
        fail($sformatf("lane %0d: sequencer state %0d, waited %0d cycles for %0d (LANE_STATUS %08h)", lane, sequencer, limit,
                       wanted, value));
      end
      cycles(8);
    end
  endtask

  task automatic wait_group(logic [3:0] mask, lal_link link, int limit);
    logic [31:0] value;
    longint start;
    start = core_cycles;
    forever begin
      reg_read(REG_GROUP, value);
      if (value[3:0] == mask && value[4] == link.coding && value[9:8] == link.rate[1:0]) begin
        return;
      end
      if (core_cycles - start > limit) begin
        logic [31:0] status [4];
        for (int lane = 0; lane < 4; lane++) begin
          reg_read(lane_status(lane), status[lane]);
        end
        fail($sformatf("the group is %01h (GROUP %08h) after %0d cycles, expected %01h of %s; LANE_STATUS %08h %08h %08h %08h",
                       value[3:0], value, limit, mask, link.name, status[0], status[1], status[2], status[3]));
      end
      cycles(20);
    end
  endtask

  // all lanes of mask onto a link from a clean start, with their clocks running before they are enabled
  task automatic bring_up(lal_link link, logic [3:0] mask, int filler [4], int limit);
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        connect_lane(lane, link, filler[lane]);
        clock_lane(lane, link.rate);
      end
    end
    cycles(20);
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        rx_lock[lane] = 1'b1;
        reg_write(lane_cfg(lane), cfg_value(link, 1));
      end
    end
    wait_group(mask, link, limit);
  endtask

  // a lane's clock stops and restarts on another link, with its new configuration written while it is down
  task automatic move_lane(int lane, lal_link link, int filler, bit keep_lock, int stop_cycles, int bit_offset = -1);
    longint stopped;
    note($sformatf("lane %0d stops for %0d cycles and restarts on %s", lane, stop_cycles, link.name));
    scoreboard.allow_leave(lane);
    if (!keep_lock) begin
      rx_lock[lane] = 1'b0;
    end
    rx_running[lane] = 0;
    stopped = core_cycles;
    wait_sequencer(lane, SEQ_DOWN, 400);
    reg_write(lane_cfg(lane), cfg_value(link, 1));
    while (core_cycles - stopped < stop_cycles) begin
      cycles(1);
    end
    connect_lane(lane, link, filler, bit_offset);
    clock_lane(lane, link.rate);
    cycles(rng.range(6, 30));
    rx_lock[lane] = 1'b1;
    scoreboard.forbid_leave(lane);
  endtask

  task automatic wait_packets(int count, int limit);
    longint start;
    int target;
    start = core_cycles;
    target = scoreboard.packets + count;
    while (scoreboard.packets < target) begin
      if (core_cycles - start > limit) begin
        fail($sformatf("%0d packets delivered in %0d cycles, expected %0d", scoreboard.packets - target + count, limit, count));
      end
      cycles(10);
    end
  endtask

  // stop the traffic, let every lane drain, and hold the bus to everything sent
  task automatic drain(lal_link link, int quiet);
    longint last;
    longint start;
    link.traffic = 0;
    start = core_cycles;
    last = accepted_beats;
    while (1) begin
      cycles(quiet);
      if (accepted_beats == last && !scoreboard.open) begin
        break;
      end
      last = accepted_beats;
      if (core_cycles - start > 40 * quiet) begin
        fail("the bus did not drain");
      end
    end
    scoreboard.finish();
  endtask

  task automatic read_counts(int lane, output int code_errors, output int disparity_errors, output int restarts,
                             output int losses, output int parity_errors, output int overflows);
    logic [31:0] errors;
    logic [31:0] events;
    reg_read(lane_errors(lane), errors);
    reg_read(lane_events(lane), events);
    code_errors = errors[15:0];
    disparity_errors = errors[31:16];
    restarts = events[7:0];
    losses = events[15:8];
    parity_errors = events[23:16];
    overflows = events[31:24];
  endtask

  task automatic expect_quiet_lanes(logic [3:0] mask, string when);
    int code_errors;
    int disparity_errors;
    int restarts;
    int losses;
    int parity_errors;
    int overflows;
    for (int lane = 0; lane < 4; lane++) begin
      if (mask[lane]) begin
        read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
        if (code_errors || disparity_errors || restarts || losses || parity_errors || overflows) begin
          fail($sformatf("%s: lane %0d counts code %0d, disparity %0d, restarts %0d, alignment losses %0d, parity %0d, overflows %0d",
                         when, lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows));
        end
      end
    end
  endtask

  task automatic clear_counts();
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(lane_errors(lane), 32'd0);
      reg_write(lane_events(lane), 32'd0);
    end
  endtask

  // both resets from power-up, for the given lengths; the first edge makes the asynchronous resets act
  task automatic power_on(real core_low, real bus_low);
    // the SerDes clocks run from power-up, so that every lane flop sees its reset
    for (int lane = 0; lane < 4; lane++) begin
      clock_lane(lane, 3);
    end
    // the resets fall before the first lane clock edge, which can come 8 ps after power-up: an edge ahead of them
    // clocks unknown lane flops into the lane writer's assertion in the four-state simulator
    #0.001;
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        // a flop that starts in its reset state takes the reset at its first clock edge, so outputs are judged from the second
        fork
          repeat (2) @(posedge clk_core);
          repeat (2) @(posedge hclk);
        join
        #0.5;
        monitor_on = 1;
        bus_monitor_on = 1;
      end
    join_none
    fork
      begin
        #(core_low - 0.5);
        rst_n = 1'b1;
      end
      begin
        #(bus_low - 0.5);
        hresetn = 1'b1;
      end
    join
    // the slave takes no transfer in the first two hclk edges after its reset
    hcycles(3);
  endtask

  task automatic read_params();
    logic [31:0] value;
    expect_read(REG_ID, ID_VALUE, '1, "ID");
    reg_read(REG_PARAMS, value);
    rot_positions = value[5:0];
    if (!(rot_positions == 8 || rot_positions == 16 || rot_positions == 32) || value[15:8] != 32 || value[27:16] != 256 ||
        value[31:28] != 0 || value[7:6] != 0) begin
      fail($sformatf("PARAMS reads %08h", value));
    end
    scoreboard.rot_positions = rot_positions;
  endtask

  task automatic summary();
    $display("%s: %0d beats, %0d packets, %0d data bytes in %0d core cycles", test_name, scoreboard.beats, scoreboard.packets,
             scoreboard.bytes, core_cycles - test_start_cycles);
    foreach (scoreboard.links[i]) begin
      lal_link link;
      link = scoreboard.links[i];
      $display("  %s: %0d packets sent, %0d delivered, bytes by lane %0d %0d %0d %0d, joins %0d %0d %0d %0d, leaves %0d %0d %0d %0d",
               link.name, link.packets, link.packets_delivered, link.delivered_bytes[0], link.delivered_bytes[1],
               link.delivered_bytes[2], link.delivered_bytes[3], link.joins[0], link.joins[1], link.joins[2], link.joins[3],
               link.leaves[0], link.leaves[1], link.leaves[2], link.leaves[3]);
    end
  endtask

  `include "lal_tests.svh"
  `include "lal_tests_pacing.svh"
  `include "lal_tests_lostlock.svh"
  `include "lal_tests_sinkdrop.svh"
  `include "lal_tests_startclean.svh"
  `include "lal_tests_busreset.svh"
  `include "lal_tests_irqreset.svh"

  function automatic void bench_objects();
    rng = new(seed);
    ready_rng = new(seed + 101);
    scoreboard = new();
    for (int lane = 0; lane < 4; lane++) begin
      transmitter[lane] = new(lane, seed);
    end
  endfunction

  // Every lane clock stops and the bench goes back to its power-up state, so that the next test of the run starts as
  // it would on its own, and its power_on resets the design. The monitors are off until power_on turns them on two
  // clock edges into the reset, as at power-up.
  task automatic next_test(string name);
    summary();
    if (probe_on) begin
      fail("a run of two tests needs the testbench without probes");
    end
    monitor_on = 0;
    bus_monitor_on = 0;
    for (int lane = 0; lane < 4; lane++) begin
      rx_lock[lane] = 1'b0;
      rx_running[lane] = 0;
    end

    // sink and bench flags
    ready_percent = 100;
    ready_low = 0;
    ready_pulse = 0;
    ready_gap = 0;
    ready_bursts = 0;
    burst_left = 0;
    burst_high = 1;
    latency_on = 0;
    pacing_counting = 0;
    irq_enable_shadow = '0;
    irq_quiet = 0;
    release_entries = '{default: 0};

    // a lane clock leaves its loop after its current period, at most 38 ns at 1.0625 Gbaud
    cycles(20);
    rx_halt = '{default: 0};

    note($sformatf("%s starts from power-up after %s", name, test_name));
    test_name = name;
    test_start_ns = $realtime;
    test_start_cycles = core_cycles;
    bench_objects();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_bus = $test$plusargs("trace_bus");
    bench_objects();
    case (test_name)
      "workload": test_workload();
      "restart": test_restart();
      "resets": test_resets();
      "codings": test_codings();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "registers": test_registers();
      "rotator": test_rotator();
      "framing": test_framing();
      "rejoin": test_rejoin();
      "join": test_join();
      "latejoin": test_join(0);
      "joinphase": test_join_phase();
      "latency": test_latency();
      "backlog": test_backlog();
      "linerate": test_linerate();
      "pacing": test_pacing();
      "lostlock": test_lostlock();
      "sinkdrop": test_sinkdrop();
      "irqreset": test_irqreset();

      // Two tests in one run, each from power-up, to keep within the twelve runs that sign-off allows. Each pair is
      // written out, because a loop round the tests takes the simulator's C++ build from minutes to over half an hour.
      "backpressure,pacing": begin
        test_name = "backpressure";
        test_backpressure();
        next_test("pacing");
        test_pacing();
      end
      "backlog,linerate": begin
        test_name = "backlog";
        test_backlog();
        next_test("linerate");
        test_linerate();
      end
      "errors,lostlock": begin
        test_name = "errors";
        test_errors();
        next_test("lostlock");
        test_lostlock();
      end
      "rotator,sinkdrop": begin
        test_name = "rotator";
        test_rotator();
        next_test("sinkdrop");
        test_sinkdrop();
      end
      "codings,startclean": begin
        test_name = "codings";
        test_codings();
        next_test("startclean");
        test_startclean();
      end
      "restart,busreset": begin
        test_name = "restart";
        test_restart();
        next_test("busreset");
        test_busreset();
      end
      "resets,irqreset": begin
        test_name = "resets";
        test_resets();
        next_test("irqreset");
        test_irqreset();
      end
      default: fail($sformatf("no test named %s", test_name));
    endcase
    summary();
    $display("BENCH PASS");
    $finish;
  end

endmodule
