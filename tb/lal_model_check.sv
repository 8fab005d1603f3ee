module lal_model_check;

  import lal_line_pkg::*;
  import lal_model_pkg::*;

  int errors = 0;

  function automatic void check(bit condition, string text);
    if (!condition) begin
      errors++;
      $display("error: %s", text);
    end
  endfunction

  typedef struct {
    logic [7:0] value;
    logic control;
    logic [9:0] minus;
    logic [9:0] plus;
  } known_t;

  // code words written abcdei fghj, for RD- and RD+
  task automatic known_codes();
    known_t known[$];
    logic next_disparity;
    known.push_back('{K28_5, 1, 10'b001111_1010, 10'b110000_0101});
    known.push_back('{K28_0, 1, 10'b001111_0100, 10'b110000_1011});
    known.push_back('{K28_2, 1, 10'b001111_0101, 10'b110000_1010});
    known.push_back('{K28_3, 1, 10'b001111_0011, 10'b110000_1100});
    known.push_back('{K23_7, 1, 10'b111010_1000, 10'b000101_0111});
    known.push_back('{K27_7, 1, 10'b110110_1000, 10'b001001_0111});
    known.push_back('{K29_7, 1, 10'b101110_1000, 10'b010001_0111});
    known.push_back('{K30_7, 1, 10'b011110_1000, 10'b100001_0111});
    known.push_back('{8'hB5, 0, 10'b101010_1010, 10'b101010_1010});
    known.push_back('{8'h4A, 0, 10'b010101_0101, 10'b010101_0101});
    known.push_back('{8'h00, 0, 10'b100111_0100, 10'b011000_1011});
    known.push_back('{8'h03, 0, 10'b110001_1011, 10'b110001_0100});
    known.push_back('{8'hF1, 0, 10'b100011_0111, 10'b100011_0001});
    known.push_back('{8'hEB, 0, 10'b110100_1110, 10'b110100_1000});
    known.push_back('{8'hE7, 0, 10'b111000_1110, 10'b000111_0001});
    foreach (known[i]) begin
      check(encode_8b10b(known[i].value, known[i].control, 1'b0, next_disparity) == wire_order(known[i].minus),
            $sformatf("code of %02h (k %0d) at RD-", known[i].value, known[i].control));
      check(encode_8b10b(known[i].value, known[i].control, 1'b1, next_disparity) == wire_order(known[i].plus),
            $sformatf("code of %02h (k %0d) at RD+", known[i].value, known[i].control));
    end
  endtask

  // every code word: disparity, running disparity, uniqueness and commas
  task automatic code_properties();
    int owner[int];
    logic [9:0] code;
    logic next_disparity;
    int disparity;
    int key;
    bit comma_expected;
    for (int value = 0; value < 256; value++) begin
      for (int control = 0; control < 2; control++) begin
        if (control && !is_valid_control(value)) begin
          continue;
        end
        for (int start = 0; start < 2; start++) begin
          code = encode_8b10b(value, control, start, next_disparity);
          disparity = 2 * $countones(code) - 10;
          check(disparity == 0 || (start == 0 && disparity == 2) || (start == 1 && disparity == -2),
                $sformatf("disparity %0d of %02h k %0d from RD %0d", disparity, value, control, start));
          check(next_disparity == (disparity == 0 ? start[0] : ~start[0]),
                $sformatf("running disparity after %02h k %0d", value, control));
          check(next_disparity == disparity_after(code, start), $sformatf("disparity rule for %02h k %0d", value, control));
          key = 2 * value + control;
          if (owner.exists(code)) begin
            check(owner[code] == key, $sformatf("code %03h used by two characters", code));
          end
          owner[code] = key;
          comma_expected = control && value[4:0] == 5'd28 && (value[7:5] == 1 || value[7:5] == 5 || value[7:5] == 7);
          check(is_comma(code[6:0]) == comma_expected, $sformatf("comma in %02h k %0d", value, control));
        end
      end
    end
  endtask

  // a random stream of characters: runs of at most five, commas only where K28.5 starts
  task automatic stream_properties();
    lal_rng rng;
    lal_serializer serializer;
    line_unit_t unit;
    logic [39:0] word;
    logic previous;
    int run;
    int longest;
    rng = new(3);
    serializer = new();
    previous = 0;
    run = 0;
    longest = 0;
    for (int i = 0; i < 40000; i++) begin
      unit = '0;
      if (rng.chance(10)) begin
        unit.control = 1;
        case (rng.range(0, 5))
          0: unit.value = K28_5;
          1: unit.value = K28_3;
          2: unit.value = K27_7;
          3: unit.value = K29_7;
          4: unit.value = K28_0;
          default: unit.value = K23_7;
        endcase
      end else begin
        unit.value = rng.next();
      end
      serializer.send_symbol(unit);
      while (serializer.count >= 40) begin
        word = serializer.word();
        for (int b = 0; b < 40; b++) begin
          run = word[b] == previous ? run + 1 : 1;
          previous = word[b];
          longest = run > longest ? run : longest;
        end
      end
    end
    check(longest <= 5, $sformatf("run of %0d equal bits", longest));
    check(!serializer.comma_fault, "comma off a symbol boundary in a legal stream");
  endtask

  task automatic scrambler_round_trip();
    lal_serializer serializer;
    lal_lane_model model;
    lal_rng rng;
    line_unit_t unit;
    logic [63:0] sent[$];
    int offset;
    rng = new(5);
    for (int trial = 0; trial < 3; trial++) begin
      serializer = new();
      model = new(1, 0);
      offset = rng.range(0, 65);
      serializer.restart({rng.next(), rng.next()}, offset);
      sent.delete();
      for (int i = 0; i < 400; i++) begin
        unit = '0;
        unit.header = HEADER_DATA;
        unit.payload = {rng.next(), rng.next()};
        sent.push_back(unit.payload);
        serializer.send_block(unit);
        while (serializer.count >= 40) begin
          model.push_word(serializer.word());
        end
      end
      check(model.locked, $sformatf("no block lock at bit offset %0d", offset));
      check(model.entries.size() > 200, $sformatf("only %0d blocks after lock", model.entries.size()));
      begin
        int found;
        found = -1;
        for (int k = 0; k < sent.size(); k++) begin
          if (sent[k] == model.entries[0]) begin
            found = k;
            break;
          end
        end
        check(found >= 0, "first locked block not among those sent");
        for (int i = 0; found >= 0 && i < model.entries.size(); i++) begin
          check(model.entries[i] == sent[found + i], $sformatf("descrambled block %0d differs", i));
        end
      end
    end
  endtask

  // lanes from link to words to entries, against the link's own record of the entries
  task automatic lane_round_trip(bit coding, bit protocol, int seed);
    lal_link link;
    lal_lane_tx transmitter[4];
    lal_lane_model model[4];
    lal_rng rng;
    int matched;
    rng = new(seed);
    link = new("check", coding, protocol, coding ? 3 : 2, seed);
    link.traffic = 1;
    link.min_length = 64;
    link.max_length = 300;
    link.skip_percent = 20;
    link.first_align_after(coding ? 300 : 40);
    for (int lane = 0; lane < 4; lane++) begin
      transmitter[lane] = new(lane, seed);
      model[lane] = new(coding, protocol);
      transmitter[lane].connect(link, rng.range(0, 40), rng.range(0, coding ? 65 : 9));
    end
    for (int cycle = 0; cycle < 6000; cycle++) begin
      // faults go in once every lane is aligned or locked
      if (cycle == 1500) begin
        for (int i = 0; i < 12; i++) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (coding) begin
              link.fault_queue[lane].push_back(i % 3 == 0 ? FAULT_HEADER_IDLE : (i % 3 == 1 ? FAULT_HEADER_DATA : FAULT_TYPE_IDLE));
            end else begin
              link.fault_queue[lane].push_back(lane_fault_t'(i % 5));
            end
          end
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        model[lane].push_word(transmitter[lane].next_word());
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      int first;
      first = -1;
      for (int k = 0; k < model[lane].entries.size(); k++) begin
        if (model[lane].entry_controls[k] == 8'hFF && model[lane].entries[k][7:0] == CODE_ALIGN) begin
          first = k;
          break;
        end
      end
      check(first >= 0, $sformatf("lane %0d: no align entry", lane));
      matched = 0;
      for (int a = 0; a < link.align_beats[lane].size(); a++) begin
        int beat;
        bit same;
        beat = link.align_beats[lane][a];
        same = 1;
        for (int k = first; k < model[lane].entries.size() && beat + k - first < link.beats_end(); k++) begin
          logic [63:0] data;
          logic [7:0] control;
          for (int b = 0; b < 8; b++) begin
            int merged;
            merged = merged_byte_of(coding, lane, b);
            data[8 * b +: 8] = link.beat_data[beat + k - first][8 * merged +: 8];
            control[b] = link.beat_control[beat + k - first][merged];
          end
          if (data != model[lane].entries[k] || control != model[lane].entry_controls[k]) begin
            same = 0;
            if (a == link.align_beats[lane].size() - 1 || k > first + 4) begin
              $display("lane %0d entry %0d: model %016h/%02h link %016h/%02h", lane, k, model[lane].entries[k],
                       model[lane].entry_controls[k], data, control);
            end
            break;
          end
        end
        if (same) begin
          matched = 1;
          break;
        end
      end
      check(matched, $sformatf("lane %0d (coding %0d): entries differ from the link's record", lane, coding));
      check(model[lane].code_errors == link.code_faults[lane],
            $sformatf("lane %0d: %0d code errors decoded, %0d sent", lane, model[lane].code_errors, link.code_faults[lane]));
      check(model[lane].disparity_errors == link.disparity_faults[lane],
            $sformatf("lane %0d: %0d disparity errors decoded, %0d sent", lane, model[lane].disparity_errors,
                      link.disparity_faults[lane]));
      check(!transmitter[lane].serializer.comma_fault, $sformatf("lane %0d: comma off the boundary", lane));
    end
    $display("lane round trip coding %0d: %0d beats, %0d packets, code faults %0d, disparity faults %0d", coding,
             link.beats_end(), link.packets, link.code_faults[0], link.disparity_faults[0]);
  endtask

  // links with traffic for the scoreboard cases
  function automatic lal_link traffic_link(bit coding, int seed, int beats);
    lal_link link;
    lal_rng rng;
    rng = new(seed);
    link = new($sformatf("link%0d", seed), coding, 0, coding ? 3 : 2, seed);
    link.traffic = 1;
    link.min_length = 64;
    link.max_length = 200;
    link.first_align_after(8);
    link.align_spacing = 128;
    for (int i = 0; i < 64; i++) begin
      link.offsets.push_back(coding ? 8 * rng.range(0, 3) + 1 : rng.range(0, 31));
    end
    for (int lane = 0; lane < 4; lane++) begin
      link.attach(lane, 0);
    end
    while (link.beats_end() < beats) begin
      for (int lane = 0; lane < 4; lane++) begin
        void'(link.pull(lane));
      end
    end
    link.traffic = 0;
    while (link.beats_end() < beats + 80) begin
      for (int lane = 0; lane < 4; lane++) begin
        void'(link.pull(lane));
      end
    end
    return link;
  endfunction

  typedef enum int {
    CASE_CLEAN,
    CASE_ABSENT_ALLOWED,
    CASE_TWO_ABSENT,
    CASE_ABSENT_FORBIDDEN,
    CASE_REJOIN_EARLY,
    CASE_BYTE_FLIP,
    CASE_BEAT_DROPPED,
    CASE_PACKET_REPEATED,
    CASE_ENABLE_DROPPED,
    CASE_EOP_EARLY,
    CASE_SOP_MISSING,
    CASE_SHIFTED,
    CASE_PACKETS_SWAPPED,
    CASE_TAIL_LOST
  } case_t;

  // feeds the reference bus, changed as the case says, into a scoreboard; returns its failure count
  function automatic int scoreboard_case(case_t which, bit coding, int positions, int seed);
    lal_link link;
    lal_reference reference;
    lal_scoreboard scoreboard;
    int middle;
    int target;
    int sops[$];
    int first_beat;
    link = traffic_link(coding, seed, 700);
    reference = new(link, positions);
    first_beat = link.align_beats[0][0];
    for (int lane = 0; lane < 4; lane++) begin
      reference.present_from[lane] = first_beat;
    end
    if (which == CASE_ABSENT_ALLOWED || which == CASE_ABSENT_FORBIDDEN) begin
      reference.absent_from[2] = link.align_beats[2][1] + 37;
      reference.absent_until[2] = link.align_beats[2][2];
    end
    if (which == CASE_TWO_ABSENT) begin
      for (int lane = 1; lane < 3; lane++) begin
        reference.absent_from[lane] = link.align_beats[lane][1] + 23 + 11 * lane;
        reference.absent_until[lane] = link.align_beats[lane][2];
      end
    end
    if (which == CASE_REJOIN_EARLY) begin
      reference.absent_from[1] = link.align_beats[1][1] + 37;
      reference.absent_until[1] = link.align_beats[1][2] - 20;
    end
    reference.run(0, link.beats_end());
    scoreboard = new();
    scoreboard.rot_positions = positions;
    scoreboard.add(link);
    if (which == CASE_ABSENT_ALLOWED || which == CASE_REJOIN_EARLY) begin
      scoreboard.allow_leave(which == CASE_REJOIN_EARLY ? 1 : 2);
    end
    if (which == CASE_TWO_ABSENT) begin
      scoreboard.allow_leave(1);
      scoreboard.allow_leave(2);
    end
    foreach (reference.out_sop[i]) begin
      if (reference.out_sop[i]) begin
        sops.push_back(i);
      end
    end
    middle = reference.out_data.size() / 2;
    while (reference.out_sop[middle] || reference.out_eop[middle]) begin
      middle++;
    end
    target = sops[sops.size() / 2];
    failures = 0;
    soft_failures = 1;
    for (int i = 0; i < reference.out_data.size(); i++) begin
      logic [255:0] data;
      logic [31:0] enables;
      bit sop;
      bit eop;
      data = reference.out_data[i];
      enables = reference.out_enables[i];
      sop = reference.out_sop[i];
      eop = reference.out_eop[i];
      case (which)
        CASE_BYTE_FLIP: begin
          if (i == middle) begin
            data[8 * 5 + 2] = ~data[8 * 5 + 2];
          end
        end
        CASE_BEAT_DROPPED: begin
          if (i == middle) begin
            continue;
          end
        end
        CASE_ENABLE_DROPPED: begin
          if (i == middle) begin
            for (int b = 31; b >= 0; b--) begin
              if (enables[b]) begin
                enables[b] = 0;
                break;
              end
            end
          end
        end
        CASE_EOP_EARLY: begin
          if (i == middle) begin
            eop = 1;
          end else if (i > middle && !reference.out_sop[i] && i < sops[sops.size() - 1]) begin
            bit within_packet;
            within_packet = 1;
            for (int j = middle + 1; j <= i; j++) begin
              if (reference.out_sop[j]) begin
                within_packet = 0;
              end
            end
            if (within_packet) begin
              continue;
            end
          end
        end
        CASE_SOP_MISSING: begin
          if (i == target) begin
            sop = 0;
          end
        end
        CASE_SHIFTED: begin
          if (i == target) begin
            data = data << 8;
            enables = enables << 1;
          end
        end
        default: begin
        end
      endcase
      scoreboard.beat(data, enables, sop, eop);
      if (which == CASE_PACKET_REPEATED && eop && i > middle && i < middle + 40) begin
        int start;
        start = i;
        while (!reference.out_sop[start]) begin
          start--;
        end
        for (int j = start; j <= i; j++) begin
          scoreboard.beat(reference.out_data[j], reference.out_enables[j], reference.out_sop[j], reference.out_eop[j]);
        end
        which = CASE_CLEAN;
      end
      if (which == CASE_PACKETS_SWAPPED && eop && i > middle) begin
        // hold back the next packet and send it after the one that follows
        int next_start;
        int next_end;
        int after_end;
        next_start = i + 1;
        next_end = next_start;
        while (!reference.out_eop[next_end]) begin
          next_end++;
        end
        after_end = next_end + 1;
        while (!reference.out_eop[after_end]) begin
          after_end++;
        end
        for (int j = next_end + 1; j <= after_end; j++) begin
          scoreboard.beat(reference.out_data[j], reference.out_enables[j], reference.out_sop[j], reference.out_eop[j]);
        end
        for (int j = next_start; j <= next_end; j++) begin
          scoreboard.beat(reference.out_data[j], reference.out_enables[j], reference.out_sop[j], reference.out_eop[j]);
        end
        i = after_end;
        which = CASE_CLEAN;
      end
      if (which == CASE_TAIL_LOST && i == sops[sops.size() - 1] - 1) begin
        break;
      end
    end
    scoreboard.finish();
    soft_failures = 0;
    return failures;
  endfunction

  task automatic scoreboard_cases();
    int found;
    string label;
    case_t kind;
    for (int coding = 0; coding < 2; coding++) begin
      for (int setting = 0; setting < 3; setting++) begin
        int positions;
        positions = setting == 0 ? 32 : (setting == 1 ? 16 : 8);
        for (int which = CASE_CLEAN; which <= CASE_TAIL_LOST; which++) begin
          found = scoreboard_case(case_t'(which), coding, positions, 11 + which + 20 * setting);
          kind = case_t'(which);
          label = $sformatf("scoreboard case %s, coding %0d, %0d positions", kind.name(), coding, positions);
          if (which == CASE_CLEAN || which == CASE_ABSENT_ALLOWED || which == CASE_TWO_ABSENT) begin
            check(found == 0, $sformatf("%s: %0d failures on a correct bus", label, found));
          end else begin
            check(found > 0, $sformatf("%s: the fault went unnoticed", label));
          end
        end
      end
    end
  endtask

  // the group moves from one link to another once every lane has left the first
  function automatic int link_switch_case(bit stale_packet, int seed);
    lal_link first;
    lal_link second;
    lal_reference first_bus;
    lal_reference second_bus;
    lal_scoreboard scoreboard;
    int cut;
    first = traffic_link(1, seed, 400);
    second = traffic_link(0, seed + 1, 400);
    first_bus = new(first, 32);
    second_bus = new(second, 32);
    for (int lane = 0; lane < 4; lane++) begin
      first_bus.present_from[lane] = first.align_beats[lane][0];
      second_bus.present_from[lane] = second.align_beats[lane][1];
    end
    first_bus.run(0, first.beats_end());
    second_bus.run(0, second.beats_end());
    scoreboard = new();
    scoreboard.add(first);
    scoreboard.add(second);
    failures = 0;
    soft_failures = 1;
    cut = first_bus.out_data.size() / 2;
    while (!first_bus.out_eop[cut]) begin
      cut++;
    end
    for (int i = 0; i <= cut; i++) begin
      scoreboard.beat(first_bus.out_data[i], first_bus.out_enables[i], first_bus.out_sop[i], first_bus.out_eop[i]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      scoreboard.allow_leave(lane);
      scoreboard.forbid_leave(lane);
    end
    for (int i = 0; i < second_bus.out_data.size(); i++) begin
      scoreboard.beat(second_bus.out_data[i], second_bus.out_enables[i], second_bus.out_sop[i], second_bus.out_eop[i]);
      if (stale_packet && i == 10) begin
        for (int j = cut + 1; j < first_bus.out_data.size(); j++) begin
          scoreboard.beat(first_bus.out_data[j], first_bus.out_enables[j], first_bus.out_sop[j], first_bus.out_eop[j]);
          if (first_bus.out_eop[j]) begin
            break;
          end
        end
        stale_packet = 0;
      end
    end
    scoreboard.finish();
    soft_failures = 0;
    check(first.packets_delivered > 0 && second.packets_delivered > 0, "both links delivered packets");
    return failures;
  endfunction

  initial begin
    known_codes();
    code_properties();
    stream_properties();
    scrambler_round_trip();
    lane_round_trip(0, 0, 21);
    lane_round_trip(0, 1, 22);
    lane_round_trip(1, 0, 23);
    scoreboard_cases();
    check(link_switch_case(0, 41) == 0, "link switch: failures on a correct bus");
    check(link_switch_case(1, 41) > 0, "link switch: a stale packet of the first link went unnoticed");
    if (errors == 0) begin
      $display("MODEL CHECK PASS");
    end else begin
      $display("MODEL CHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
