  int release_entries [4] = '{default: 0};

  function automatic void shuffle(ref int order [4]);
    for (int i = 0; i < 4; i++) begin
      order[i] = i;
    end
    for (int i = 3; i > 0; i--) begin
      int j;
      int keep;
      j = rng.range(0, i);
      keep = order[i];
      order[i] = order[j];
      order[j] = keep;
    end
  endfunction

  function automatic int align_sets(lal_link link);
    return link.align_beats[0].size();
  endfunction

  task automatic wait_sets(lal_link link, int count);
    int sets;
    sets = align_sets(link);
    while (align_sets(link) < sets + count) begin
      cycles(20);
    end
  endtask

  // traffic stops until the next align set has passed and the link is between packets
  task automatic pause_traffic(lal_link link);
    int sets;
    link.traffic = 0;
    sets = align_sets(link);
    while (align_sets(link) < sets + 1 || !link.between_packets()) begin
      cycles(10);
    end
    cycles(300);
  endtask

  // every lane onto one link at once, each with its clock stopped while its configuration is written
  task automatic switch_all(lal_link link, int filler [4], int offset);
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.allow_leave(lane);
      rx_lock[lane] = 1'b0;
      rx_running[lane] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      wait_sequencer(lane, SEQ_DOWN, 400);
      reg_write(lane_cfg(lane), cfg_value(link, 1));
    end
    for (int lane = 0; lane < 4; lane++) begin
      transmitter[lane].connect(link, filler[lane], offset < 0 ? rng.range(0, link.coding ? 65 : 9) : offset, $realtime);
      clock_lane(lane, link.rate);
    end
    cycles(20);
    for (int lane = 0; lane < 4; lane++) begin
      rx_lock[lane] = 1'b1;
      scoreboard.forbid_leave(lane);
    end
  endtask

  // the lane's writer count at its release, for the pointer position of a later stop
  task automatic note_release(int lane);
    logic [1:0] sequencer;
    logic [1:0] deskew;
    logic [31:0] value;
    longint start;
    start = core_cycles;
    forever begin
      lane_state(lane, sequencer, deskew, value);
      if (sequencer != SEQ_DOWN) begin
        release_entries[lane] = transmitter[lane].writer_entries;
        return;
      end
      if (core_cycles - start > 2000) begin
        fail($sformatf("lane %0d stays down after its clock restarted", lane));
      end
    end
  endtask

  // the group must be whole again within four align sets of the link after the last restart
  task automatic wait_realign(lal_link link, int sets_at_restart, longint restart_cycle);
    logic [31:0] value;
    int sets;
    forever begin
      sets = align_sets(link) - sets_at_restart;
      reg_read(REG_GROUP, value);
      if (value[3:0] == 4'hF && value[4] == link.coding && value[9:8] == link.rate[1:0]) begin
        $display("%s: realigned %0d core cycles and %0d align sets after the last restart", link.name,
                 core_cycles - restart_cycle, sets);
        if (sets > 4) begin
          fail($sformatf("%s: the lanes realigned only after %0d align sets", link.name, sets));
        end
        return;
      end
      if (sets > 5) begin
        fail($sformatf("%s: the lanes have not realigned %0d align sets after the last restart (GROUP %08h)", link.name, sets,
                       value));
      end
      cycles(10);
    end
  endtask

  function automatic lal_link traffic_link(string name, bit coding, bit protocol, int rate, int min_length, int max_length,
                                           int spacing);
    lal_link link;
    link = new_link(name, coding, protocol, rate);
    link.traffic = 1;
    link.min_length = min_length;
    link.max_length = max_length;
    link.align_spacing = spacing;
    link.first_align_after(coding ? 380 : 24);
    return link;
  endfunction

  task automatic test_workload();
    lal_link link;
    int filler [4];
    longint start_cycles;
    longint start_beats;
    real figure;
    watchdog_ns = 400000.0;
    power_on(20 * core_period, 100.0);
    read_params();
    link = traffic_link("workload", 1, 0, 3, 1024, 2048, 1024);
    link.gap_min = 0;
    link.gap_max = 0;
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 3);
    end
    bring_up(link, 4'hF, filler, 8000);
    wait_packets(2, 4000);

    start_cycles = core_cycles;
    start_beats = accepted_beats;
    cycles(16000);
    figure = (accepted_beats - start_beats) * 1000.0 / (core_cycles - start_cycles);
    $display("FIGURE beats_per_kcycle %0.1f", figure);

    drain(link, 300);
    expect_quiet_lanes(4'hF, "after the workload");
    for (int lane = 0; lane < 4; lane++) begin
      if (link.delivered_bytes[lane] == 0 || link.leaves[lane] != 0) begin
        fail($sformatf("workload: lane %0d delivered %0d bytes and left the group %0d times", lane, link.delivered_bytes[lane],
                       link.leaves[lane]));
      end
    end
  endtask

  task automatic test_restart();
    lal_link fast;
    lal_link slow;
    lal_link back;
    int order [4];
    int filler [4];
    int keep_lock_lane;
    int fill_lane;
    int pointer_lane;
    int sets;
    longint last_restart;
    int restarts_before [4];
    int code_errors;
    int disparity_errors;
    int restarts;
    int losses;
    int parity_errors;
    int overflows;
    logic [31:0] value;
    watchdog_ns = 1500000.0;
    power_on(16 * core_period, 60.0);
    read_params();

    // all four lanes at 5.15625 Gbaud
    fast = traffic_link("restart-64b66b", 1, 0, 3, 256, 1024, 256);
    fast.gap_max = 1;
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 3);
    end
    bring_up(fast, 4'hF, filler, 8000);
    wait_packets(4, 6000);

    note("lanes move to 1.0625 Gbaud one at a time");
    // to 1.0625 Gbaud one lane at a time; the group of the old rate carries on until its last lane stops
    slow = traffic_link("restart-1g", 0, 0, 0, 64, 400, 128);
    shuffle(order);
    keep_lock_lane = rng.range(0, 3);
    fill_lane = rng.range(0, 3);
    for (int lane = 0; lane < 4; lane++) begin
      // the other lanes trail by 20 entries and a few symbols, so the fill lane's buffer fills first
      filler[lane] = lane == fill_lane ? 0 : 160 + rng.range(1, 3);
    end
    for (int k = 0; k < 4; k++) begin
      cycles(rng.range(300, 1500));
      move_lane(order[k], slow, filler[order[k]], order[k] == keep_lock_lane, rng.range(200, 2000));
      if (order[k] != keep_lock_lane) begin
        note_release(order[k]);
      end
    end
    last_restart = core_cycles;
    sets = align_sets(slow);
    wait_realign(slow, sets, last_restart);
    wait_packets(10, 20000);

    note($sformatf("the sink stops until lane %0d is full", fill_lane));
    // hold the sink until the fill lane's buffer is full; the others, 20 entries behind, must not lose a byte
    for (int lane = 0; lane < 4; lane++) begin
      read_counts(lane, code_errors, disparity_errors, restarts_before[lane], losses, parity_errors, overflows);
    end
    reg_write(REG_IRQ_STATUS, 32'h3FFF);
    scoreboard.allow_leave(fill_lane);
    ready_low = 1;
    begin
      longint start;
      start = core_cycles;
      forever begin
        reg_read(REG_IRQ_STATUS, value);
        if (value[8 + fill_lane]) begin
          break;
        end
        if (core_cycles - start > 5000) begin
          fail($sformatf("lane %0d never filled its buffer (IRQ_STATUS %08h)", fill_lane, value));
        end
      end
    end
    ready_low = 0;
    scoreboard.forbid_leave(fill_lane);
    wait_group(4'hF, slow, 8000);
    reg_read(REG_IRQ_STATUS, value);
    if ((value[11:8] & ~(4'd1 << fill_lane)) != 0) begin
      fail($sformatf("other lanes lost alignment with the fill lane %0d (IRQ_STATUS %08h)", fill_lane, value));
    end
    for (int lane = 0; lane < 4; lane++) begin
      read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
      if (lane == fill_lane && (restarts == restarts_before[lane] || losses == 0)) begin
        fail($sformatf("the full lane %0d counts %0d restarts (%0d before) and %0d alignment losses", lane, restarts,
                       restarts_before[lane], losses));
      end
      if (lane != fill_lane && restarts != restarts_before[lane]) begin
        fail($sformatf("lane %0d restarted while lane %0d was full", lane, fill_lane));
      end
    end

    note("lanes move back to 5.15625 Gbaud");
    // back to 5.15625 Gbaud; the first lane stops with over 100 entries held and both pointers past the midpoint
    back = traffic_link("restart-back", 1, 0, 3, 256, 1024, 256);
    back.gap_max = 1;
    shuffle(order);
    pointer_lane = order[0];
    if (pointer_lane == keep_lock_lane || pointer_lane == fill_lane) begin
      for (int k = 1; k < 4; k++) begin
        if (order[k] != keep_lock_lane && order[k] != fill_lane) begin
          order[0] = order[k];
          order[k] = pointer_lane;
          pointer_lane = order[0];
          break;
        end
      end
    end
    keep_lock_lane = order[rng.range(1, 3)];
    while ((transmitter[pointer_lane].writer_entries - release_entries[pointer_lane]) % 256 != 135) begin
      cycles(1);
    end
    ready_low = 1;
    while ((transmitter[pointer_lane].writer_entries - release_entries[pointer_lane]) % 256 != 248) begin
      cycles(1);
    end
    reg_read(lane_status(pointer_lane), value);
    $display("lane %0d stops holding %0d entries, write pointer near %0d", pointer_lane, value[24:16],
             (transmitter[pointer_lane].writer_entries - release_entries[pointer_lane]) % 256);
    if (value[24:16] < 100) begin
      fail($sformatf("lane %0d holds only %0d entries at its stop", pointer_lane, value[24:16]));
    end
    fork
      move_lane(pointer_lane, back, rng.range(0, 3), 0, rng.range(200, 2000));
      begin
        cycles(60);
        ready_low = 0;
      end
    join
    for (int k = 1; k < 4; k++) begin
      cycles(rng.range(300, 1500));
      move_lane(order[k], back, rng.range(0, 3), order[k] == keep_lock_lane, rng.range(200, 2000));
    end
    last_restart = core_cycles;
    sets = align_sets(back);
    wait_realign(back, sets, last_restart);
    wait_packets(10, 10000);
    drain(back, 300);
    for (int lane = 0; lane < 4; lane++) begin
      read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
      if (restarts < 2 || back.delivered_bytes[lane] == 0 || parity_errors != 0) begin
        fail($sformatf("lane %0d: %0d restarts, %0d bytes after the last one, %0d parity errors", lane, restarts,
                       back.delivered_bytes[lane], parity_errors));
      end
    end
  endtask

  // a core reset of the given length in mid-traffic, with a status read in the first cycle after it
  task automatic core_reset(real length);
    logic [31:0] value;
    logic error;
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.allow_leave(lane);
    end
    @(posedge clk_core);
    #0.5;
    rst_n = 1'b0;
    scoreboard.abort();
    #(length);
    rst_n = 1'b1;
    reg_access(0, REG_GROUP, 32'd0, value, error);
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.forbid_leave(lane);
    end
  endtask

  // a bus reset of the given length; the master waits out the slave's two-edge release
  task automatic bus_reset(real length);
    @(posedge hclk);
    #0.5;
    hresetn = 1'b0;
    irq_enable_shadow = '0;
    #(length);
    hresetn = 1'b1;
    hcycles(3);
  endtask

  task automatic test_resets();
    lal_link link;
    lal_link idle_link;
    int filler [4];
    logic [31:0] value;
    logic error;
    int restarts_before [4];
    int code_errors;
    int disparity_errors;
    int restarts;
    int losses;
    int parity_errors;
    int overflows;
    watchdog_ns = 800000.0;

    // both resets together at their minimum lengths, from whatever state the flops started in
    power_on(8 * core_period, 40.0);
    read_params();
    expect_read(REG_GROUP, 0, '1, "GROUP after the first reset");
    for (int lane = 0; lane < 4; lane++) begin
      expect_read(lane_cfg(lane), 0, '1, "LANE_CFG after the first reset");
      expect_read(lane_status(lane), 0, 32'h01FF_F033, "LANE_STATUS after the first reset");
    end

    // hresetn is released just after an edge; a write whose address phase ends at the first, second or third edge after it
    // is taken
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      @(posedge hclk);
      #0.5;
      hresetn = 1'b0;
      #40.0;
      @(posedge hclk);
      #0.5;
      hresetn = 1'b1;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1, lane_cfg(0), 32'h0000_0010 + edge_index));
      if (edge_index == 1) begin
        ahb_run(0);
      end else begin
        hcycles(edge_index - 2);
        ahb_run();
      end
      if (ahb_ops[0].error) begin
        fail($sformatf("a write whose address phase ends at edge %0d after hresetn got ERROR", edge_index));
      end
      reg_read(lane_cfg(0), value);
      if (value != 32'h0000_0010 + edge_index) begin
        fail($sformatf("a write whose address phase ends at edge %0d after hresetn: LANE_CFG reads %08h", edge_index, value));
      end
    end
    reg_write(lane_cfg(0), 32'd0);

    // traffic
    link = traffic_link("resets", 1, 0, 3, 128, 800, 256);
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 3);
    end
    bring_up(link, 4'hF, filler, 8000);
    wait_packets(5, 6000);
    reg_write(REG_IRQ_STATUS, 32'h3FFF);

    // rst_n alone at its minimum length: lanes come back by themselves, counters start from zero
    note("rst_n alone at its minimum length");
    core_reset(8 * core_period);
    wait_group(4'hF, link, 8000);
    expect_read(lane_cfg(2), cfg_value(link, 1), '1, "LANE_CFG after rst_n alone");
    reg_read(REG_IRQ_STATUS, value);
    if (value[3:0] != 0 || !value[12]) begin
      fail($sformatf("IRQ_STATUS after rst_n alone reads %08h: lane-down bits set or no group formed", value));
    end
    expect_quiet_lanes(4'hF, "after rst_n alone");
    wait_packets(4, 6000);

    // a longer core reset: status accesses get ERROR during it, configuration accesses complete
    note("rst_n alone, with accesses during it");
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.allow_leave(lane);
    end
    @(posedge clk_core);
    #0.5;
    rst_n = 1'b0;
    scoreboard.abort();
    hcycles(5);
    reg_access(0, lane_status(1), 32'd0, value, error);
    if (!error) begin
      fail("a LANE_STATUS read while rst_n is low did not get ERROR");
    end
    reg_access(1, lane_cmd(1), 32'd1, value, error);
    if (!error) begin
      fail("a restart command while rst_n is low did not get ERROR");
    end
    reg_access(1, lane_events(1), 32'd0, value, error);
    if (!error) begin
      fail("a LANE_EVENTS clear while rst_n is low did not get ERROR");
    end
    reg_write(lane_cfg(3), cfg_value(link, 1));
    expect_read(lane_cfg(3), cfg_value(link, 1), '1, "LANE_CFG while rst_n is low");
    expect_read(REG_PARAMS, 32'h0100_2000, 32'h0FFF_FF00, "PARAMS while rst_n is low");
    cycles(10);
    #0.3;
    rst_n = 1'b1;
    reg_access(0, lane_status(3), 32'd0, value, error);
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.forbid_leave(lane);
    end
    wait_group(4'hF, link, 8000);
    wait_packets(4, 6000);

    // hresetn alone at its minimum length: the registers return to zero and the lanes are taken down
    note("hresetn alone at its minimum length");
    for (int lane = 0; lane < 4; lane++) begin
      read_counts(lane, code_errors, disparity_errors, restarts_before[lane], losses, parity_errors, overflows);
      scoreboard.allow_leave(lane);
    end
    bus_reset(40.0);
    expect_read(lane_cfg(0), 0, '1, "LANE_CFG after hresetn alone");
    expect_read(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after hresetn alone");
    for (int lane = 0; lane < 4; lane++) begin
      wait_sequencer(lane, SEQ_DOWN, 400);
      read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
      if (restarts != restarts_before[lane] + 1) begin
        fail($sformatf("lane %0d counts %0d restarts after hresetn took it down, %0d before", lane, restarts,
                       restarts_before[lane]));
      end
    end
    reg_read(REG_IRQ_STATUS, value);
    if (value[3:0] != 4'hF || irq) begin
      fail($sformatf("after hresetn the lane-down bits read %01h and irq is %0d", value[3:0], irq));
    end
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(lane_cfg(lane), cfg_value(link, 1));
      scoreboard.forbid_leave(lane);
    end
    wait_group(4'hF, link, 8000);
    wait_packets(4, 6000);

    // one lane's receive reset through rx_lock, another's through a restart command; the rest run on
    note("lane receive resets through rx_lock and LANE_CMD");
    for (int lane = 0; lane < 4; lane++) begin
      read_counts(lane, code_errors, disparity_errors, restarts_before[lane], losses, parity_errors, overflows);
    end
    scoreboard.allow_leave(2);
    rx_lock[2] = 1'b0;
    cycles(50);
    rx_lock[2] = 1'b1;
    scoreboard.forbid_leave(2);
    scoreboard.allow_leave(1);
    reg_write(lane_cmd(1), 32'd1);
    scoreboard.forbid_leave(1);
    wait_group(4'hF, link, 8000);
    wait_packets(4, 6000);
    for (int lane = 0; lane < 4; lane++) begin
      read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
      if (restarts != restarts_before[lane] + (lane == 1 || lane == 2 ? 1 : 0)) begin
        fail($sformatf("lane %0d counts %0d restarts, %0d before the lane resets", lane, restarts, restarts_before[lane]));
      end
    end

    // both port resets together in mid-traffic
    note("both port resets together");
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.allow_leave(lane);
    end
    @(posedge hclk);
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    irq_enable_shadow = '0;
    scoreboard.abort();
    #(8 * core_period);
    rst_n = 1'b1;
    hresetn = 1'b1;
    hcycles(3);
    expect_read(lane_cfg(1), 0, '1, "LANE_CFG after both resets");
    drain(link, 300);

    // a reset in each cycle of a handshake between the clocks, with the lanes idle
    note("resets in each cycle of a handshake");
    idle_link = new_link("resets-idle", 0, 0, 2);
    for (int lane = 0; lane < 4; lane++) begin
      connect_lane(lane, idle_link, 0);
      clock_lane(lane, 2);
      rx_lock[lane] = 1'b1;
    end
    for (int offset = 0; offset < 16; offset++) begin
      logic [31:0] written;
      // rst_n during the carry of a configuration write
      written = {26'd0, 2'(offset % 4), 1'b0, 1'(offset % 2), 1'(offset / 2 % 2), 1'b0};
      fork
        reg_write(lane_cfg(0), written);
        begin
          hcycles(1);
          cycles(offset);
          #0.3;
          rst_n = 1'b0;
          #(8 * core_period);
          rst_n = 1'b1;
        end
      join
      hcycles(6);
      expect_read(lane_cfg(0), written, '1, $sformatf("LANE_CFG after rst_n %0d core cycles into its carry", offset));
      begin
        longint start;
        start = core_cycles;
        forever begin
          reg_access(0, lane_status(0), 32'd0, value, error);
          if (!error && value[15:12] == {written[5:4], written[2], written[1]}) begin
            break;
          end
          if (core_cycles - start > 200) begin
            fail($sformatf("rst_n %0d cycles into a configuration carry: LANE_STATUS %08h never shows LANE_CFG %08h", offset,
                           value, written));
          end
          cycles(4);
        end
      end

      // hresetn during the carry: the reset value is carried after it
      reg_write(lane_cfg(1), written | 32'h2);
      fork
        reg_write(lane_cfg(1), written);
        begin
          hcycles(1 + offset % 8);
          #0.3;
          hresetn = 1'b0;
          irq_enable_shadow = '0;
          #40.0;
          hresetn = 1'b1;
        end
      join
      hcycles(3);
      expect_read(lane_cfg(1), 0, '1, $sformatf("LANE_CFG after hresetn %0d cycles into its carry", offset % 8));
      begin
        longint start;
        start = core_cycles;
        forever begin
          reg_read(lane_status(1), value);
          if (value[15:12] == 0) begin
            break;
          end
          if (core_cycles - start > 200) begin
            fail($sformatf("hresetn in a configuration carry: LANE_STATUS %08h keeps an old configuration", value));
          end
          cycles(4);
        end
      end

      // rst_n while a status read waits: once the bus side has seen the reset, the read ends with ERROR
      begin
        realtime fall;
        realtime done;
        fall = 0;
        done = 0;
        fork
          begin
            reg_access(0, lane_status(2), 32'd0, value, error);
            done = $realtime;
          end
          begin
            hcycles(1);
            cycles(offset % 8);
            #0.3;
            rst_n = 1'b0;
            fall = $realtime;
            #(8 * core_period);
            rst_n = 1'b1;
          end
        join
        if (done > fall + 40.0 && done < fall + 8 * core_period && !error) begin
          fail($sformatf("a LANE_STATUS read that waited %0.1f ns into rst_n ended with OKAY", done - fall));
        end
      end
      hcycles(6);
      reg_read(lane_status(2), value);

      // hresetn while a status read waits: the next one still completes
      fork
        begin
          ahb_ops.delete();
          ahb_ops.push_back(ahb_op(0, lane_status(3), 32'd0));
          ahb_run();
        end
        begin
          hcycles(2 + offset % 6);
          #0.3;
          hresetn = 1'b0;
          #40.0;
          hresetn = 1'b1;
        end
      join
      hcycles(3);
      reg_read(lane_status(3), value);
      if (value[1:0] != SEQ_DOWN) begin
        fail($sformatf("after hresetn in a status read lane 3 reads LANE_STATUS %08h", value));
      end
    end
    reset_in_flight(idle_link);
    group_clear_in_flight();
  endtask

  // The lanes other than refused and blocker trail them by 44 entries, so these two form the group and the others never
  // join it. With the sink stopped the group cannot pop, and 40 entries before the next align set every lane but the
  // blocker restarts and holds that set, the refused lane with 44 entries more behind it. When the blocker restarts too,
  // the holders form a group, and the refused lane, beyond the 36-entry window at every synchronizer phase, must
  // discard its set at once and acquire the next one
  task automatic refuse_at_forming(int refused, int blocker, output lal_link link);
    int filler [4];
    logic [31:0] value;
    int holding;
    longint start;
    note($sformatf("lane %0d refused at forming", refused));
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = lane == refused || lane == blocker ? 0 : 8 * 44;
    end
    link = traffic_link($sformatf("refused-%0d", refused), 0, 0, 2, 64, 300, 128);
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.allow_leave(lane);
      rx_lock[lane] = 1'b0;
      rx_running[lane] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      wait_sequencer(lane, SEQ_DOWN, 400);
      reg_write(lane_cfg(lane), cfg_value(link, 1));
    end
    for (int lane = 0; lane < 4; lane++) begin
      transmitter[lane].connect(link, filler[lane], rng.range(0, 9), $realtime);
      clock_lane(lane, link.rate);
    end
    cycles(20);
    rx_lock[refused] = 1'b1;
    rx_lock[blocker] = 1'b1;
    wait_group((4'd1 << refused) | (4'd1 << blocker), link, 8000);
    for (int lane = 0; lane < 4; lane++) begin
      rx_lock[lane] = 1'b1;
    end
    wait_packets(2, 8000);
    while (link.align_spacing - 1 - link.entries_since_align != 40) begin
      cycles(1);
    end
    ready_low = 1;
    cycles(20);
    reg_write(lane_cmd(refused), 32'd1);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != refused && lane != blocker) begin
        reg_write(lane_cmd(lane), 32'd1);
      end
    end
    start = core_cycles;
    do begin
      holding = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane != blocker) begin
          reg_read(lane_status(lane), value);
          holding += value[5:4] == DESKEW_HOLD;
        end
      end
      if (core_cycles - start > 2000) begin
        fail($sformatf("lane %0d and the trailing lanes never held one set together while the group was held", refused));
      end
    end while (holding < 3);
    reg_write(lane_cmd(blocker), 32'd1);
    cycles(10);
    reg_read(REG_GROUP, value);
    if (value[3:0] != (4'hF & ~(4'd1 << refused) & ~(4'd1 << blocker))) begin
      fail($sformatf("holders 44 entries apart formed group %01h, lane %0d ahead", value[3:0], refused));
    end
    reg_read(lane_status(refused), value);
    if (value[5:4] != DESKEW_ACQUIRE) begin
      fail($sformatf("lane %0d, refused when the group formed, reads LANE_STATUS %08h", refused, value));
    end
    ready_low = 0;
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.forbid_leave(lane);
    end
  endtask

  task automatic test_codings();
    lal_link link;
    int filler [4];
    int rates [3] = '{0, 1, 2};
    watchdog_ns = 1500000.0;
    power_on(20 * core_period, 60.0);
    read_params();

    // 1.0625, 2.125 and 2.5 Gbaud Fibre Channel, with skew of one to three symbols and several entries
    filler = '{0, 1, 2 + 8 * 3, 3 + 8 * 6};
    link = traffic_link("fc-1g", 0, 0, 0, 64, 300, 128);
    link.skip_percent = 20;
    bring_up(link, 4'hF, filler, 8000);
    wait_packets(12, 20000);
    for (int step = 1; step < 3; step++) begin
      filler = '{3 + 8 * rng.range(0, 6), 2, 0, 1 + 8 * rng.range(0, 6)};
      link = traffic_link(rates[step] == 1 ? "fc-2g" : "fc-2g5", 0, 0, rates[step], 64, 300, 128);
      link.skip_percent = 20;
      switch_all(link, filler, -1);
      wait_group(4'hF, link, 8000);
      wait_packets(12, 12000);
    end

    // InfiniBand starts its packets with K28.2
    filler = '{2, 0, 8 * 4 + 1, 3};
    link = traffic_link("ib-2g5", 0, 1, 2, 64, 300, 128);
    link.skip_percent = 20;
    switch_all(link, filler, -1);
    wait_group(4'hF, link, 8000);
    wait_packets(12, 12000);
    expect_read(lane_status(0), 32'h0000_A000, 32'h0000_F000, "LANE_STATUS of an InfiniBand lane at 2.5 Gbaud");

    // 64b/66b with skip sets
    filler = '{0, 3, 1, 2};
    link = traffic_link("64b66b", 1, 0, 3, 64, 600, 128);
    link.skip_percent = 20;
    switch_all(link, filler, -1);
    wait_group(4'hF, link, 8000);
    wait_packets(12, 8000);

    // the skew tolerance: 31 entries behind joins, 44 behind never does (above 40 no synchronizer phase admits it)
    filler = '{0, 0, 0, 31};
    link = traffic_link("skew-31", 1, 0, 3, 64, 400, 128);
    switch_all(link, filler, 0);
    wait_group(4'hF, link, 8000);
    wait_packets(8, 8000);
    filler = '{0, 0, 0, 44};
    link = traffic_link("skew-44", 1, 0, 3, 64, 400, 128);
    switch_all(link, filler, 0);
    wait_group(4'h7, link, 8000);
    begin
      int sets;
      logic [31:0] value;
      sets = align_sets(link);
      while (align_sets(link) < sets + 4) begin
        reg_read(REG_GROUP, value);
        if (value[3:0] != 4'h7) begin
          fail($sformatf("lane 3, 44 entries behind the others, changed the group to %01h", value[3:0]));
        end
        cycles(20);
      end
    end
    if (link.delivered_bytes[3] != 0) begin
      fail("lane 3, 44 entries behind the others, delivered data");
    end

    // each lane in turn refused at forming
    for (int refused = 0; refused < 4; refused++) begin
      refuse_at_forming(refused, refused ^ 1, link);
    end
    drain(link, 300);
  endtask

  task automatic test_backpressure();
    lal_link link;
    int filler [4];
    watchdog_ns = 600000.0;
    power_on(20 * core_period, 60.0);
    read_params();
    link = traffic_link("backpressure", 1, 0, 3, 64, 1500, 256);
    link.gap_max = 2;
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 3);
    end
    bring_up(link, 4'hF, filler, 8000);
    wait_packets(2, 4000);
    ready_percent = 80;
    cycles(3000);
    ready_percent = 100;
    ready_bursts = 1;
    cycles(3000);
    ready_bursts = 0;
    ready_percent = 50;
    cycles(400);
    ready_percent = 97;
    cycles(1500);

    // short packets, whose ends and starts share merged beats, under a sink that drops out every few cycles
    note("short packets under regular and random sink gaps");
    link.min_length = 64;
    link.max_length = 90;
    for (int gap = 2; gap <= 5; gap++) begin
      ready_percent = 100;
      ready_gap = gap;
      cycles(gap == 2 ? 300 : 800);
      ready_gap = 0;
      cycles(400);
    end
    ready_percent = 85;
    cycles(1500);
    ready_percent = 100;
    pacing_backlog(link);
    drain(link, 300);
    expect_quiet_lanes(4'hF, "after back-pressure");
  endtask

  `include "lal_tests_read_skip.svh"

  task automatic expect_counts(lal_link link, int lane, int code_base, int disparity_base, string what);
    logic [31:0] value;
    reg_read(lane_errors(lane), value);
    if (value[15:0] != link.code_faults[lane] - code_base || value[31:16] != link.disparity_faults[lane] - disparity_base) begin
      fail($sformatf("%s: lane %0d counts %0d code and %0d disparity errors, %0d and %0d were sent", what, lane, value[15:0],
                     value[31:16], link.code_faults[lane] - code_base, link.disparity_faults[lane] - disparity_base));
    end
  endtask

  task automatic wait_faults(lal_link link, int limit);
    longint start;
    bit pending;
    start = core_cycles;
    do begin
      cycles(20);
      pending = 0;
      for (int lane = 0; lane < 4; lane++) begin
        pending |= link.fault_queue[lane].size() > 0;
      end
      if (core_cycles - start > limit) begin
        fail("the link could not place its faults");
      end
    end while (pending);
    cycles(200);
  endtask

  task automatic test_errors();
    lal_link link;
    int filler [4];
    int code_base [4];
    int disparity_base [4];
    int losses_before [4];
    int restarts_before [4];
    int code_errors;
    int disparity_errors;
    int restarts;
    int losses;
    int parity_errors;
    int overflows;
    int framing_before;
    int framing_from;
    int packet_faults;
    int overflow_sum;
    int pulse_periods [2] = '{3, 17};
    logic [31:0] value;
    watchdog_ns = 900000.0;
    power_on(20 * core_period, 60.0);
    read_params();

    // 8b/10b code and disparity errors, and unknown control characters, in gaps and inside packets
    link = traffic_link("errors-8b10b", 0, 0, 2, 64, 400, 128);
    // the framing count is judged on beats that the scoreboard has passed, so they are kept
    link.keep_from = 0;
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 12);
    end
    bring_up(link, 4'hF, filler, 8000);
    wait_packets(4, 8000);
    clear_counts();
    reg_write(REG_IRQ_STATUS, 32'h3FFF);
    reg_read(REG_GROUP, value);
    framing_before = value[31:16];
    packet_faults = link.packet_faults;
    framing_from = link.align_beats[0][link.align_beats[0].size() - 1];
    // packets with no data byte, started at every merged offset, so that a start and the byte after it also fall into two
    // group beats: a start and its end count nothing, a start that the gap or the next start follows counts a framing error
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 32; offset++) begin
        link.offsets.push_back(offset);
        link.lengths.push_back(kind == 0 ? LENGTH_START_START : kind == 1 ? LENGTH_START_GAP : 0);
        link.offsets.push_back(kind == 0 ? (offset + 1) % 32 : rng.range(0, 31));
        link.lengths.push_back(rng.range(64, 160));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      code_base[lane] = link.code_faults[lane];
      disparity_base[lane] = link.disparity_faults[lane];
      for (int i = 0; i < 3; i++) begin
        link.fault_queue[lane].push_back(FAULT_CODE_GAP);
        link.fault_queue[lane].push_back(FAULT_DISPARITY_GAP);
        link.fault_queue[lane].push_back(FAULT_DISPARITY_DATA);
        link.fault_queue[lane].push_back(FAULT_UNKNOWN_GAP);
        link.fault_queue[lane].push_back(FAULT_UNKNOWN_DATA);
      end
    end
    wait_faults(link, 40000);
    while (link.lengths.size() > 0) begin
      cycles(20);
    end
    cycles(400);
    for (int lane = 0; lane < 4; lane++) begin
      expect_counts(link, lane, code_base[lane], disparity_base[lane], "8b/10b errors");
    end
    reg_read(REG_GROUP, value);
    if (value[31:16] - framing_before != link.framing_beats(framing_from, link.beats_end()) ||
        link.packet_faults == packet_faults) begin
      fail($sformatf("%0d framing errors counted for %0d faults inside packets, %0d group beats hold framing faults",
                     value[31:16] - framing_before, link.packet_faults - packet_faults,
                     link.framing_beats(framing_from, link.beats_end())));
    end
    reg_read(REG_IRQ_STATUS, value);
    if (!value[13]) begin
      fail("no framing error interrupt");
    end
    for (int lane = 0; lane < 4; lane++) begin
      read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
      if (restarts || losses || parity_errors || overflows) begin
        fail($sformatf("lane %0d counts events after line errors alone", lane));
      end
    end

    // 64b/66b bad headers and block types
    link = traffic_link("errors-64b66b", 1, 0, 3, 128, 800, 128);
    // the framing count is judged on beats that the scoreboard has passed, so they are kept
    link.keep_from = 0;
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 3);
    end
    switch_all(link, filler, -1);
    wait_group(4'hF, link, 8000);
    wait_packets(4, 8000);
    clear_counts();
    reg_read(REG_GROUP, value);
    framing_before = value[31:16];
    packet_faults = link.packet_faults;
    framing_from = link.align_beats[0][link.align_beats[0].size() - 1];
    for (int lane = 0; lane < 4; lane++) begin
      code_base[lane] = link.code_faults[lane];
      disparity_base[lane] = link.disparity_faults[lane];
      for (int i = 0; i < 2; i++) begin
        link.fault_queue[lane].push_back(FAULT_HEADER_IDLE);
        link.fault_queue[lane].push_back(FAULT_HEADER_DATA);
        link.fault_queue[lane].push_back(FAULT_TYPE_IDLE);
      end
    end
    wait_faults(link, 40000);
    for (int lane = 0; lane < 4; lane++) begin
      expect_counts(link, lane, code_base[lane], disparity_base[lane], "64b/66b errors");
    end
    reg_read(REG_GROUP, value);
    if (value[31:16] - framing_before != link.framing_beats(framing_from, link.beats_end()) ||
        link.packet_faults == packet_faults) begin
      fail($sformatf("%0d framing errors counted for %0d bad blocks inside packets, %0d group beats hold framing faults",
                     value[31:16] - framing_before, link.packet_faults - packet_faults,
                     link.framing_beats(framing_from, link.beats_end())));
    end

    // a corrupted align set on lane 2: it leaves at that set and joins again at a later one
    for (int lane = 0; lane < 4; lane++) begin
      read_counts(lane, code_errors, disparity_errors, restarts_before[lane], losses_before[lane], parity_errors, overflows);
    end
    reg_write(REG_IRQ_STATUS, 32'h3FFF);
    scoreboard.allow_leave(2);
    link.fault_queue[2].push_back(FAULT_ALIGN_SET);
    wait_faults(link, 4000);
    scoreboard.forbid_leave(2);
    begin
      int sets;
      sets = align_sets(link);
      while (align_sets(link) < sets + 2) begin
        cycles(20);
      end
    end
    wait_group(4'hF, link, 4000);
    for (int lane = 0; lane < 4; lane++) begin
      read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
      if (restarts != restarts_before[lane] || losses != losses_before[lane] + (lane == 2 ? 1 : 0)) begin
        fail($sformatf("corrupted align set on lane 2: lane %0d counts %0d restarts and %0d alignment losses", lane, restarts,
                       losses));
      end
    end
    reg_read(REG_IRQ_STATUS, value);
    if (value[11:8] != 4'b0100) begin
      fail($sformatf("corrupted align set on lane 2: IRQ_STATUS reads %08h", value));
    end

    // corrupted sets on lanes 0 and 3: a tie, so every lane leaves; then on all lanes but 1: lane 1 alone leaves
    for (int round = 0; round < 2; round++) begin
      logic [3:0] corrupt;
      logic [3:0] leaving;
      corrupt = round == 0 ? 4'b1001 : 4'b1101;
      leaving = round == 0 ? 4'b1111 : 4'b0010;
      note($sformatf("align sets corrupted on lanes %04b", corrupt));
      wait_packets(2, 4000);
      for (int lane = 0; lane < 4; lane++) begin
        read_counts(lane, code_errors, disparity_errors, restarts_before[lane], losses_before[lane], parity_errors, overflows);
        if (leaving[lane]) begin
          scoreboard.allow_leave(lane);
        end
      end
      reg_write(REG_IRQ_STATUS, 32'h3FFF);
      for (int lane = 0; lane < 4; lane++) begin
        if (corrupt[lane]) begin
          link.fault_queue[lane].push_back(FAULT_ALIGN_SET);
        end
      end
      wait_faults(link, 4000);
      for (int lane = 0; lane < 4; lane++) begin
        if (leaving[lane]) begin
          scoreboard.forbid_leave(lane);
        end
      end
      begin
        int sets;
        sets = align_sets(link);
        while (align_sets(link) < sets + 2) begin
          cycles(20);
        end
      end
      wait_group(4'hF, link, 4000);
      for (int lane = 0; lane < 4; lane++) begin
        read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
        if (restarts != restarts_before[lane] || losses != losses_before[lane] + leaving[lane]) begin
          fail($sformatf("align sets corrupted on lanes %04b: lane %0d counts %0d restarts and %0d alignment losses (%0d before)",
                         corrupt, lane, restarts - restarts_before[lane], losses, losses_before[lane]));
        end
      end
      reg_read(REG_IRQ_STATUS, value);
      if (value[11:8] != leaving) begin
        fail($sformatf("align sets corrupted on lanes %04b: IRQ_STATUS reads %08h", corrupt, value));
      end
    end

    // lost block lock on each lane in turn, in a pause of the traffic that lasts past the next align sets. The 32 bad
    // headers put at least 16 into one window of 64 blocks, wherever its bounds fall, so each lane counts 16 to 31 code
    // errors before its lock is lost
    for (int faulted = 0; faulted < 4; faulted++) begin
      wait_packets(2, 4000);
      pause_traffic(link);
      for (int lane = 0; lane < 4; lane++) begin
        read_counts(lane, code_base[lane], disparity_errors, restarts_before[lane], losses_before[lane], parity_errors,
                    overflows);
      end
      scoreboard.allow_leave(faulted);
      link.fault_queue[faulted].push_back(FAULT_LOCK);
      wait_faults(link, 2000);
      wait_sets(link, 2);
      scoreboard.forbid_leave(faulted);
      wait_group(4'hF, link, 4000);
      link.traffic = 1;
      for (int lane = 0; lane < 4; lane++) begin
        read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
        if (restarts != restarts_before[lane] ||
            (lane == faulted ? code_errors - code_base[lane] < 16 || code_errors - code_base[lane] > 31 ||
                               losses == losses_before[lane]
                             : code_errors != code_base[lane] || losses != losses_before[lane])) begin
          fail($sformatf("lost block lock on lane %0d: lane %0d counts %0d code errors, %0d losses (%0d before), %0d restarts",
                         faulted, lane, code_errors - code_base[lane], losses, losses_before[lane],
                         restarts - restarts_before[lane]));
        end
      end
      expect_read(lane_status(faulted), 32'h0000_0200, 32'h0000_0200, "LANE_STATUS aligned after the lock came back");
    end
    wait_packets(4, 4000);

    // a skip set with a bad sync header on one lane is written as an error entry, so that lane runs one entry ahead of the
    // others and leaves the group at the next align set
    for (int faulted = 0; faulted < 4; faulted++) begin
      longint start;
      pause_traffic(link);
      for (int lane = 0; lane < 4; lane++) begin
        read_counts(lane, code_base[lane], disparity_errors, restarts_before[lane], losses_before[lane], parity_errors,
                    overflows);
      end
      scoreboard.allow_leave(faulted);
      link.fault_queue[faulted].push_back(FAULT_HEADER_SKIP);
      link.skip_due = 1;
      start = core_cycles;
      while (link.fault_queue[faulted].size() > 0) begin
        if (core_cycles - start > 2000) begin
          fail("the link sent no skip set");
        end
        cycles(10);
      end
      wait_sets(link, 2);
      scoreboard.forbid_leave(faulted);
      wait_group(4'hF, link, 4000);
      link.traffic = 1;
      for (int lane = 0; lane < 4; lane++) begin
        read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
        if (code_errors != code_base[lane] + (lane == faulted) || losses != losses_before[lane] + (lane == faulted) ||
            restarts != restarts_before[lane]) begin
          fail($sformatf("bad header on a skip set of lane %0d: lane %0d counts %0d code errors, %0d losses, %0d restarts",
                         faulted, lane, code_errors - code_base[lane], losses - losses_before[lane],
                         restarts - restarts_before[lane]));
        end
      end
    end
    wait_packets(4, 4000);

    // the sink stops, and between packets the link sends skip sets alone, which no lane writes. Counted idle entries then
    // take the fullest buffer to 255, which it must hold without a drop, and two more: the first fills it to 256 and the
    // second is dropped and counted, while the full buffer restarts its lane. The readers hold different numbers of
    // entries, so this repeats until every lane has filled
    begin
      int occupancy [4];
      int dropped [4];
      bit filled [4];
      int most;
      clear_counts();
      for (int lane = 0; lane < 4; lane++) begin
        scoreboard.allow_leave(lane);
        filled[lane] = 0;
        dropped[lane] = 0;
      end
      ready_low = 1;
      cycles(60);
      link.traffic = 0;
      while (!link.between_packets()) begin
        cycles(1);
      end
      add_entries(link, 0);
      for (int lane = 0; lane < 4; lane++) begin
        reg_read(lane_status(lane), value);
        occupancy[lane] = value[24:16];
      end
      note($sformatf("buffers at %0d %0d %0d %0d before the counted fill", occupancy[0], occupancy[1], occupancy[2],
                     occupancy[3]));
      while (!(filled[0] && filled[1] && filled[2] && filled[3])) begin
        most = 0;
        for (int lane = 0; lane < 4; lane++) begin
          most = !filled[lane] && occupancy[lane] > most ? occupancy[lane] : most;
        end
        add_entries(link, 255 - most);
        for (int lane = 0; lane < 4; lane++) begin
          reg_read(lane_status(lane), value);
          read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
          if (filled[lane] ? restarts != 1 || losses != 1 || overflows != dropped[lane]
                           : value[24:16] != occupancy[lane] + 255 - most || value[5:4] != DESKEW_GROUP || restarts || losses ||
                             overflows) begin
            fail($sformatf("lane %0d given %0d entries to %0d: LANE_STATUS %08h, %0d restarts, %0d losses, %0d overflows", lane,
                           255 - most, occupancy[lane], value, restarts, losses, overflows));
          end
          occupancy[lane] = filled[lane] ? 0 : value[24:16];
        end
        add_entries(link, 2);
        for (int lane = 0; lane < 4; lane++) begin
          if (!filled[lane]) begin
            reg_read(lane_status(lane), value);
            read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
            filled[lane] = occupancy[lane] + 2 >= 256;
            dropped[lane] = occupancy[lane] == 255;
            if (filled[lane] ? restarts != 1 || losses != 1 || overflows != dropped[lane]
                             : value[24:16] != occupancy[lane] + 2 || restarts || losses || overflows) begin
              fail($sformatf("two entries more to lane %0d at %0d: LANE_STATUS %08h, %0d overflows, %0d restarts, %0d losses",
                             lane, occupancy[lane], value, overflows, restarts, losses));
            end
            occupancy[lane] = filled[lane] ? 0 : value[24:16];
          end
        end
      end
      link.hold_entries = -1;
      link.traffic = 1;
      ready_low = 0;
      for (int lane = 0; lane < 4; lane++) begin
        scoreboard.forbid_leave(lane);
      end
      wait_group(4'hF, link, 8000);
    end

    // a sink that stops fills every buffer: the lanes drop entries, lose alignment and restart. Near full the sink takes
    // single beats every third cycle, then every seventeenth, so that an entry a writer overwrote instead of dropping would
    // be delivered
    foreach (pulse_periods[round]) begin
      wait_packets(2, 4000);
      clear_counts();
      for (int lane = 0; lane < 4; lane++) begin
        read_counts(lane, code_errors, disparity_errors, restarts_before[lane], losses_before[lane], parity_errors, overflows);
        scoreboard.allow_leave(lane);
      end
      reg_write(REG_IRQ_STATUS, 32'h3FFF);
      ready_low = 1;
      begin
        longint start;
        int held_most;
        start = core_cycles;
        do begin
          held_most = 0;
          for (int lane = 0; lane < 4; lane++) begin
            reg_read(lane_status(lane), value);
            held_most = value[24:16] > held_most ? value[24:16] : held_most;
          end
          if (core_cycles - start > 4000) begin
            fail($sformatf("the buffers never filled (largest occupancy %0d)", held_most));
          end
        end while (held_most < 250);
        ready_pulse = pulse_periods[round];
        do begin
          reg_read(REG_IRQ_STATUS, value);
          if (core_cycles - start > 8000) begin
            fail($sformatf("the buffers never filled (IRQ_STATUS %08h)", value));
          end
        end while (value[11:8] != 4'hF);
      end
      ready_pulse = 0;
      ready_low = 0;
      for (int lane = 0; lane < 4; lane++) begin
        scoreboard.forbid_leave(lane);
      end
      wait_group(4'hF, link, 8000);
      overflow_sum = 0;
      for (int lane = 0; lane < 4; lane++) begin
        read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
        overflow_sum += overflows;
        if (restarts == restarts_before[lane] || losses == losses_before[lane] || parity_errors != 0) begin
          fail($sformatf("full buffer: lane %0d counts %0d restarts, %0d alignment losses, %0d parity errors", lane, restarts,
                         losses, parity_errors));
        end
      end
      if (overflow_sum == 0) begin
        fail("full buffers: no lane counted a dropped entry");
      end
    end
    wait_packets(4, 4000);
    irq_event_rounds(link);
    drain(link, 300);
  endtask

  // a held 64b/66b link sends this many idle entries before it goes back to skip sets alone
  task automatic add_entries(lal_link link, int count);
    link.hold_entries = count;
    while (link.hold_entries > 0) begin
      cycles(1);
    end
    cycles(100);
  endtask

  task automatic reg_access_waits(logic write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size, logic [1:0] trans,
                                  output logic [31:0] rdata, output logic error, output int waits);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(write, address, wdata, size, trans));
    ahb_run();
    rdata = ahb_ops[0].rdata;
    error = ahb_ops[0].error;
    waits = ahb_ops[0].waits;
  endtask

  task automatic expect_access(logic write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size, logic [1:0] trans,
                               logic error_expected, int waits_expected, logic [31:0] rdata_expected, string what);
    logic [31:0] rdata;
    logic error;
    int waits;
    reg_access_waits(write, address, wdata, size, trans, rdata, error, waits);
    if (error !== error_expected) begin
      fail($sformatf("%s at %03h: response %s", what, address, error ? "ERROR" : "OKAY"));
    end
    if (waits_expected >= 0 && waits != waits_expected) begin
      fail($sformatf("%s at %03h: %0d wait states, expected %0d", what, address, waits, waits_expected));
    end
    if (!write && !error && rdata !== rdata_expected) begin
      fail($sformatf("%s at %03h: reads %08h, expected %08h", what, address, rdata, rdata_expected));
    end
  endtask

  task automatic test_registers();
    lal_link link;
    int filler [4];
    logic [31:0] value;
    logic [31:0] previous;
    logic error;
    int waits;
    int restarts_before;
    int code_errors;
    int disparity_errors;
    int restarts;
    int losses;
    int parity_errors;
    int overflows;
    logic [11:0] unmapped [$];
    watchdog_ns = 900000.0;
    power_on(20 * core_period, 60.0);
    read_params();

    // reset values, with every lane disabled and its lock low
    expect_access(0, REG_ID, 0, 2, TRANS_NONSEQ, 0, 0, ID_VALUE, "ID");
    expect_access(0, REG_IRQ_STATUS, 0, 2, TRANS_NONSEQ, 0, 0, 0, "IRQ_STATUS reset value");
    expect_access(0, REG_IRQ_ENABLE, 0, 2, TRANS_NONSEQ, 0, 0, 0, "IRQ_ENABLE reset value");
    expect_access(0, REG_GROUP, 0, 2, TRANS_NONSEQ, 0, -1, 0, "GROUP reset value");
    for (int lane = 0; lane < 4; lane++) begin
      expect_access(0, lane_cfg(lane), 0, 2, TRANS_NONSEQ, 0, 0, 0, "LANE_CFG reset value");
      expect_access(0, lane_cmd(lane), 0, 2, TRANS_NONSEQ, 0, 0, 0, "LANE_CMD reads");
      expect_access(0, lane_status(lane), 0, 2, TRANS_NONSEQ, 0, -1, 0, "LANE_STATUS reset value");
      expect_access(0, lane_errors(lane), 0, 2, TRANS_NONSEQ, 0, -1, 0, "LANE_ERRORS reset value");
      expect_access(0, lane_events(lane), 0, 2, TRANS_NONSEQ, 0, -1, 0, "LANE_EVENTS reset value");
    end

    // unmapped words read 0 and ignore writes; read-only registers ignore writes
    unmapped = '{12'h014, 12'h018, 12'h0FC, 12'h114, 12'h118, 12'h11C, 12'h17C, 12'h180, 12'h1FC, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_access(1, unmapped[i], 32'hFFFF_FFFF, 2, TRANS_NONSEQ, 0, 0, 0, "write of an unmapped word");
      expect_access(0, unmapped[i], 0, 2, TRANS_NONSEQ, 0, 0, 0, "read of an unmapped word");
    end
    reg_read(REG_PARAMS, previous);
    expect_access(1, REG_ID, 32'h1234_5678, 2, TRANS_NONSEQ, 0, 0, 0, "write of ID");
    expect_access(1, REG_PARAMS, 32'hFFFF_FFFF, 2, TRANS_NONSEQ, 0, 0, 0, "write of PARAMS");
    expect_access(1, REG_GROUP, 32'hFFFF_FFFF, 2, TRANS_NONSEQ, 0, -1, 0, "write of GROUP");
    expect_access(1, lane_status(2), 32'hFFFF_FFFF, 2, TRANS_NONSEQ, 0, 0, 0, "write of LANE_STATUS");
    expect_read(REG_ID, ID_VALUE, '1, "ID after a write");
    expect_read(REG_PARAMS, previous, '1, "PARAMS after a write");
    expect_read(REG_GROUP, 0, '1, "GROUP after a write");
    expect_read(lane_status(2), 0, '1, "LANE_STATUS after a write");

    // configuration fields and the bits that do not exist
    for (int lane = 0; lane < 4; lane++) begin
      expect_access(1, lane_cfg(lane), 32'hFFFF_FFFE, 2, TRANS_NONSEQ, 0, 0, 0, "write of LANE_CFG");
      expect_access(0, lane_cfg(lane), 0, 2, TRANS_NONSEQ, 0, 0, 32'h36, "LANE_CFG implemented bits");
    end
    expect_access(1, REG_IRQ_ENABLE, 32'hFFFF_FFFF, 2, TRANS_NONSEQ, 0, 0, 0, "write of IRQ_ENABLE");
    irq_enable_shadow = 14'h3FFF;
    expect_access(0, REG_IRQ_ENABLE, 0, 2, TRANS_NONSEQ, 0, 0, 32'h3FFF, "IRQ_ENABLE implemented bits");
    reg_write(REG_IRQ_ENABLE, 0);
    expect_access(1, REG_IRQ_STATUS, 32'hFFFF_FFFF, 2, TRANS_NONSEQ, 0, 0, 0, "write of ones to IRQ_STATUS");
    expect_read(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS with no event");

    // accesses other than 32 bits get the two-cycle ERROR and change nothing
    reg_write(lane_cfg(0), 32'h0000_0014);
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        expect_access(1, lane_cfg(0), 32'h0000_0001, size, TRANS_NONSEQ, 1, 1, 0, $sformatf("write of size %0d", size));
        expect_access(0, lane_cfg(0), 0, size, TRANS_NONSEQ, 1, 1, 0, $sformatf("read of size %0d", size));
        expect_access(1, 12'h802, 32'h0000_0001, size, TRANS_SEQ, 1, 1, 0, $sformatf("SEQ write of size %0d", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_access(1, lane_cfg(0) + offset, 32'h0000_0001, 2, TRANS_NONSEQ, 1, 1, 0, "misaligned write");
      expect_access(0, REG_ID + offset, 0, 2, TRANS_NONSEQ, 1, 1, 0, "misaligned read");
      expect_access(0, REG_GROUP + offset, 0, 2, TRANS_NONSEQ, 1, 1, 0, "misaligned status read");
    end
    expect_read(lane_cfg(0), 32'h0000_0014, '1, "LANE_CFG after refused writes");

    // IDLE and BUSY need no wait state; a pipelined mixture completes in order
    expect_access(1, lane_cfg(1), 32'h1, 2, TRANS_IDLE, 0, 0, 0, "IDLE transfer");
    expect_access(1, lane_cfg(1), 32'h1, 2, TRANS_BUSY, 0, 0, 0, "BUSY transfer");
    expect_read(lane_cfg(1), 32'h0000_0036, '1, "LANE_CFG after IDLE and BUSY writes");
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1, lane_cfg(1), 32'h0000_0026));
    ahb_ops.push_back(ahb_op(0, lane_cfg(1), 0));
    ahb_ops.push_back(ahb_op(0, REG_GROUP, 0));
    ahb_ops.push_back(ahb_op(1, lane_cfg(2), 32'h0000_0032, 3'd1));
    ahb_ops.push_back(ahb_op(1, lane_cfg(2), 32'h0000_0012));
    ahb_ops.push_back(ahb_op(0, lane_cfg(2), 0, 3'd2, TRANS_SEQ));
    ahb_ops.push_back(ahb_op(0, lane_status(3), 0));
    ahb_ops.push_back(ahb_op(0, REG_ID, 0, 3'd2, TRANS_BUSY));
    ahb_ops.push_back(ahb_op(0, REG_ID, 0));
    ahb_run();
    begin
      logic [31:0] expected [9] = '{0, 32'h26, 0, 0, 0, 32'h12, 32'h0000_F000, 0, ID_VALUE};
      bit refused [9] = '{0, 0, 0, 1, 0, 0, 0, 0, 0};
      foreach (ahb_ops[i]) begin
        if (ahb_ops[i].error != refused[i] || (!ahb_ops[i].write && !refused[i] && ahb_ops[i].trans[1] &&
            ahb_ops[i].rdata != expected[i]) || (!ahb_ops[i].trans[1] && ahb_ops[i].waits != 0)) begin
          fail($sformatf("transfer %0d of a pipelined sequence (%03h): response %0d, data %08h, %0d wait states", i,
                         ahb_ops[i].address, ahb_ops[i].error, ahb_ops[i].rdata, ahb_ops[i].waits));
        end
      end
    end

    // commands and clears, and the core side in reset
    expect_access(1, lane_cmd(0), 32'h0, 2, TRANS_NONSEQ, 0, 1, 0, "LANE_CMD write of 0");
    expect_access(1, lane_errors(0), 32'h0, 2, TRANS_NONSEQ, 0, -1, 0, "LANE_ERRORS clear");
    @(posedge clk_core);
    #0.5;
    rst_n = 1'b0;
    hcycles(5);
    expect_access(0, REG_GROUP, 0, 2, TRANS_NONSEQ, 1, -1, 0, "GROUP read in core reset");
    expect_access(0, lane_errors(0), 0, 2, TRANS_NONSEQ, 1, -1, 0, "LANE_ERRORS read in core reset");
    expect_access(1, lane_cmd(0), 32'h1, 2, TRANS_NONSEQ, 1, -1, 0, "restart command in core reset");
    expect_access(1, lane_events(0), 32'h0, 2, TRANS_NONSEQ, 1, -1, 0, "LANE_EVENTS clear in core reset");
    expect_access(1, lane_cmd(0), 32'h0, 2, TRANS_NONSEQ, 0, 1, 0, "LANE_CMD write of 0 in core reset");
    expect_access(1, lane_cfg(3), 32'h0000_0020, 2, TRANS_NONSEQ, 0, 0, 0, "LANE_CFG write in core reset");
    expect_access(0, lane_cfg(3), 0, 2, TRANS_NONSEQ, 0, 0, 32'h20, "LANE_CFG read in core reset");
    expect_access(0, REG_ID, 0, 2, TRANS_NONSEQ, 0, 0, ID_VALUE, "ID read in core reset");
    #20.0;
    rst_n = 1'b1;
    hcycles(6);
    begin
      longint start;
      start = core_cycles;
      forever begin
        reg_read(lane_status(3), value);
        if (value[15:12] == 4'b1000) begin
          break;
        end
        if (core_cycles - start > 300) begin
          fail($sformatf("LANE_CFG written during the core reset is not applied after it (LANE_STATUS %08h)", value));
        end
      end
    end

    // a group at 2.5 Gbaud and its status
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(lane_cfg(lane), 0);
    end
    link = traffic_link("registers", 0, 0, 2, 64, 300, 128);
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 9);
    end
    bring_up(link, 4'hF, filler, 8000);
    wait_packets(4, 8000);
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(lane_status(lane), value);
      if (value[1:0] != SEQ_UP || value[5:4] != DESKEW_GROUP || !value[8] || !value[9] || value[15:12] != 4'b1000 ||
          value[24:16] > 256 || value[31:25] != 0 || value[11:10] != 0 || value[7:6] != 0 || value[3:2] != 0) begin
        fail($sformatf("LANE_STATUS of lane %0d in the group reads %08h", lane, value));
      end
    end
    expect_read(REG_GROUP, 32'h0000_020F, 32'hFFFF_FFFF, "GROUP of four lanes at 2.5 Gbaud");
    reg_read(REG_IRQ_STATUS, value);
    if (value != 32'h0000_10F0) begin
      fail($sformatf("IRQ_STATUS after the group formed reads %08h", value));
    end
    if (irq) begin
      fail("irq is high with IRQ_ENABLE at 0");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0000_1000);
    hcycles(3);
    if (!irq) begin
      fail("irq stays low with the group bit set and enabled");
    end
    reg_write(REG_IRQ_STATUS, 32'h0000_0000);
    expect_read(REG_IRQ_STATUS, 32'h0000_10F0, '1, "IRQ_STATUS after writing 0");
    reg_write(REG_IRQ_STATUS, 32'h0000_1000);
    hcycles(3);
    if (irq) begin
      fail("irq stays high after its status bit was cleared");
    end
    expect_read(REG_IRQ_STATUS, 32'h0000_00F0, '1, "IRQ_STATUS after clearing bit 12");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0000);

    // a configuration write to a running lane waits for its next restart
    read_counts(1, code_errors, disparity_errors, restarts_before, losses, parity_errors, overflows);
    reg_write(lane_cfg(1), cfg_value(link, 1) | 32'h4);
    cycles(60);
    reg_read(lane_status(1), value);
    if (value[13] || value[1:0] != SEQ_UP) begin
      fail($sformatf("a protocol write to running lane 1 acted at once (LANE_STATUS %08h)", value));
    end
    wait_packets(6, 8000);
    scoreboard.allow_leave(1);
    reg_write(lane_cmd(1), 32'd1);
    scoreboard.forbid_leave(1);
    wait_group(4'hF, link, 8000);
    reg_read(lane_status(1), value);
    read_counts(1, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
    if (!value[13] || restarts != restarts_before + 1) begin
      fail($sformatf("after its restart lane 1 reads LANE_STATUS %08h with %0d restarts (%0d before)", value, restarts,
                     restarts_before));
    end

    // a configuration write while the sequencer restarts the lane: applied now or at the next restart
    scoreboard.allow_leave(2);
    for (int delay = 0; delay < 48; delay += 6) begin
      logic [31:0] written;
      reg_read(lane_cfg(2), previous);
      written = previous ^ 32'h4;
      reg_write(lane_cmd(2), 32'd1);
      hcycles(delay);
      reg_write(lane_cfg(2), written);
      wait_sequencer(2, SEQ_UP, 1000);
      reg_read(lane_status(2), value);
      if (value[13] != written[2]) begin
        if (value[13] != previous[2]) begin
          fail($sformatf("lane 2 applied neither configuration (LANE_STATUS %08h)", value));
        end
        reg_write(lane_cmd(2), 32'd1);
        wait_sequencer(2, SEQ_UP, 1000);
        expect_read(lane_status(2), {written[2], 13'd0}, 32'h0000_2000, "the configuration at the next restart");
      end
    end
    scoreboard.forbid_leave(2);
    wait_group(4'hF, link, 8000);

    // a restart command meeting a clock stop, from before the stop to after its detection: one restart
    scoreboard.allow_leave(3);
    for (int offset = -8; offset <= 20; offset += 4) begin
      wait_sequencer(3, SEQ_UP, 2000);
      read_counts(3, code_errors, disparity_errors, restarts_before, losses, parity_errors, overflows);
      fork
        begin
          if (offset > 0) begin
            cycles(offset);
          end
          rx_running[3] = 0;
          cycles(40);
          // the transmitter has gone on meanwhile: the lane resumes at the link's present position
          connect_lane(3, link, 0);
          clock_lane(3, link.rate);
        end
        begin
          if (offset < 0) begin
            cycles(-offset);
          end
          reg_write(lane_cmd(3), 32'd1);
        end
      join
      wait_sequencer(3, SEQ_UP, 2000);
      read_counts(3, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
      if (restarts != restarts_before + 1) begin
        fail($sformatf("a restart command %0d cycles from a clock stop counted %0d restarts", offset, restarts - restarts_before));
      end
    end

    // a restart command to a lane that is down changes nothing
    reg_write(lane_cfg(3), cfg_value(link, 0));
    wait_sequencer(3, SEQ_DOWN, 400);
    read_counts(3, code_errors, disparity_errors, restarts_before, losses, parity_errors, overflows);
    reg_write(lane_cmd(3), 32'd1);
    cycles(40);
    read_counts(3, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
    if (restarts != restarts_before) begin
      fail("a restart command to a lane that is down counted a restart");
    end
    reg_write(lane_cfg(3), cfg_value(link, 1));
    scoreboard.forbid_leave(3);
    wait_group(4'hF, link, 8000);

    // a stopped clock with its lock held sends the lane down again every attempt, until the restart count saturates
    note("restart count to saturation");
    scoreboard.allow_leave(3);
    rx_running[3] = 0;
    begin
      longint start;
      start = core_cycles;
      do begin
        cycles(500);
        read_counts(3, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
        if (core_cycles - start > 40000) begin
          fail($sformatf("a lane with a stopped clock counted only %0d restarts", restarts));
        end
      end while (restarts < 255);
      cycles(1000);
      read_counts(3, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
      if (restarts != 255) begin
        fail($sformatf("the restart count went on past 255 to %0d", restarts));
      end
    end
    reg_write(lane_events(3), 32'd0);
    read_counts(3, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
    if (restarts > 1) begin
      fail($sformatf("LANE_EVENTS of lane 3 counts %0d restarts after its clear", restarts));
    end
    connect_lane(3, link, 0);
    clock_lane(3, link.rate);
    scoreboard.forbid_leave(3);
    wait_group(4'hF, link, 8000);

    // counter reads meeting increments never go back and miss nothing
    reg_write(lane_errors(0), 32'd0);
    begin
      int base;
      int last;
      base = link.disparity_faults[0];
      last = 0;
      for (int i = 0; i < 12; i++) begin
        link.fault_queue[0].push_back(FAULT_DISPARITY_GAP);
      end
      while (link.fault_queue[0].size() > 0) begin
        reg_read(lane_errors(0), value);
        if (value[31:16] < last || value[31:16] > link.disparity_faults[0] - base) begin
          fail($sformatf("LANE_ERRORS read %0d disparity errors after %0d, with %0d sent", value[31:16], last,
                         link.disparity_faults[0] - base));
        end
        last = value[31:16];
      end
      cycles(200);
      expect_counts(link, 0, link.code_faults[0], base, "counter reads meeting increments");
    end

    // a clear among increments: errors sent after it completes all count, errors sent well before it never do
    begin
      int base;
      int sent_early;
      int sent_at_end;
      base = link.disparity_faults[0];
      for (int i = 0; i < 12; i++) begin
        link.fault_queue[0].push_back(FAULT_DISPARITY_GAP);
      end
      while (link.disparity_faults[0] - base < 6) begin
        cycles(1);
      end
      sent_early = link.disparity_faults[0];
      cycles(60);
      reg_write(lane_errors(0), 32'd0);
      sent_at_end = link.disparity_faults[0];
      while (link.fault_queue[0].size() > 0) begin
        cycles(20);
      end
      cycles(200);
      reg_read(lane_errors(0), value);
      if (value[31:16] > link.disparity_faults[0] - sent_early || value[31:16] < link.disparity_faults[0] - sent_at_end) begin
        fail($sformatf("after a clear among increments LANE_ERRORS counts %0d, expected %0d to %0d", value[31:16],
                       link.disparity_faults[0] - sent_at_end, link.disparity_faults[0] - sent_early));
      end
    end
    group_clear_checks(link);
    drain(link, 300);
  endtask

  task automatic test_rotator();
    lal_link link;
    int filler [4];
    int offsets [$];
    watchdog_ns = 600000.0;
    power_on(20 * core_period, 60.0);
    read_params();
    link = traffic_link("rotator-8b10b", 0, 0, 2, 64, 200, 128);
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 9);
    end
    bring_up(link, 4'hF, filler, 8000);
    wait_packets(1, 4000);
    for (int round = 0; round < 2; round++) begin
      for (int offset = 0; offset < 32; offset++) begin
        offsets.push_back(offset);
      end
    end
    while (offsets.size() > 0) begin
      int pick;
      pick = rng.range(0, offsets.size() - 1);
      link.offsets.push_back(offsets[pick]);
      offsets.delete(pick);
    end
    while (link.offsets.size() > 0) begin
      cycles(100);
    end
    wait_packets(2, 4000);
    for (int offset = 0; offset < 32; offset++) begin
      if (scoreboard.first_offsets[offset] == 0) begin
        fail($sformatf("no packet delivered with its first data byte at merged offset %0d", offset));
      end
    end

    // 64b/66b packets start at lane blocks only
    link = traffic_link("rotator-64b66b", 1, 0, 3, 64, 200, 128);
    for (int i = 0; i < 24; i++) begin
      link.offsets.push_back(8 * (i % 4) + 1);
    end
    link.traffic = 0;
    switch_all(link, filler, -1);
    wait_group(4'hF, link, 8000);
    link.traffic = 1;
    while (link.offsets.size() > 0) begin
      cycles(100);
    end
    drain(link, 300);
  endtask

  // packets that keep their delimiters off the lane
  function automatic void plan_off_lane(lal_link link, int lane, int count);
    for (int i = 0; i < count; i++) begin
      int offset;
      int length;
      do begin
        offset = rng.range(0, 31);
        length = rng.range(64, 200);
      end while ((offset + 31) % 4 == lane || (offset + length) % 4 == lane);
      link.offsets.push_back(offset);
      link.lengths.push_back(length);
    end
  endfunction

  // packets that keep their delimiters off the lane, but for one whose start (or end) sits on it
  function automatic void plan_delimiter(lal_link link, int lane, bit on_start, int leading, int trailing);
    for (int i = 0; i < leading + 1 + trailing; i++) begin
      int offset;
      int length;
      bit start_on;
      bit end_on;
      do begin
        offset = rng.range(0, 31);
        length = rng.range(64, 200);
        start_on = (offset + 31) % 4 == lane;
        end_on = (offset + length) % 4 == lane;
      end while (i == leading ? (on_start ? !start_on || end_on : start_on || !end_on) : start_on || end_on);
      link.offsets.push_back(offset);
      link.lengths.push_back(length);
    end
  endfunction

  task automatic test_framing();
    lal_link link;
    int filler [4];
    int lane;
    logic [31:0] value;
    int framing_before;
    int framing_from;
    watchdog_ns = 600000.0;
    power_on(20 * core_period, 60.0);
    read_params();
    link = traffic_link("framing", 0, 0, 2, 64, 200, 128);
    // the rejoin of lane 3 is judged on beats that the scoreboard has passed, so they are kept
    link.keep_from = 0;
    link.gap_min = 64;
    link.gap_max = 96;
    for (int i = 0; i < 4; i++) begin
      filler[i] = rng.range(0, 9);
    end
    bring_up(link, 4'hF, filler, 8000);
    wait_packets(3, 8000);

    for (int round = 0; round < 2; round++) begin
      for (int on_start = 1; on_start >= 0; on_start--) begin
        // the lane's clock stops just before the word with the delimiter reaches it
        lane = rng.range(0, 3);
        while (!link.between_packets()) begin
          cycles(1);
        end
        reg_write(REG_IRQ_STATUS, 32'h3FFF);
        reg_read(REG_GROUP, value);
        framing_before = value[31:16];
        scoreboard.allow_leave(lane);
        plan_delimiter(link, lane, on_start, 2, 40);
        link.marked_packet = link.packets + 2;
        transmitter[lane].watch = on_start ? MARK_START : MARK_END;
        while (rx_running[lane]) begin
          cycles(1);
        end
        rx_lock[lane] = 1'b0;
        while (link.offsets.size() > 36) begin
          cycles(10);
        end
        cycles(300);
        reg_read(REG_GROUP, value);
        if (value[31:16] - framing_before != 1 || value[lane]) begin
          fail($sformatf("lane %0d stopped before its %s code: %0d framing errors, group %01h", lane, on_start ? "start" : "end",
                         value[31:16] - framing_before, value[3:0]));
        end
        reg_read(REG_IRQ_STATUS, value);
        if (!value[13] || !value[lane]) begin
          fail($sformatf("lane %0d stopped on a delimiter: IRQ_STATUS %08h", lane, value));
        end
        connect_lane(lane, link, rng.range(0, 9));
        clock_lane(lane, link.rate);
        cycles(20);
        rx_lock[lane] = 1'b1;
        scoreboard.forbid_leave(lane);
        wait_group(4'hF, link, 8000);
        while (link.offsets.size() > 0) begin
          cycles(20);
        end
        cycles(300);
        reg_read(REG_GROUP, value);
        if (value[31:16] - framing_before != 1) begin
          fail($sformatf("lane %0d rejoined after its %s code was lost: %0d framing errors in all", lane,
                         on_start ? "start" : "end", value[31:16] - framing_before));
        end
      end
    end

    // lane 3 carries the first data byte of a packet at merged offset 31 and stops in mid-packet, with its lock held. No
    // byte above the landing byte is present any more, so every later beat of the packet waits for the next group beat to
    // decide its end. The packet ends on lane 1 and counts no framing error
    note("lane 3 stops inside a packet that it opened");
    while (!link.between_packets()) begin
      cycles(1);
    end
    reg_read(REG_GROUP, value);
    framing_before = value[31:16];
    framing_from = link.align_beats[3][$];
    scoreboard.allow_leave(3);
    link.offsets.push_back(31);
    link.lengths.push_back(402);
    plan_off_lane(link, 3, 30);
    link.marked_packet = link.packets;
    // the lane writes a word about a dozen words after it takes it, so it stops 20 words after the first data byte
    transmitter[3].watch = MARK_FIRST;
    transmitter[3].watch_words = 20;
    while (rx_running[3]) begin
      cycles(1);
    end
    transmitter[3].watch_words = 0;
    wait_sequencer(3, SEQ_DOWN, 200);
    while (link.offsets.size() > 26) begin
      cycles(10);
    end
    cycles(300);
    reg_read(REG_GROUP, value);
    if (value[31:16] != framing_before || value[3]) begin
      fail($sformatf("lane 3 stopped inside a packet that it opened: %0d framing errors, group %01h",
                     value[31:16] - framing_before, value[3:0]));
    end
    connect_lane(3, link, rng.range(0, 9));
    clock_lane(3, link.rate);
    scoreboard.forbid_leave(3);
    wait_group(4'hF, link, 8000);
    while (link.offsets.size() > 0) begin
      cycles(20);
    end
    cycles(300);
    // Packets sent after the planned ones can put a delimiter on lane 3 before it is back, and the partial group then
    // counts a framing error for it, so the count is matched against the sent stream with lane 3 absent.
    round_framing(link, 3, framing_from, framing_before, "lane 3 rejoined after it stopped inside a packet");
    empty_beat_cases(link);
    drain(link, 300);
  endtask

  // sets the link sends from now until the group is whole again, which must be four at most
  task automatic rejoin_sets(lal_link link, string what);
    logic [31:0] value;
    int sets;
    sets = align_sets(link);
    forever begin
      reg_read(REG_GROUP, value);
      if (value[3:0] == 4'hF) begin
        break;
      end
      if (align_sets(link) - sets > 5) begin
        fail($sformatf("%s: not back in the group %0d align sets later (GROUP %08h)", what, align_sets(link) - sets, value));
      end
      cycles(5);
    end
    if (align_sets(link) - sets > 4) begin
      fail($sformatf("%s: back in the group only %0d align sets later", what, align_sets(link) - sets));
    end
  endtask

  task automatic test_rejoin();
    lal_link link;
    int filler [4];
    int restarts_before;
    int code_errors;
    int disparity_errors;
    int restarts;
    int losses;
    int parity_errors;
    int overflows;
    logic [31:0] value;
    watchdog_ns = 2000000.0;
    power_on(20 * core_period, 60.0);
    read_params();

    // 100 restarts at 26.5625 MHz with the lane clock's phase against clk_core swept; each is up at the first attempt
    note("restarts at 1.0625 Gbaud with the clock phase swept");
    link = traffic_link("rejoin-1g", 0, 0, 0, 64, 300, 128);
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 9);
    end
    bring_up(link, 4'hF, filler, 8000);
    scoreboard.allow_leave(0);
    for (int step = 0; step < 100; step++) begin
      longint start;
      read_counts(0, code_errors, disparity_errors, restarts_before, losses, parity_errors, overflows);
      rx_lock[0] = 1'b0;
      rx_running[0] = 0;
      wait_sequencer(0, SEQ_DOWN, 400);
      while (rxclk[0]) begin
        cycles(1);
      end
      cycles(8);
      @(posedge clk_core);
      connect_lane(0, link, 0);
      clock_lane(0, 0, rate_period(0) * step / 100.0 + 0.05);
      cycles(40);
      @(posedge clk_core);
      #0.5;
      rx_lock[0] = 1'b1;
      start = core_cycles;
      wait_sequencer(0, SEQ_UP, 300);
      read_counts(0, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
      if (restarts != restarts_before + 1) begin
        fail($sformatf("lane 0 at 26.5625 MHz, phase %0d/100: %0d restarts for one, up %0d cycles after its lock", step,
                       restarts - restarts_before, core_cycles - start));
      end
    end
    scoreboard.forbid_leave(0);
    wait_group(4'hF, link, 12000);

    // a restart right after the sink held the group for 200 cycles
    note("a restart after a held sink");
    link = traffic_link("rejoin-64b66b", 1, 0, 3, 64, 600, 128);
    filler = '{0, 1, 0, 0};
    switch_all(link, filler, 0);
    wait_group(4'hF, link, 8000);
    wait_packets(4, 4000);
    for (int round = 0; round < 3; round++) begin
      ready_low = 1;
      cycles(200);
      scoreboard.allow_leave(2);
      ready_low = 0;
      reg_write(lane_cmd(2), 32'd1);
      scoreboard.forbid_leave(2);
      rejoin_sets(link, "lane 2 restarted after a held sink");
      wait_packets(2, 4000);
    end

    // lane 1, one entry behind, restarted at twelve points across an align interval
    note("restarts of a lane one entry behind across an align interval");
    for (int step = 0; step < 12; step++) begin
      int sets;
      sets = align_sets(link);
      while (align_sets(link) == sets) begin
        cycles(1);
      end
      cycles(step * 18);
      scoreboard.allow_leave(1);
      reg_write(lane_cmd(1), 32'd1);
      scoreboard.forbid_leave(1);
      rejoin_sets(link, $sformatf("lane 1 restarted %0d cycles after a set", step * 18));
    end

    // every lane's clock stops with its lock held, three times at random points: each stop is seen, and counts one restart
    note("lane clocks stop with the lock held");
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < 4; lane++) begin
        cycles(rng.range(40, 400));
        read_counts(lane, code_errors, disparity_errors, restarts_before, losses, parity_errors, overflows);
        scoreboard.allow_leave(lane);
        rx_running[lane] = 0;
        wait_sequencer(lane, SEQ_DOWN, 100);
        connect_lane(lane, link, 0);
        clock_lane(lane, link.rate);
        scoreboard.forbid_leave(lane);
        wait_group(4'hF, link, 8000);
        read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
        if (restarts != restarts_before + 1) begin
          fail($sformatf("lane %0d counted %0d restarts for one clock stop", lane, restarts - restarts_before));
        end
      end
    end

    // a lane clock at exactly twice clk_core, whose toggle every core edge samples at the same level, looks stopped: the
    // lanes never come up, and the first-toggle window sends them back every 80 cycles
    note("lane clocks at twice clk_core");
    begin
      int restarts_from [4];
      longint read_from [4];
      longint start;
      for (int lane = 0; lane < 4; lane++) begin
        scoreboard.allow_leave(lane);
        rx_running[lane] = 0;
      end
      for (int lane = 0; lane < 4; lane++) begin
        wait_sequencer(lane, SEQ_DOWN, 200);
        transmitter[lane].disconnect();
      end
      @(posedge clk_core);
      for (int lane = 0; lane < 4; lane++) begin
        rx_period[lane] = core_period / 2.0;
        rx_delay[lane] = core_period / 4.0;
        rx_running[lane] = 1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        read_counts(lane, code_errors, disparity_errors, restarts_from[lane], losses, parity_errors, overflows);
        read_from[lane] = core_cycles;
      end
      start = core_cycles;
      while (core_cycles - start < 3000) begin
        for (int lane = 0; lane < 4; lane++) begin
          reg_read(lane_status(lane), value);
          if (value[1:0] == SEQ_UP) begin
            fail($sformatf("lane %0d came up on a clock at twice clk_core (LANE_STATUS %08h)", lane, value));
          end
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        int expected;
        read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
        expected = (core_cycles - read_from[lane]) / 80;
        if (restarts - restarts_from[lane] < expected - 2 || restarts - restarts_from[lane] > expected + 2) begin
          fail($sformatf("lane %0d on a clock at twice clk_core counted %0d restarts in %0d cycles", lane,
                         restarts - restarts_from[lane], core_cycles - read_from[lane]));
        end
        rx_running[lane] = 0;
      end
      cycles(4);
      for (int lane = 0; lane < 4; lane++) begin
        connect_lane(lane, link, 0);
        clock_lane(lane, link.rate);
        scoreboard.forbid_leave(lane);
      end
      wait_group(4'hF, link, 8000);
    end
    drain(link, 300);
  endtask

  // joins of a restarted lane against the join rule; the probe top also gives the kind of join and its set distance
  task automatic restart_lane(int lane);
    scoreboard.allow_leave(lane);
    reg_write(lane_cmd(lane), 32'd1);
    scoreboard.forbid_leave(lane);
  endtask

  task automatic next_set(lal_link link);
    int sets;
    sets = align_sets(link);
    while (align_sets(link) == sets) begin
      cycles(1);
    end
  endtask

  task automatic wait_delivery(lal_link link, int lane, int joins_before, int limit, output bit delivered);
    longint start;
    start = core_cycles;
    delivered = 1;
    while (link.joins[lane] == joins_before) begin
      if (core_cycles - start > limit) begin
        delivered = 0;
        return;
      end
      cycles(1);
    end
  endtask

  // the entry offset of the lane's first delivered entry from its align entry lies in [low, high] on the bus
  function automatic int join_low(lal_link link, int lane);
    return link.last_join_missing[lane] + 1 - link.last_join_set[lane];
  endfunction

  function automatic int join_high(lal_link link, int lane);
    return link.last_join_delivered[lane] - link.last_join_set[lane];
  endfunction

  // empty when the first entry the lane delivered is the one the join seen inside the design gives: its align entry
  // at a set join, the P-th entry after it at a late join, with no lock-step pop in the P cycles of the discards
  function automatic string join_entry_fault(lal_link link, int lane, int probe_before);
    int expected;
    if (probe_joins[lane] == probe_before) begin
      return "no join seen inside the design";
    end
    expected = probe_join_kind[lane] == PROBE_LATE ? probe_join_distance[lane] : 0;
    if (probe_join_kind[lane] == PROBE_LATE && (expected < 1 || expected > LATE_JOIN_LIMIT)) begin
      return $sformatf("late join with a set distance of %0d", expected);
    end
    if (expected < join_low(link, lane) || expected > join_high(link, lane)) begin
      return $sformatf("%s with P %0d should deliver from entry %0d after the set of beat %0d, but the first entry delivered lies between %0d and %0d after it",
                       probe_join_kind[lane] == PROBE_LATE ? "late join" : "join at the set", probe_join_distance[lane], expected,
                       link.last_join_set[lane], join_low(link, lane), join_high(link, lane));
    end
    if (probe_join_kind[lane] == PROBE_LATE && probe_join_hold[lane] >= 0 && probe_join_hold[lane] < expected) begin
      return $sformatf("the group popped %0d cycles after a late join with %0d entries to discard", probe_join_hold[lane], expected);
    end
    return "";
  endfunction

  function automatic string join_kind_name(int lane);
    if (!probe_on) begin
      return "not seen";
    end
    return probe_join_kind[lane] == PROBE_LATE ? $sformatf("late, P %0d", probe_join_distance[lane]) :
           probe_join_kind[lane] == PROBE_AT_SET ? "at the set" : "in forming";
  endfunction

  // after the lane is back: it joined at the set of beat set_beat (any set if negative) under rule, its first entry is
  // the right one and the group counted framing_delta framing errors since framing_before
  task automatic expect_join(lal_link link, int lane, int set_beat, int rule, int joins_before, int probe_before,
                             int framing_before, int framing_delta, string what);
    bit delivered;
    string fault;
    logic [31:0] value;
    wait_delivery(link, lane, joins_before, 4000, delivered);
    if (!delivered) begin
      fail($sformatf("%s: lane %0d delivered nothing within 4000 cycles of rejoining", what, lane));
    end
    $display("%s: lane %0d joined at the set of beat %0d (%s), first entry delivered %0d to %0d after it", what, lane,
             link.last_join_set[lane], join_kind_name(lane), join_low(link, lane) < 0 ? 0 : join_low(link, lane),
             join_high(link, lane));
    if (set_beat >= 0 && link.last_join_set[lane] != set_beat) begin
      fail($sformatf("%s: lane %0d joined at the set of beat %0d, not at the set of beat %0d that it found first", what, lane,
                     link.last_join_set[lane], set_beat));
    end
    if (probe_on) begin
      fault = join_entry_fault(link, lane, probe_before);
      if (fault != "") begin
        fail($sformatf("%s: lane %0d: %s", what, lane, fault));
      end
      if ((rule == JOIN_LATE && probe_join_kind[lane] != PROBE_LATE) || (rule == JOIN_AT_SET && probe_join_kind[lane] != PROBE_AT_SET)) begin
        fail($sformatf("%s: lane %0d joined %s inside the design", what, lane, join_kind_name(lane)));
      end
    end
    if (framing_delta >= 0) begin
      reg_read(REG_GROUP, value);
      if (value[31:16] - framing_before != framing_delta) begin
        fail($sformatf("%s: %0d framing errors counted across the join of lane %0d, expected %0d", what,
                       value[31:16] - framing_before, lane, framing_delta));
      end
    end
  endtask

  // the newest beat that the bus has shown of the lanes other than lane
  function automatic int bus_beat(lal_link link, int lane);
    int shown;
    shown = -1;
    for (int other = 0; other < 4; other++) begin
      if (other != lane && link.attached[other] && link.entry_beat[other] > shown) begin
        shown = link.entry_beat[other];
      end
    end
    return shown;
  endfunction

  // the framing count of a round in which lane left and joined again, from the partial group's bytes: the bus places
  // the leave after beat left_after and at or before left_at, the join after the last missing beat and at or before
  // the first delivered one, and the count must match some placement within those bounds
  function automatic string framing_fault(lal_link link, int lane, int from_beat, int counted);
    int low;
    int high;
    low = -1;
    high = -1;
    for (int gone = link.left_after[lane] + 1; gone <= link.left_at[lane]; gone++) begin
      for (int back = link.last_join_missing[lane] + 1; back <= link.last_join_delivered[lane]; back++) begin
        int expected;
        expected = link.framing_beats(from_beat, link.beats_end(), lane, gone, back);
        if (expected == counted) begin
          return "";
        end
        low = low < 0 || expected < low ? expected : low;
        high = expected > high ? expected : high;
      end
    end
    return $sformatf("%0d framing errors counted, the partial group's bytes give %0d to %0d (lane %0d away from beat %0d to %0d at the latest)",
                     counted, low, high, lane, link.left_at[lane], link.last_join_delivered[lane]);
  endfunction

  // the lane's lock is low from the send of the set of beat set_beat until the bus shows the group's pop of it, so
  // the group is not held back by the lane; popped is the cycle of that pop
  task automatic lock_off_until_pop(lal_link link, int lane, int set_beat, longint sent, int lag, string what,
                                    output longint popped);
    real entry_cycles;
    entry_cycles = 2.0 * rate_period(link.rate) / core_period;
    scoreboard.allow_leave(lane);
    rx_lock[lane] = 1'b0;
    while (bus_beat(link, lane) < set_beat) begin
      if (core_cycles - sent > longint'(lag * entry_cycles)) begin
        fail($sformatf("%s: the bus shows no pop of the set of beat %0d %0d cycles after it was sent", what, set_beat,
                       core_cycles - sent));
      end
      cycles(1);
    end
    popped = core_cycles;
    rx_lock[lane] = 1'b1;
  endtask

  // A late join in 8b/10b. The lane's lock falls as the set S is sent, so the group, no longer held back by the lane,
  // pops S as soon as its own copies arrive. The lock rises again once the bus shows that pop, and lane_up follows
  // within about 20 cycles, long before the lane's own copy of S arrives lag entries later. The lane then holds a set
  // that the group has passed and must join late with P close to lag. With stall the sink stops once the group is
  // half the lag past S and stays stopped until the lane is in the group and its discards are done, so P is smaller.
  task automatic late_join_round(lal_link link, int lane, int lag, bit stall, string what);
    int set_beat;
    int from_beat;
    int joins_before;
    int probe_before;
    int framing_before;
    int stall_beat;
    logic [31:0] value;
    longint sent;
    longint popped;
    longint stall_from;
    longint stall_to;
    real entry_cycles;
    entry_cycles = 2.0 * rate_period(link.rate) / core_period;

    // the framing count starts at a set, where no packet is open, one interval before S
    next_set(link);
    from_beat = link.align_beats[lane][$];
    link.keep_from = from_beat;
    reg_read(REG_GROUP, value);
    framing_before = value[31:16];
    next_set(link);
    sent = core_cycles;
    set_beat = link.align_beats[lane][$];
    joins_before = link.joins[lane];
    probe_before = probe_joins[lane];
    link.join_rule[lane] = JOIN_LATE;
    lock_off_until_pop(link, lane, set_beat, sent, lag, what, popped);
    scoreboard.forbid_leave(lane);

    stall_from = -1;
    stall_to = -1;
    stall_beat = -1;
    if (stall) begin
      while (bus_beat(link, lane) < set_beat + lag / 2 && core_cycles < sent + longint'((lag - 4) * entry_cycles)) begin
        cycles(1);
      end
      ready_low = 1;
      stall_from = core_cycles;
      stall_beat = bus_beat(link, lane);
      forever begin
        reg_read(REG_GROUP, value);
        if (value[lane]) begin
          break;
        end
        if (core_cycles - stall_from > 1000) begin
          fail($sformatf("%s: lane %0d not in the group 1000 cycles into the stall (GROUP %08h)", what, lane, value));
        end
      end
      cycles(48);
      ready_low = 0;
      stall_to = core_cycles;
    end

    rejoin_sets(link, what);
    expect_join(link, lane, set_beat, JOIN_LATE, joins_before, probe_before, 0, -1, what);

    // P from the bus: close to lag with the sink running, at or above the beats shown before a stall
    if (!stall && (join_high(link, lane) < lag - 3 || join_low(link, lane) > lag + 3)) begin
      fail($sformatf("%s: lane %0d, %0d entries behind, delivered from entry %0d to %0d after the set", what, lane, lag,
                     join_low(link, lane), join_high(link, lane)));
    end
    if (stall && (join_high(link, lane) < stall_beat - set_beat || join_low(link, lane) > lag + 3)) begin
      fail($sformatf("%s: lane %0d delivered from entry %0d to %0d after the set, the bus had shown entry %0d when the sink stopped",
                     what, lane, join_low(link, lane), join_high(link, lane), stall_beat - set_beat));
    end
    if (probe_on) begin
      $display("%s: lock rose %0d cycles after the set was sent, lane_up %0d, the group popped the set at %0d, the lane held its copy at %0d and joined at %0d",
               what, popped - sent, probe_up_edge[lane] - sent, probe_pop_after(sent) - sent, probe_hold_edge[lane] - sent,
               probe_join_edge[lane] - sent);
      if (stall && (probe_join_edge[lane] < stall_from || probe_join_edge[lane] + probe_join_distance[lane] > stall_to)) begin
        fail($sformatf("%s: the stall from cycle %0d to %0d does not cover the join at %0d and its %0d discards", what,
                       stall_from, stall_to, probe_join_edge[lane], probe_join_distance[lane]));
      end
    end

    round_framing(link, lane, from_beat, framing_before, what);
  endtask

  // the framing count over a round that began at the set of beat from_beat, once the bus is well past the join
  task automatic round_framing(lal_link link, int lane, int from_beat, int framing_before, string what);
    string fault;
    logic [31:0] value;
    while (bus_beat(link, lane) < link.last_join_delivered[lane] + 8) begin
      cycles(10);
    end
    reg_read(REG_GROUP, value);
    fault = framing_fault(link, lane, from_beat, value[31:16] - framing_before);
    link.keep_from = -1;
    if (fault != "") begin
      fail($sformatf("%s: %s", what, fault));
    end
  endtask

  // lane restarted right after a set and back at any later set under rule
  task automatic restart_round(lal_link link, int lane, int rule, string what);
    int from_beat;
    int framing_before;
    int joins_before;
    int probe_before;
    logic [31:0] value;
    next_set(link);
    from_beat = link.align_beats[lane][$];
    link.keep_from = from_beat;
    reg_read(REG_GROUP, value);
    framing_before = value[31:16];
    joins_before = link.joins[lane];
    probe_before = probe_joins[lane];
    link.join_rule[lane] = rule;
    next_set(link);
    restart_lane(lane);
    rejoin_sets(link, what);
    expect_join(link, lane, -1, rule, joins_before, probe_before, 0, -1, what);
    round_framing(link, lane, from_beat, framing_before, what);
  endtask

  task automatic test_join(bit beyond_window = 1);
    lal_link link;
    int filler [4];
    int order [4];
    int set_index;
    int joins_before;
    int probe_before;
    logic [31:0] value;
    watchdog_ns = 1500000.0;
    power_on(20 * core_period, 60.0);
    read_params();

    // 8b/10b at 2.5 Gbaud, each packet starting in bytes 4 to 7 of an align entry: a lane restarted early in an
    // interval holds the next set before the group reaches it and joins there, delivering those four bytes
    note("joins at a set in 8b/10b");
    link = traffic_link("join-set-8b10b", 0, 0, 2, 64, 200, 128);
    link.set_quiet = 8;
    link.start_after_set = 1;
    filler = '{0, 3, 9, 1};
    bring_up(link, 4'hF, filler, 8000);
    wait_packets(4, 8000);
    if ($test$plusargs("debug_framing")) begin
      reg_read(REG_GROUP, value);
      $display("DEBUG framing %0d", value[31:16]);
      wait_sets(link, 3);
      reg_read(REG_GROUP, value);
      $display("DEBUG framing %0d after three sets", value[31:16]);
    end
    order = '{1, 2, 3, 0};
    foreach (order[k]) begin
      int lane;
      lane = order[k];
      next_set(link);
      cycles(20);
      set_index = link.align_beats[lane].size();
      reg_read(REG_GROUP, value);
      joins_before = link.joins[lane];
      probe_before = probe_joins[lane];
      link.join_rule[lane] = JOIN_AT_SET;
      restart_lane(lane);
      rejoin_sets(link, $sformatf("lane %0d restarted after a set", lane));

      // a partial group counts framing errors while the lane is away, so the count starts once it is back
      reg_read(REG_GROUP, value);
      expect_join(link, lane, link.align_beats[lane][set_index], JOIN_AT_SET, joins_before, probe_before, value[31:16], 0,
                  $sformatf("set join of lane %0d", lane));
      if (link.last_join_set_data[lane] < 3) begin
        fail($sformatf("bench fault: the align entry of lane %0d at beat %0d carries no packet data", lane, link.last_join_set[lane]));
      end
    end

    // 1.0625 Gbaud, lane 2 and then lane 0 16 entries behind: late joins, with the sink running and stopped over the
    // discards. Lane 0 carries the START of every packet, so a packet begun while it is away opens with a framing error.
    note("late joins in 8b/10b at 1.0625 Gbaud");
    link = traffic_link("join-late-1g", 0, 0, 0, 64, 200, 128);
    link.set_quiet = 8;
    link.start_after_set = 1;
    filler = '{0, 0, 16 * 8, 0};
    switch_all(link, filler, -1);
    wait_group(4'hF, link, 20000);
    wait_packets(4, 20000);
    late_join_round(link, 2, 16, 0, "late join of lane 2");
    late_join_round(link, 2, 16, 1, "late join of lane 2 with the sink stopped");
    filler = '{16 * 8, 0, 0, 0};
    switch_all(link, filler, -1);
    wait_group(4'hF, link, 20000);
    wait_packets(2, 20000);
    late_join_round(link, 0, 16, 0, "late join of lane 0");
    late_join_round(link, 0, 16, 1, "late join of lane 0 with the sink stopped");

    // lane 1 44 entries behind: the count test takes a holder more than 36 entries behind for a holder of the group's
    // next set, so it keeps its set until the group's next set pop, where it is refused and returns to ACQUIRE. It
    // never joins, and it holds at most one interval less its lag, plus the group's own backlog. The group of the
    // other three forms here after a long wait, with their backlog, which the read pause after forming must cover;
    // +test=latejoin leaves this round out.
    if (beyond_window) begin
      note("a holder of a passed set beyond the late-join window");
      filler = '{0, 44 * 8, 0, 0};
      switch_all(link, filler, -1);
      wait_group(4'b1101, link, 20000);
      begin
        int sets;
        int held_most;
        int returns;
        logic [1:0] previous;
        sets = align_sets(link);
        held_most = 0;
        returns = 0;
        previous = DESKEW_OFF;
        while (align_sets(link) < sets + 4) begin
          logic [1:0] sequencer;
          logic [1:0] deskew;
          lane_state(1, sequencer, deskew, value);
          if (deskew == DESKEW_HOLD && value[24:16] > held_most) begin
            held_most = value[24:16];
          end
          if (deskew == DESKEW_GROUP) begin
            fail($sformatf("lane 1, 44 entries behind, joined the group (LANE_STATUS %08h)", value));
          end
          returns += previous == DESKEW_HOLD && deskew == DESKEW_ACQUIRE;
          previous = deskew;
        end
        $display("lane 1 44 entries behind: %0d returns to ACQUIRE and largest occupancy in HOLD %0d over four sets", returns,
                 held_most);
        if (held_most > 128 - 44 + 8 || returns < 2) begin
          fail($sformatf("lane 1, 44 entries behind, held its set with up to %0d entries and returned to ACQUIRE %0d times in four sets",
                         held_most, returns));
        end
      end
      move_lane(1, link, 0, 0, 300);
      wait_group(4'hF, link, 20000);
    end
    drain(link, 600);

    // 5.15625 Gbaud, lane 3 31 and then 32 entries behind, restarted right after a set: its block lock ends within
    // one or two intervals, and it joins the first set it holds, at the set or late
    note("restarts at 5.15625 Gbaud with a lane at the skew tolerance");
    link = traffic_link("join-64b66b", 1, 0, 3, 256, 1024, 128);
    link.gap_max = 1;
    link.set_quiet = 8;
    link.start_after_set = 1;
    filler = '{0, 0, 0, 31};
    switch_all(link, filler, -1);
    wait_group(4'hF, link, 8000);
    wait_packets(4, 8000);
    for (int lag = 31; lag <= 32; lag++) begin
      if (lag == 32) begin
        move_lane(3, link, 32, 0, 300);
        wait_group(4'hF, link, 8000);
      end
      for (int round = 0; round < 3; round++) begin
        restart_round(link, 3, JOIN_ANY, $sformatf("lane 3 %0d entries behind at 5.15625 Gbaud", lag));
      end
    end
    edge_joins(link, 3);
    drain(link, 300);
    leave_before_join();
  endtask

  // Short back-to-back packets put a second rotator step into many group beats. Two holds leave each group lane's
  // skid FIFO full of beats read before the hold ended: the sink stopped long enough to stop the group, and the group
  // waiting at a set for a lane restarted some entries behind the others. The read-latency assertion judges the
  // reads made after either hold.
  task automatic backlog_stalls(int count, int low_most, int high_least, int high_most);
    for (int stall = 0; stall < count; stall++) begin
      ready_low = 1;
      cycles(rng.range(1, low_most));
      ready_low = 0;
      cycles(rng.range(high_least, high_most));
    end
  endtask

  task automatic backlog_waits(lal_link link, int lag_least, int lag_most, string what);
    int filler [4];
    int order [4];
    shuffle(order);
    foreach (order[k]) begin
      int lane;
      int lag;
      lane = order[k];
      lag = rng.range(lag_least, lag_most);
      filler = '{default: 0};
      filler[lane] = lag * (link.coding ? 1 : 8);
      switch_all(link, filler, -1);
      wait_group(4'hF, link, 20000);
      wait_packets(4, 20000);
      for (int round = 0; round < 2; round++) begin
        restart_round(link, lane, JOIN_ANY, $sformatf("%s, lane %0d %0d entries behind", what, lane, lag));
      end
    end
  endtask

  // A late joiner that goes down while it discards must leave its discard count behind, or the partial group, which
  // never pops while a member discards, stops until the lane is back. The group must go on delivering while the lane
  // is down, and the lane must come back.
  task automatic backlog_leave_discarding(lal_link link, int lane, int lag);
    int set_beat;
    longint sent;
    longint popped;
    longint dropped;
    longint fallen;
    real entry_cycles;
    entry_cycles = 2.0 * rate_period(link.rate) / core_period;
    next_set(link);
    sent = core_cycles;
    set_beat = link.align_beats[lane][$];
    lock_off_until_pop(link, lane, set_beat, sent, lag, $sformatf("lane %0d leaving in its discards", lane), popped);

    // its copy of the set reaches its head about lag entries after the group's pop, and it then discards about lag
    // entries as they arrive, so it goes down half way through
    while (core_cycles < popped + longint'(1.5 * lag * entry_cycles)) begin
      cycles(1);
    end
    rx_lock[lane] = 1'b0;
    dropped = core_cycles;
    if (probe_on) begin
      while (probe_lane_up[lane] && core_cycles - dropped < 200) begin
        cycles(1);
      end
      fallen = core_cycles;
      $display("lane %0d leaving in its discards: joined %0d cycles after the group's pop (%s), lane_up fell %0d cycles after the join",
               lane, probe_join_edge[lane] - popped, join_kind_name(lane), fallen - probe_join_edge[lane]);
      if (probe_join_kind[lane] != PROBE_LATE || probe_join_edge[lane] < popped
          || fallen - probe_join_edge[lane] >= longint'((probe_join_distance[lane] - 2) * entry_cycles)) begin
        fail($sformatf("lane %0d leaving in its discards: the lane went down outside a late joiner's discards", lane));
      end
    end
    wait_packets(4, 2500);
    rx_lock[lane] = 1'b1;
    scoreboard.forbid_leave(lane);
    rejoin_sets(link, $sformatf("lane %0d after leaving in its discards", lane));
  endtask

  task automatic test_backlog();
    lal_link link;
    int filler [4];
    watchdog_ns = 2500000.0;
    power_on(20 * core_period, 60.0);
    read_params();

    note("sink stops under short packets in 8b/10b at 2.5 Gbaud");
    link = traffic_link("backlog-stall-8b10b", 0, 0, 2, 40, 90, 256);
    link.gap_min = 0;
    link.gap_max = 0;
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 24);
    end
    bring_up(link, 4'hF, filler, 8000);
    wait_packets(4, 8000);
    clear_counts();
    backlog_stalls(40, 120, 150, 400);
    drain(link, 300);
    expect_quiet_lanes(4'hF, "after the sink stops in 8b/10b");

    note("sink stops under short packets in 64b/66b at 5.15625 Gbaud");
    link = traffic_link("backlog-stall-64b66b", 1, 0, 3, 64, 90, 256);
    link.gap_min = 0;
    link.gap_max = 1;
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 3);
    end
    switch_all(link, filler, -1);
    wait_group(4'hF, link, 20000);
    wait_packets(4, 20000);
    clear_counts();
    backlog_stalls(40, 60, 500, 900);
    drain(link, 300);
    expect_quiet_lanes(4'hF, "after the sink stops in 64b/66b");

    note("group waits at a set for a restarted lane under short packets");
    link = traffic_link("backlog-wait-8b10b", 0, 0, 2, 40, 90, 128);
    link.gap_min = 0;
    link.gap_max = 0;
    backlog_waits(link, 6, 30, "8b/10b wait");
    drain(link, 300);
    link = traffic_link("backlog-wait-64b66b", 1, 0, 3, 64, 90, 128);
    link.gap_min = 0;
    link.gap_max = 1;
    backlog_waits(link, 6, 30, "64b/66b wait");
    drain(link, 300);

    note("a late joiner goes down during its discards");
    link = traffic_link("backlog-leave-1g", 0, 0, 0, 64, 200, 128);
    link.set_quiet = 8;
    link.start_after_set = 1;
    for (int lane = 0; lane < 4; lane++) begin
      filler = '{default: 0};
      filler[lane] = 16 * 8;
      switch_all(link, filler, -1);
      wait_group(4'hF, link, 20000);
      wait_packets(4, 20000);
      backlog_leave_discarding(link, lane, 16);
    end
    drain(link, 600);
  endtask

  // A restarted lane at 5.15625 Gbaud needs 64 blocks for its block lock, more than the 36-entry window, so it is
  // in ACQUIRE whenever the group presents the set it will join, and the group waits for it while the group's own
  // count is within 36 entries: it joins at the set. A late join is reached only at the edge of the window, where the
  // group's count passes 36 before the lane's copy of the set reaches its head. Where that edge lies between 36 and 40
  // entries depends on the synchronizer phase, so the lane is placed 36 entries behind and moved a third of a block
  // further eleven times. At each place it is restarted once more after its first join, with the sink stopped from
  // the group's pop of the set until the lane is in the group and its discards are done. A refusal is allowed at every
  // place. Every join must deliver the entry that its kind gives, and late joins must be seen, one of them with the
  // sink stopped.
  task automatic edge_joins(lal_link link, int lane);
    int late_seen;
    int late_stalled;
    int bus_late;
    int refusals;
    logic [31:0] value;
    note("late joins at 5.15625 Gbaud at the edge of the window");
    late_seen = 0;
    late_stalled = 0;
    bus_late = 0;
    refusals = 0;
    for (int step = 0; step < 12; step++) begin
      int lag;
      lag = 36 + step / 3;
      move_lane(lane, link, lag, 0, 300, 22 * (step % 3));
      for (int round = 0; round < 2; round++) begin
        int set_beat;
        int joins_before;
        int probe_before;
        int sets;
        bit stall;
        longint stall_from;
        longint stall_to;
        longint sent;
        string what;
        stall = round == 1;
        if (round > 0) begin
          next_set(link);
          restart_lane(lane);
        end
        joins_before = link.joins[lane];
        probe_before = probe_joins[lane];

        // once the lane is in ACQUIRE with its block lock, it holds the first set that reaches it: the newest set sent,
        // if the lane has not received it yet, or else the next. The sink stops at the group's pop of that set.
        sent = core_cycles;
        forever begin
          logic [1:0] sequencer;
          logic [1:0] deskew;
          lane_state(lane, sequencer, deskew, value);
          if (value[9] && (deskew == DESKEW_ACQUIRE || deskew == DESKEW_HOLD || deskew == DESKEW_GROUP)) begin
            break;
          end
          if (core_cycles - sent > 2000) begin
            fail($sformatf("lane %0d, %0d entries behind, has no block lock 2000 cycles after its restart (LANE_STATUS %08h)",
                           lane, lag, value));
          end
        end
        // a lane already past ACQUIRE when its lock is first read holds a set the sink can no longer stop before
        stall &= value[5:4] == DESKEW_ACQUIRE;
        what = $sformatf("lane %0d %0d entries and %0d bits behind at 5.15625 Gbaud%s", lane, lag, 22 * (step % 3),
                         stall ? " with the sink stopped" : "");
        if (link.next_unit(lane) + 4 >= link.align_step) begin
          next_set(link);
        end
        set_beat = link.align_beats[lane][$];
        sent = core_cycles - longint'(($realtime - link.align_time) / core_period);
        sets = align_sets(link);
        stall_from = -1;
        stall_to = -1;
        // a lane that is not in the group 80 cycles into the stall has missed that set, and the sink runs again
        // before the buffers fill
        if (stall) begin
          while (bus_beat(link, lane) < set_beat + 1 && !(probe_on && probe_pop_after(sent) >= 0)) begin
            cycles(1);
          end
          ready_low = 1;
          stall_from = core_cycles;
          forever begin
            reg_read(REG_GROUP, value);
            if (value[lane] || core_cycles - stall_from > 80) begin
              break;
            end
          end
          if (value[lane]) begin
            cycles(48);
          end
          ready_low = 0;
          stall_to = core_cycles;
        end
        forever begin
          reg_read(REG_GROUP, value);
          if (value[lane] || align_sets(link) - sets > 4) begin
            break;
          end
          cycles(5);
        end
        if (!value[lane]) begin
          $display("%s: refused, not in the group four sets after the set of beat %0d", what, set_beat);
          refusals++;
          continue;
        end
        expect_join(link, lane, -1, JOIN_ANY, joins_before, probe_before, 0, -1, what);
        bus_late += join_low(link, lane) >= 2;
        if (probe_on && probe_join_kind[lane] == PROBE_LATE) begin
          late_seen++;
          if (stall && probe_join_edge[lane] >= stall_from && probe_join_edge[lane] + probe_join_distance[lane] <= stall_to) begin
            late_stalled++;
          end
        end
      end
    end
    $display("late joins at 5.15625 Gbaud: %0d seen inside the design, %0d of them with the sink stopped over the discards, %0d with a first entry 2 or more after the set on the bus, %0d refusals in 24 restarts",
             late_seen, late_stalled, bus_late, refusals);
    if (probe_on && (late_seen == 0 || late_stalled == 0)) begin
      fail($sformatf("no late join at 5.15625 Gbaud%s from 36 to 39 2/3 entries behind",
                     late_seen == 0 ? "" : " with the sink stopped over the discards"));
    end
    if (!probe_on && bus_late == 0) begin
      fail("no late join at 5.15625 Gbaud seen on the bus from 36 to 39 2/3 entries behind");
    end
    move_lane(lane, link, 0, 0, 300);
    wait_group(4'hF, link, 8000);
  endtask

  // join sweep: a restarted lane's lane_up rise against the sets the group presents, over lags behind and ahead
  localparam int SWEEP_LAGS = 31;
  localparam int SWEEP_PHASES = 40;
  localparam int SWEEP_UNREACHED = -2;
  localparam int SWEEP_NEVER = -1;
  localparam int SWEEP_GIVE_UP = 6;

  int sweep_sets [2 * SWEEP_LAGS + 1][2 * SWEEP_PHASES + 1];
  longint sweep_cycles [2 * SWEEP_LAGS + 1][2 * SWEEP_PHASES + 1];

  // lane 1 goes down, is placed lag entries behind lane 0 and raises its lock so that lane_up should rise phase cycles
  // from a set; the phase it reached and the sets the group presents up to its join are returned. The set is taken where
  // the group presents it, because a group that waits for the lane pops it later.
  task automatic join_attempt(lal_link link, int lag, int phase, real interval, inout int rise_delay, output int reached,
                              output int sets, output longint span, output string entry_fault);
    int joins_before;
    int probe_before;
    bit delivered;
    longint down_edge;
    longint lock_edge;
    longint up_edge;
    longint target;
    longint nearest;
    longint seen;

    scoreboard.allow_leave(1);
    rx_lock[1] = 1'b0;
    while (probe_lane_up[1]) begin
      cycles(1);
    end
    down_edge = core_cycles;
    joins_before = link.joins[1];
    probe_before = probe_joins[1];

    // both lane clocks run in phase, so the placement holds to the bit
    @(posedge rxclk[0]);
    #0.1;
    transmitter[1].connect_behind(transmitter[0], lag);

    seen = probe_sets;
    while (probe_sets == seen) begin
      cycles(1);
    end
    for (int k = 1; ; k++) begin
      target = probe_set_edges[$] + longint'(k * interval + 0.5);
      if (target + phase - rise_delay >= core_cycles + 2 && target + phase - rise_delay >= down_edge + 36) begin
        break;
      end
    end
    while (core_cycles < target + phase - rise_delay) begin
      cycles(1);
    end
    #0.5;
    rx_lock[1] = 1'b1;
    lock_edge = core_cycles;

    while (!probe_lane_up[1] || probe_up_edge[1] < lock_edge) begin
      if (core_cycles - lock_edge > 400) begin
        fail($sformatf("join sweep: lane 1 not up %0d cycles after its lock (lag %0d, phase %0d)", core_cycles - lock_edge, lag,
                       phase));
      end
      cycles(1);
    end
    up_edge = probe_up_edge[1];
    scoreboard.forbid_leave(1);

    // the set nearest to the rise, once the sets on both sides of it are seen
    while (core_cycles < up_edge + SWEEP_PHASES + 4) begin
      cycles(1);
    end
    nearest = -1;
    foreach (probe_set_edges[i]) begin
      if (nearest < 0 || (probe_set_edges[i] > up_edge ? probe_set_edges[i] - up_edge : up_edge - probe_set_edges[i]) <
                         (nearest > up_edge ? nearest - up_edge : up_edge - nearest)) begin
        nearest = probe_set_edges[i];
      end
    end
    reached = int'(up_edge - nearest);

    // the lock-to-rise delay and the set's place on the schedule are both taken into one correction for the next attempt
    if (reached - phase >= -3 && reached - phase <= 3) begin
      rise_delay += reached - phase;
    end

    // back in the group, counted in the sets the group presents from the rise on
    sets = 0;
    forever begin
      sets = 0;
      foreach (probe_set_edges[i]) begin
        if (probe_set_edges[i] > up_edge && probe_set_edges[i] <= core_cycles) begin
          sets++;
        end
      end
      if (probe_group[1]) begin
        break;
      end
      if (sets > SWEEP_GIVE_UP) begin
        sets = SWEEP_NEVER;
        break;
      end
      cycles(1);
    end
    span = core_cycles - up_edge;

    // the first entry the lane delivers is the one that the join inside the design gives
    entry_fault = "";
    if (sets != SWEEP_NEVER) begin
      wait_delivery(link, 1, joins_before, 400, delivered);
      entry_fault = delivered ? join_entry_fault(link, 1, probe_before) : "no byte delivered within 400 cycles of the join";
    end
  endtask

  task automatic test_join_phase();
    lal_link link;
    int lag_first;
    int lag_last;
    int lag_step;
    int phase_first;
    int phase_last;
    int rise_delay;
    real interval;
    int cases;
    int attempts;
    int failed;
    int unreached;
    int worst_sets;
    longint worst_span;
    int worst_lag;
    int worst_phase;
    int set_joins;
    int late_joins;
    int late_most;
    int entry_faults;
    if (!$value$plusargs("lag_first=%d", lag_first)) begin
      lag_first = -SWEEP_LAGS;
    end
    if (!$value$plusargs("lag_last=%d", lag_last)) begin
      lag_last = SWEEP_LAGS;
    end
    if (!$value$plusargs("lag_step=%d", lag_step)) begin
      lag_step = 1;
    end
    if (!$value$plusargs("phase_first=%d", phase_first)) begin
      phase_first = -SWEEP_PHASES;
    end
    if (!$value$plusargs("phase_last=%d", phase_last)) begin
      phase_last = SWEEP_PHASES;
    end
    if (lag_first < -SWEEP_LAGS || lag_last > SWEEP_LAGS || lag_step < 1 || phase_first < -SWEEP_PHASES ||
        phase_last > SWEEP_PHASES) begin
      fail($sformatf("join sweep: lags %0d to %0d step %0d or phases %0d to %0d out of range", lag_first, lag_last, lag_step,
                     phase_first, phase_last));
    end
    cases = 0;
    for (int lag = lag_first; lag <= lag_last; lag += lag_step) begin
      cases += lag != 0 ? phase_last - phase_first + 1 : 0;
    end
    watchdog_ns = 200000.0 + cases * 16 * 3000 * core_period;
    power_on(20 * core_period, 60.0);
    read_params();
    if (!probe_on) begin
      fail("join sweep: the run needs the probe top lal_probe_tb");
    end

    // one transmit clock: every lane at the same rate and phase, each on the same bit of the link
    for (int lane = 0; lane < 4; lane++) begin
      rx_ppm[lane] = 0.0;
    end
    // packets of 1,010 bytes fill 127 blocks, so a set comes every 128 entries
    link = traffic_link("join-phase", 1, 0, 3, 1010, 1010, 128);
    link.gap_min = 0;
    link.gap_max = 0;
    for (int lane = 0; lane < 4; lane++) begin
      transmitter[lane].connect(link, 0, 0, $realtime);
      clock_lane(lane, 3, 3.0);
    end
    cycles(20);
    for (int lane = 0; lane < 4; lane++) begin
      rx_lock[lane] = 1'b1;
      reg_write(lane_cfg(lane), cfg_value(link, 1));
    end
    wait_group(4'hF, link, 8000);
    wait_packets(2, 8000);
    interval = 128 * 66.0 / 40.0 * rate_period(3) / core_period;

    for (int l = 0; l < 2 * SWEEP_LAGS + 1; l++) begin
      for (int p = 0; p < 2 * SWEEP_PHASES + 1; p++) begin
        sweep_sets[l][p] = SWEEP_UNREACHED;
      end
    end
    note($sformatf("join sweep: lags %0d to %0d step %0d, phases %0d to %0d, a set every %0.2f cycles", lag_first, lag_last,
                   lag_step, phase_first, phase_last, interval));
    rise_delay = 8;
    attempts = 0;
    set_joins = 0;
    late_joins = 0;
    late_most = 0;
    entry_faults = 0;
    for (int lag = lag_first; lag <= lag_last; lag += lag_step) begin
      if (lag == 0) begin
        continue;
      end
      for (int phase = phase_first; phase <= phase_last; phase++) begin
        for (int attempt = 0; attempt < 16 && sweep_sets[lag + SWEEP_LAGS][phase + SWEEP_PHASES] == SWEEP_UNREACHED; attempt++) begin
          int reached;
          int sets;
          longint span;
          string entry_fault;
          join_attempt(link, lag, phase, interval, rise_delay, reached, sets, span, entry_fault);
          attempts++;
          if (sets != SWEEP_NEVER) begin
            if (probe_join_kind[1] == PROBE_LATE) begin
              late_joins++;
              late_most = probe_join_distance[1] > late_most ? probe_join_distance[1] : late_most;
            end else begin
              set_joins++;
            end
          end
          if (entry_fault != "") begin
            entry_faults++;
            if (entry_faults <= 10) begin
              $display("JOIN ENTRY lag %0d phase %0d: %s", lag, phase, entry_fault);
            end
          end
          if ($test$plusargs("join_trace")) begin
            note($sformatf("join lag %0d phase %0d: reached %0d, %0d sets, %0d cycles, rise delay %0d", lag, phase, reached, sets,
                           span, rise_delay));
          end
          if (reached >= phase_first && reached <= phase_last &&
              sweep_sets[lag + SWEEP_LAGS][reached + SWEEP_PHASES] == SWEEP_UNREACHED) begin
            sweep_sets[lag + SWEEP_LAGS][reached + SWEEP_PHASES] = sets;
            sweep_cycles[lag + SWEEP_LAGS][reached + SWEEP_PHASES] = span;
          end
        end
      end
    end
    scoreboard.allow_leave(1);
    rx_lock[1] = 1'b0;
    drain(link, 300);

    // results by lag, with runs of phases that did not realign
    failed = 0;
    unreached = 0;
    worst_sets = 0;
    worst_span = 0;
    worst_lag = 0;
    worst_phase = 0;
    for (int lag = lag_first; lag <= lag_last; lag += lag_step) begin
      string misses;
      int run_from;
      int run_sets;
      if (lag == 0) begin
        continue;
      end
      misses = "";
      run_from = 0;
      for (int phase = phase_first; phase <= phase_last + 1; phase++) begin
        int sets;
        bit miss;
        sets = phase <= phase_last ? sweep_sets[lag + SWEEP_LAGS][phase + SWEEP_PHASES] : 0;
        miss = sets == SWEEP_NEVER || sets == SWEEP_UNREACHED || sets > 4;
        if (phase <= phase_last && miss) begin
          if (sets == SWEEP_UNREACHED) begin
            unreached++;
          end else begin
            failed++;
          end
        end
        if (phase <= phase_last && (sets == SWEEP_NEVER ? 1000 : sets) > (worst_sets == SWEEP_NEVER ? 1000 : worst_sets)) begin
          worst_sets = sets;
          worst_span = sweep_cycles[lag + SWEEP_LAGS][phase + SWEEP_PHASES];
          worst_lag = lag;
          worst_phase = phase;
        end
        if (phase > phase_first && (phase > phase_last || sets != run_sets)) begin
          int last_sets;
          last_sets = sweep_sets[lag + SWEEP_LAGS][phase - 1 + SWEEP_PHASES];
          if (last_sets == SWEEP_NEVER || last_sets == SWEEP_UNREACHED || last_sets > 4) begin
            misses = {misses, $sformatf(" %0d..%0d %s", run_from, phase - 1, last_sets == SWEEP_NEVER ? "never" :
                                        last_sets == SWEEP_UNREACHED ? "unreached" : $sformatf("%0d sets", last_sets))};
          end
        end
        if (phase == phase_first || sets != run_sets) begin
          run_from = phase;
          run_sets = sets;
        end
      end
      $display("JOIN lag %0d: %s", lag, misses == "" ? "every phase within four intervals" : {"phases", misses});
    end
    $display("JOIN SWEEP %0d cases in %0d attempts: %0d realigned within four intervals, %0d did not, %0d phases not reached",
             cases, attempts, cases - failed - unreached, failed, unreached);
    $display("JOIN WORST %s at lag %0d, phase %0d (%0d cycles from the rise)", worst_sets == SWEEP_NEVER ?
             $sformatf("never back within %0d sets", SWEEP_GIVE_UP) : $sformatf("%0d intervals", worst_sets), worst_lag,
             worst_phase, worst_span);
    $display("JOIN KINDS %0d attempts joined at a set and %0d late (P up to %0d); %0d delivered a first entry other than the rule's",
             set_joins, late_joins, late_most, entry_faults);
    if (failed > 0 || unreached > 0) begin
      fail($sformatf("join sweep: %0d of %0d cases not back in the group within four intervals, %0d not reached", failed, cases,
                     unreached));
    end
    if (entry_faults > 0) begin
      fail($sformatf("join sweep: %0d joins delivered a first entry other than the one the join rule gives", entry_faults));
    end
    lane_up_falls_at_join();
  endtask

  // read latency: from the edge at which a lane's SRAM takes a read address to the edge that loads the bus beat
  // holding that entry's bytes, for the entry that completes the beat. That is the last one read of the group beats
  // whose bytes the bus beat carries and of the one holding the first present byte after it, which decides its end.
  longint latency_read_edge [4][int];
  int latency_next_beat [4] = '{default: -1};
  int latency_beats = 0;
  int latency_unknown = 0;
  int latency_worst = -1;
  int latency_late = 0;
  int latency_histogram [16] = '{default: 0};
  bit latency_worst_eop = 0;

  // late beats with pkt_ready high at every edge from the completing read to the load, which no stall explains
  longint latency_ready_low = -1;
  int latency_late_unstalled = 0;
  longint latency_first_unstalled = -1;

  always @(posedge clk_core) begin
    if (!pkt_ready) begin
      latency_ready_low = core_cycles;
    end
  end

  function automatic bit lane_entry_is(lal_link link, int lane, int beat, logic [79:0] data);
    if (beat < link.beat_base || beat >= link.beats_end()) begin
      return 0;
    end
    for (int entry_byte = 0; entry_byte < 8; entry_byte++) begin
      int merged_byte;
      merged_byte = merged_byte_of(link.coding, lane, entry_byte);
      if (link.beat_data[beat - link.beat_base][8 * merged_byte +: 8] !== data[8 * entry_byte +: 8] ||
          link.beat_control[beat - link.beat_base][merged_byte] !== data[64 + entry_byte]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // every read of a lane is the link's next entry, once an entry of four data bytes or more has placed the lane.
  // Short packets leave few entries of eight data bytes (none below 15 bytes in 64b/66b). Four random bytes are
  // enough to place an entry, and every later read must then be the next entry, so a wrong place fails the run.
  function automatic void latency_reads(lal_link link);
    for (int lane = 0; lane < 4; lane++) begin
      while (probe_read_edges[lane].size() > 0) begin
        logic [79:0] data;
        longint read_at;
        data = probe_read_data[lane].pop_front();
        read_at = probe_read_edges[lane].pop_front();
        if (latency_next_beat[lane] < 0) begin
          if ($countones(data[71:64]) > 4) begin
            continue;
          end
          for (int beat = link.beat_base; beat < link.beats_end(); beat++) begin
            if (lane_entry_is(link, lane, beat, data)) begin
              latency_next_beat[lane] = beat;
              break;
            end
          end
          if (latency_next_beat[lane] < 0) begin
            continue;
          end
        end else if (!lane_entry_is(link, lane, latency_next_beat[lane], data)) begin
          fail($sformatf("latency: lane %0d read %020h, not entry %0d of %s", lane, data, latency_next_beat[lane], link.name));
        end
        latency_read_edge[lane][latency_next_beat[lane]] = read_at;
        if (latency_read_edge[lane].exists(latency_next_beat[lane] - 256)) begin
          latency_read_edge[lane].delete(latency_next_beat[lane] - 256);
        end
        latency_next_beat[lane]++;
      end
    end
  endfunction

  // the beat was loaded at this edge; the scoreboard has just placed it
  function automatic void latency_beat(logic [31:0] enables, logic eop);
    lal_link link;
    int from;
    int deciding;
    longint completing;
    bit known;
    int latency;
    link = scoreboard.links[scoreboard.current];
    latency_reads(link);
    from = scoreboard.window - 32;
    deciding = eop && scoreboard.closed_at >= 0 ? scoreboard.closed_at : scoreboard.window;
    completing = -1;
    known = 1;
    for (int bus_byte = 0; bus_byte <= 32; bus_byte++) begin
      int position;
      if (bus_byte < 32 && !enables[bus_byte]) begin
        continue;
      end
      position = bus_byte < 32 ? from + bus_byte : deciding;
      // the merge takes whole group beats, so every lane's entry of the group beat counts
      for (int lane = 0; lane < 4; lane++) begin
        if (!latency_read_edge[lane].exists(position / 32)) begin
          known = 0;
        end else if (latency_read_edge[lane][position / 32] > completing) begin
          completing = latency_read_edge[lane][position / 32];
        end
      end
    end
    if (!known) begin
      latency_unknown++;
      return;
    end
    latency = int'(core_cycles - completing);
    latency_beats++;
    latency_histogram[latency > 15 ? 15 : (latency < 0 ? 0 : latency)]++;
    latency_late += latency > 6;
    if (latency > 6 && latency_ready_low < completing) begin
      latency_late_unstalled++;
      if (latency_first_unstalled < 0) begin
        latency_first_unstalled = core_cycles;
      end
    end
    if (latency > latency_worst) begin
      latency_worst = latency;
      latency_worst_eop = eop;
    end
  endfunction

  task automatic test_latency();
    lal_link link;
    int coding;
    int min_length;
    int max_length;
    int measure;
    int measured;
    int filler [4];
    int down;
    bit band_carried;
    real band_load;
    longint start_reads [4];
    longint start_beats;
    longint start_bus_beats;
    longint sent_beats;
    longint bus_beats;
    longint least_reads;
    int overflows_total;
    int restarts_total;
    string coding_name;
    int skew;
    int sink_percent;
    int sink_gap;
    string histogram;
    string counts;
    if (!$value$plusargs("coding=%d", coding)) begin
      coding = 1;
    end
    if (!$value$plusargs("min_length=%d", min_length)) begin
      min_length = 94;
    end
    if (!$value$plusargs("max_length=%d", max_length)) begin
      max_length = 300;
    end
    if (!$value$plusargs("measure=%d", measure)) begin
      measure = 20000;
    end
    if (!$value$plusargs("skew=%d", skew)) begin
      skew = 0;
    end

    // the sink is high unless a run asks for a random sink (percent of cycles high) or a low cycle every gap cycles
    if (!$value$plusargs("ready_percent=%d", sink_percent)) begin
      sink_percent = 100;
    end
    if (!$value$plusargs("ready_gap=%d", sink_gap)) begin
      sink_gap = 0;
    end
    watchdog_ns = 400000.0 + 2.0 * measure * core_period;
    power_on(20 * core_period, 60.0);
    read_params();
    if (!probe_on) begin
      fail("latency: the run needs the probe top lal_probe_tb");
    end
    coding_name = coding ? "64b/66b" : "8b/10b";

    // a band is carried when the bus can take every length of it at one beat a cycle
    band_carried = 1;
    band_load = 0.0;
    for (int length = min_length; length <= max_length; length++) begin
      band_carried &= carried(coding, length);
      band_load = bus_load(coding, length) > band_load ? bus_load(coding, length) : band_load;
    end

    // back-to-back packets at the fastest rate of the coding, with lane 3 a further skew entries behind
    link = traffic_link("latency", coding, 0, coding ? 3 : 2, min_length, max_length, 256);
    if (!$value$plusargs("gap_min=%d", link.gap_min)) begin
      link.gap_min = 0;
    end
    if (!$value$plusargs("gap_max=%d", link.gap_max)) begin
      link.gap_max = link.gap_min;
    end
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 3) + (lane == 3 ? skew : 0);
    end
    bring_up(link, 4'hF, filler, 8000);
    wait_packets(2, 20000);
    ready_percent = sink_percent;
    ready_gap = sink_gap;
    probe_reads_on = 1;
    cycles(8);
    latency_on = 1;
    for (int lane = 0; lane < 4; lane++) begin
      start_reads[lane] = probe_reads[lane];
    end
    start_beats = link.beats_end();
    start_bus_beats = accepted_beats;
    measured = measure;
    down = -1;
    for (int cycle = 0; cycle < measure; cycle++) begin
      cycles(1);
      if (!pkt_ready && sink_percent >= 100 && sink_gap == 0) begin
        fail("latency: pkt_ready fell during the measurement");
      end
      // a lane that goes down has lost its data, and the others, as full, can follow while the counts are read, so
      // the scoreboard holds no lane to the link from here
      if (probe_lane_up != 4'hF) begin
        for (int lane = 0; lane < 4; lane++) begin
          scoreboard.allow_leave(lane);
          if (!probe_lane_up[lane] && down < 0) begin
            down = lane;
          end
        end
        measured = cycle + 1;
        break;
      end
    end
    latency_on = 0;
    probe_reads_on = 0;
    sent_beats = link.beats_end() - start_beats;
    bus_beats = accepted_beats - start_bus_beats;
    least_reads = probe_reads[0] - start_reads[0];
    for (int lane = 1; lane < 4; lane++) begin
      least_reads = probe_reads[lane] - start_reads[lane] < least_reads ? probe_reads[lane] - start_reads[lane] : least_reads;
    end

    // counts of every lane since reset
    counts = "";
    overflows_total = 0;
    restarts_total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int code_errors;
      int disparity_errors;
      int restarts;
      int losses;
      int parity_errors;
      int overflows;
      read_counts(lane, code_errors, disparity_errors, restarts, losses, parity_errors, overflows);
      counts = {counts, $sformatf(" %0d/%0d", overflows, restarts)};
      overflows_total += overflows;
      restarts_total += restarts;
    end

    $display("LATENCY RATE %s lengths %0d-%0d: %0d entries sent by the links, %0d read by the group, %0d bus beats per 1000 cycles over %0d cycles",
             coding_name, min_length, max_length, sent_beats * 1000 / measured, least_reads * 1000 / measured,
             bus_beats * 1000 / measured, measured);
    $display("LATENCY LOAD %s lengths %0d-%0d: up to %0.0f bus beats per 1000 cycles needed, %s; overflows/restarts by lane%s",
             coding_name, min_length, max_length, 1000.0 * band_load, band_carried ? "carried" : "not carried", counts);
    ready_percent = 100;
    ready_gap = 0;
    $display("LATENCY SINK %0d bus beats per 1000 cycles, pkt_ready high %0d%% of cycles%s, lane 3 skew %0d entries; %0d beats over 6 with pkt_ready high since the read%s",
             bus_beats * 1000 / measured, sink_percent,
             sink_gap > 0 ? $sformatf(" and low every %0d cycles", sink_gap) : "", skew, latency_late_unstalled,
             latency_first_unstalled >= 0 ? $sformatf(", the first at cycle %0d", latency_first_unstalled) : "");

    histogram = "";
    for (int latency = 0; latency < 16; latency++) begin
      if (latency_histogram[latency] > 0) begin
        histogram = {histogram, $sformatf(" %0d%s:%0d", latency, latency == 15 ? "+" : "", latency_histogram[latency])};
      end
    end
    $display("LATENCY %s lengths %0d-%0d: %0d beats in %0d cycles, worst %0d cycles (%s), %0d over 6, %0d not placed;%s",
             coding_name, min_length, max_length, latency_beats, measured, latency_worst,
             latency_worst_eop ? "last beat" : "inner beat", latency_late, latency_unknown, histogram);

    // the measurement itself must have run: beats placed, and none left unplaced
    if (latency_beats < measured / 20 || latency_unknown > latency_beats / 100) begin
      fail($sformatf("latency: only %0d beats placed and %0d not placed in %0d cycles", latency_beats, latency_unknown, measured));
    end
    if (down >= 0 || overflows_total > 0 || restarts_total > 0) begin
      string what;
      what = $sformatf("latency: %s lengths %0d to %0d: %s after %0d measured cycles, with overflows/restarts by lane%s",
                       coding_name, min_length, max_length, down >= 0 ? $sformatf("lane %0d went down", down) : "a lane overflowed",
                       measured, counts);
      if (band_carried && sink_percent >= 100 && sink_gap == 0) begin
        fail(what);
      end
      // a band that the bus cannot carry may overflow, and so may any band under a sink that drops pkt_ready; the
      // scoreboard has judged every beat up to the loss
      note({what, band_carried ? ", with the sink dropping pkt_ready" : ", outside the carried set"});
      return;
    end
    drain(link, 300);
  endtask

  `include "lal_tests_group_clear.svh"

  `include "lal_tests_outcomes.svh"
  `include "lal_tests_group_reset.svh"

  `include "lal_tests_deskew_outcomes.svh"

  `include "lal_tests_linerate.svh"
