  // a GROUP clear with hresetn or rst_n asserted in each cycle of the access and in the cycles after it. Traffic is
  // paused at each reset, so that no packet is open when the group empties and the count moves only by the clear.
  // rst_n clears the count as well, so with rst_n only the responses and the counts after the reset tell anything.
  task automatic group_clear_in_flight();
    lal_link link;
    int filler [4];
    string reset_name;
    string outcomes;
    bit aborted;
    logic error;
    int waits;
    int reference_waits;
    int seen [2];
    logic [31:0] value;
    note("GROUP clears in flight when a reset asserts");
    watchdog_ns = $realtime - test_start_ns + 1500000.0;
    link = traffic_link("group-clear-reset", 0, 0, 2, 64, 300, 128);
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = rng.range(0, 3);
    end
    switch_all(link, filler, -1);
    wait_group(4'hF, link, 8000);
    wait_packets(2, 4000);
    group_write(rng.next(), 1, error, reference_waits);
    if (error) begin
      fail("a GROUP clear with no reset got ERROR");
    end

    for (int core = 0; core < 2; core++) begin
      reset_name = core ? "rst_n" : "hresetn";
      outcomes = "";
      seen = '{0, 0};
      for (int offset = 0; offset <= reference_waits + 4; offset++) begin
        int old_count;
        int new_count;
        int added;
        string what;
        what = $sformatf("GROUP clear with %s %0d cycles in", reset_name, offset);

        // counted errors, then the clear under reset
        reg_read(REG_GROUP, value);
        added = rng.range(1, 3);
        framing_errors(link, added);
        old_count = value[31:16] + added;
        expect_read(REG_GROUP, {16'(old_count), group_fields(link, 4'hF)}, '1, $sformatf("%s: GROUP before it", what));
        pause_traffic(link);
        for (int lane = 0; lane < 4; lane++) begin
          scoreboard.allow_leave(lane);
        end
        write_under_reset(REG_GROUP, rng.next(), core, offset, core ? 8 * core_period : 40.0, aborted, error, waits);

        // response and GROUP right after the reset
        if (core) begin
          if (aborted || (error ? waits == 0 : offset < reference_waits - 2)) begin
            fail($sformatf("%s: %s after %0d wait states", what, aborted ? "no response" : error ? "ERROR" : "OKAY", waits));
          end
          reg_read(REG_GROUP, value);
          if (value != 0) begin
            fail($sformatf("%s: GROUP reads %08h before the lanes are up again, expected 0", what, value));
          end
          new_count = 0;
          outcomes = {outcomes, $sformatf(" %0d:%s/%0d", offset, error ? "ERROR" : "OKAY", waits)};
        end else begin
          for (int lane = 0; lane < 4; lane++) begin
            wait_sequencer(lane, SEQ_DOWN, 400);
          end
          reg_read(REG_GROUP, value);
          new_count = value[31:16];
          if ((new_count != old_count && new_count != 0) || value[15:0] != group_fields(link, 4'h0)) begin
            fail($sformatf("%s: GROUP reads %08h once the lanes are down, expected a count of %0d or 0 and fields %04h", what,
                           value, old_count, group_fields(link, 4'h0)));
          end
          if (!aborted && (error || new_count != 0)) begin
            fail($sformatf("%s: the access ended with %s before the reset and GROUP reads %08h", what,
                           error ? "ERROR" : "OKAY", value));
          end
          seen[new_count == 0]++;
          outcomes = {outcomes, $sformatf(" %0d:%s%s", offset, new_count == 0 ? "cleared" : "kept", aborted ? "" : "/ended")};
          for (int lane = 0; lane < 4; lane++) begin
            reg_write(lane_cfg(lane), cfg_value(link, 1));
          end
        end

        // the group again; later errors count from the value after the reset, and the next handshake clears nothing
        for (int lane = 0; lane < 4; lane++) begin
          scoreboard.forbid_leave(lane);
        end
        link.traffic = 1;
        wait_group(4'hF, link, 8000);
        expect_read(REG_GROUP, {16'(new_count), group_fields(link, 4'hF)}, '1, $sformatf("%s: GROUP formed again", what));
        framing_errors(link, 2);
        expect_read(REG_GROUP, {16'(new_count + 2), group_fields(link, 4'hF)}, '1,
                    $sformatf("%s: two framing errors after it", what));
        reg_write(lane_errors(0), 32'd0);
        expect_read(REG_GROUP, {16'(new_count + 2), group_fields(link, 4'hF)}, '1,
                    $sformatf("%s: GROUP after a LANE_ERRORS clear behind it", what));
      end
      $display("OUTCOME GROUP clear, %s at cycle:%s", reset_name, outcomes);
      if (!core && (seen[0] == 0 || seen[1] == 0)) begin
        fail($sformatf("GROUP clears under hresetn: %0d kept and %0d cleared, expected both outcomes", seen[0], seen[1]));
      end
    end

    // a clear with no reset still acts once
    group_clear(rng.next(), 1, "clear after the reset sweeps");
    framing_errors(link, 1);
    expect_read(REG_GROUP, {16'd1, group_fields(link, 4'hF)}, '1, "a framing error after the reset sweeps and a clear");
    drain(link, 300);
  endtask
