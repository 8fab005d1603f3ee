  function automatic logic [15:0] group_fields(lal_link link, logic [3:0] mask);
    return {6'd0, 2'(link.rate), 3'd0, link.coding, mask};
  endfunction

  // a write of GROUP, with its response and wait states
  task automatic group_write(logic [31:0] written, bit sync, output logic error, output int waits);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, REG_GROUP, written));
    ahb_run(sync);
    error = ahb_ops[0].error;
    waits = ahb_ops[0].waits;
  endtask

  // a clear with no other handshake in flight: OKAY after 9 to 10 wait states
  task automatic group_clear(logic [31:0] written, bit sync, string what);
    logic error;
    int waits;
    group_write(written, sync, error, waits);
    if (error || waits < 9 || waits > 10) begin
      fail($sformatf("%s: a write of %08h to GROUP ends with %s after %0d wait states, expected OKAY after 9 to 10", what,
                     written, error ? "ERROR" : "OKAY", waits));
    end
  endtask

  // an empty packet that the next start closes at once, for one framing error; sent is the core cycle of its start
  task automatic empty_packet(lal_link link, output longint sent);
    int packets;
    longint start;
    start = core_cycles;
    while (!link.between_packets() || link.lengths.size() > 0) begin
      cycles(1);
    end
    packets = link.packets;
    link.lengths.push_back(LENGTH_START_START);
    while (link.packets == packets) begin
      cycles(1);
    end
    sent = core_cycles;
    while (link.packets < packets + 2) begin
      cycles(1);
    end
    if (core_cycles - start > 4000) begin
      fail($sformatf("%s: an empty packet and the start after it took %0d cycles", link.name, core_cycles - start));
    end
  endtask

  task automatic framing_errors(lal_link link, int count);
    longint sent;
    repeat (count) begin
      empty_packet(link, sent);
    end
    cycles(300);
  endtask

  // one framing error as a partial group counts it: the lane stops just before the word with a start code, and rejoins
  task automatic stopped_lane_error(lal_link link, int lane);
    int gap_min;
    int gap_max;
    gap_min = link.gap_min;
    gap_max = link.gap_max;
    link.gap_min = 64;
    link.gap_max = 96;
    while (!link.between_packets()) begin
      cycles(1);
    end
    scoreboard.allow_leave(lane);
    plan_delimiter(link, lane, 1, 2, 40);
    link.marked_packet = link.packets + 2;
    transmitter[lane].watch = MARK_START;
    while (rx_running[lane]) begin
      cycles(1);
    end
    rx_lock[lane] = 1'b0;
    while (link.offsets.size() > 36) begin
      cycles(10);
    end
    cycles(300);
    connect_lane(lane, link, rng.range(0, 9));
    clock_lane(lane, link.rate);
    cycles(20);
    rx_lock[lane] = 1'b1;
    scoreboard.forbid_leave(lane);
    wait_group(4'hF, link, 8000);
    while (link.offsets.size() > 0) begin
      cycles(20);
    end
    link.gap_min = gap_min;
    link.gap_max = gap_max;
    cycles(300);
  endtask

  // the clear alone, with three written values; the first count also holds an error of a partial group
  task automatic group_clear_alone(lal_link link);
    logic [31:0] written [3] = '{32'h0000_0000, 32'hFFFF_FFFF, 32'hA5C3_0F96};
    logic [31:0] value;
    int count;
    foreach (written[i]) begin
      reg_read(REG_GROUP, value);
      count = value[31:16];
      if (i == 0) begin
        stopped_lane_error(link, rng.range(0, 3));
        count++;
        expect_read(REG_GROUP, {16'(count), group_fields(link, 4'hF)}, '1, "GROUP after a lane stopped before its start code");
      end
      framing_errors(link, i + 1);
      count += i + 1;
      expect_read(REG_GROUP, {16'(count), group_fields(link, 4'hF)}, '1, "GROUP before a clear");
      hcycles(20);
      group_clear(written[i], 1, "clear alone");
      expect_read(REG_GROUP, {16'd0, group_fields(link, 4'hF)}, '1, $sformatf("GROUP after a clear with %08h", written[i]));
    end
  endtask

  // a clear swept across the increment of one framing error, a core cycle a step: the count after it is 0 (counted then
  // cleared, or lost at the clear's edge) or 1 (counted after), and the next error counts from there
  task automatic group_clear_sweep(lal_link link);
    logic [31:0] value;
    int outcomes [2] = '{0, 0};
    string counts;
    longint sent;
    for (int offset = 0; offset < 64; offset++) begin
      empty_packet(link, sent);
      while (core_cycles < sent + offset) begin
        cycles(1);
      end
      group_clear(rng.next(), 1, $sformatf("clear %0d cycles after an empty packet", offset));
      cycles(300);
      reg_read(REG_GROUP, value);
      if (value[31:16] > 1 || value[15:0] !== group_fields(link, 4'hF)) begin
        fail($sformatf("a clear %0d cycles after an empty packet: GROUP reads %08h, expected a count of 0 or 1", offset, value));
      end
      outcomes[value[16]]++;
      counts = {counts, value[16] ? "1" : "0"};
      framing_errors(link, 1);
      expect_read(REG_GROUP, {value[31:16] + 16'd1, group_fields(link, 4'hF)}, '1,
                  $sformatf("the next framing error after a clear %0d cycles after an empty packet", offset));
    end
    note($sformatf("GROUP clear sweep, counts after the clear at offsets 0 to 63: %s", counts));
    if (outcomes[0] == 0 || outcomes[1] == 0) begin
      fail("the clear sweep did not cross the framing error's increment");
    end
  endtask

  // writes refused while rst_n is low, and the clear in the first hclk cycle after it rises
  task automatic group_clear_core_reset(lal_link link);
    logic [31:0] value;
    logic [31:0] configured [4];
    logic error;
    int waits;
    reg_read(REG_GROUP, value);
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(lane_cfg(lane), configured[lane]);
      scoreboard.allow_leave(lane);
    end

    @(posedge clk_core);
    #0.5;
    rst_n = 1'b0;
    scoreboard.abort();
    hcycles(5);
    expect_access(1, REG_GROUP, 32'h0000_0000, 2, TRANS_NONSEQ, 1, 1, 0, "GROUP write of 0 in core reset");
    expect_access(1, REG_GROUP, 32'hFFFF_FFFF, 2, TRANS_NONSEQ, 1, 1, 0, "GROUP write of ones in core reset");
    expect_access(0, REG_GROUP, 0, 2, TRANS_NONSEQ, 1, 1, 0, "GROUP read after its write in core reset");
    for (int lane = 0; lane < 4; lane++) begin
      expect_read(lane_cfg(lane), configured[lane], '1, "LANE_CFG after a GROUP write in core reset");
    end
    cycles(10);

    // the address phase ends at the first hclk edge after the release, then at the fifth
    @(posedge hclk);
    #0.5;
    rst_n = 1'b1;
    group_write(32'h5A5A_A5A5, 0, error, waits);
    if (!error || waits != 1) begin
      fail($sformatf("a GROUP write in the first hclk cycle after rst_n ends with %s after %0d wait states, expected the two-cycle ERROR",
                     error ? "ERROR" : "OKAY", waits));
    end
    group_clear(32'h0000_FFFF, 1, "clear once the core side is up after rst_n");
    expect_read(REG_GROUP, 0, '1, "GROUP after rst_n and a clear");
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.forbid_leave(lane);
    end
    wait_group(4'hF, link, 8000);
    expect_read(REG_GROUP, {16'd0, group_fields(link, 4'hF)}, '1, "GROUP formed again after rst_n");
    framing_errors(link, 2);
    expect_read(REG_GROUP, {16'd2, group_fields(link, 4'hF)}, '1, "framing errors after rst_n");
  endtask

  task automatic bus_pulse();
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    irq_enable_shadow = '0;
    #40.0;
    @(posedge hclk);
    #0.5;
    hresetn = 1'b1;
  endtask

  // hresetn alone keeps the count on the core side; a read and then a clear in the first hclk cycle after it
  task automatic group_clear_bus_reset(lal_link link);
    logic [31:0] value;
    logic [15:0] fields;
    int count;
    fields = group_fields(link, 4'h0);
    reg_read(REG_GROUP, value);
    count = value[31:16] + 2;
    framing_errors(link, 2);
    expect_read(REG_GROUP, {16'(count), group_fields(link, 4'hF)}, '1, "GROUP before hresetn");
    pause_traffic(link);
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.allow_leave(lane);
    end

    bus_pulse();
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(0, REG_GROUP, 0));
    ahb_run(0);
    value = ahb_ops[0].rdata;
    if (ahb_ops[0].error || value[31:16] != count || value[9:4] != fields[9:4]) begin
      fail($sformatf("a GROUP read in the first hclk cycle after hresetn: %s, reads %08h, expected a count of %0d",
                     ahb_ops[0].error ? "ERROR" : "OKAY", value, count));
    end

    bus_pulse();
    group_clear(32'h8001_7FFE, 0, "clear in the first hclk cycle after hresetn");
    expect_read(REG_GROUP, {16'd0, fields}, '1, "GROUP after a clear behind hresetn");

    for (int lane = 0; lane < 4; lane++) begin
      reg_write(lane_cfg(lane), cfg_value(link, 1));
      scoreboard.forbid_leave(lane);
    end
    link.traffic = 1;
    wait_group(4'hF, link, 8000);
    expect_read(REG_GROUP, {16'd0, group_fields(link, 4'hF)}, '1, "GROUP formed again after hresetn");
    framing_errors(link, 1);
    expect_read(REG_GROUP, {16'd1, group_fields(link, 4'hF)}, '1, "a framing error after hresetn and a clear");
  endtask

  task automatic group_clear_checks(lal_link link);
    note("GROUP clears");
    group_clear_alone(link);
    group_clear_sweep(link);
    group_clear_core_reset(link);
    group_clear_bus_reset(link);
  endtask
