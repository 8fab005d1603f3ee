package lal_model_pkg;

  import lal_line_pkg::*;

  // control codes of the lane buffer, as the lanes write them
  localparam logic [7:0] CODE_IDLE = 8'h07;
  localparam logic [7:0] CODE_START = 8'hFB;
  localparam logic [7:0] CODE_END = 8'hFD;
  localparam logic [7:0] CODE_ERROR = 8'hFE;
  localparam logic [7:0] CODE_ALIGN = 8'h7C;
  localparam logic [7:0] CODE_PAD = 8'hF7;

  // faults that a test can ask a link to put on one lane
  typedef enum int {
    FAULT_CODE_GAP,
    FAULT_DISPARITY_GAP,
    FAULT_DISPARITY_DATA,
    FAULT_UNKNOWN_GAP,
    FAULT_UNKNOWN_DATA,
    FAULT_HEADER_IDLE,
    FAULT_HEADER_DATA,
    FAULT_TYPE_IDLE,
    FAULT_LOCK,
    FAULT_ALIGN_SET,
    FAULT_HEADER_SKIP,
    FAULT_LOCK_BURST
  } lane_fault_t;

  // planned lengths of packets with no data byte: a start followed by the gap, or at once by the next start
  localparam int LENGTH_START_GAP = -1;
  localparam int LENGTH_START_START = -2;

  // how a restarted lane must come back into the group: at an align set, as a member of the beat that pops it, or
  // late, at most LATE_JOIN_LIMIT entries after the set
  localparam int JOIN_ANY = 0;
  localparam int JOIN_AT_SET = 1;
  localparam int JOIN_LATE = 2;
  localparam int LATE_JOIN_LIMIT = 39;

  int unsigned failures = 0;
  bit soft_failures = 0;

  function automatic void fail(string text);
    failures++;
    if (soft_failures) begin
      return;
    end
    $display("error: %s", text);
    $display("BENCH FAIL: %s (at %0.3f ns)", text, $realtime);
    $finish;
  endfunction

  // lane clock by rate code, ns
  function automatic real rate_period(int rate);
    case (rate)
      0: return 37.647;
      1: return 18.824;
      2: return 16.0;
      default: return 7.758;
    endcase
  endfunction

  function automatic int lane_of(bit coding, int merged_byte);
    return coding ? merged_byte / 8 : merged_byte % 4;
  endfunction

  function automatic int entry_byte_of(bit coding, int merged_byte);
    return coding ? merged_byte % 8 : merged_byte / 4;
  endfunction

  function automatic int merged_byte_of(bit coding, int lane, int entry_byte);
    return coding ? 8 * lane + entry_byte : 4 * entry_byte + lane;
  endfunction

  // the transmitter of one link: a byte stream striped over four lanes, and the entries that every lane writer
  // must produce from it, merged in group-beat order
  class lal_link;
    string name;
    bit coding;
    bit protocol;
    int rate;
    lal_rng rng;

    // traffic settings
    bit traffic;
    int min_length;
    int max_length;
    int gap_min;
    int gap_max;
    int align_spacing;
    int set_quiet;
    bit start_after_set;
    int skip_percent;
    int offsets[$];
    int lengths[$];

    // units waiting for each lane's serializer, and the last ones made for each lane
    line_unit_t pending[4][$];
    line_unit_t recent[4][$];
    bit attached[4];
    int filler_units[4];
    bit started;
    real start_time;
    int steps;

    // stream state
    int data_left;
    bit end_due;
    int gap_left;
    bit skip_due;
    bit align_request;
    int entries_since_align;
    int set_column;
    bit set_is_align;
    int packets;
    int open_packet;
    int marked_packet;
    bit first_due;
    int data_bytes;
    int hold_entries;

    // lane faults
    lane_fault_t fault_queue[4][$];
    int lock_left[4];
    int lock_burst;
    bit last_idle[4];
    int code_faults[4];
    int disparity_faults[4];
    int packet_faults;
    int fault_spacing[4];

    // writer model: the beat under construction, then the finished beats from beat_base on
    int entry_byte;
    logic [255:0] merged_data;
    logic [31:0] merged_control;
    logic [3:0] merged_align;
    logic [255:0] beat_data[$];
    logic [31:0] beat_control[$];
    int beat_base;
    int keep_from;
    int align_beats[4][$];
    // unit count and time at which the newest align set was sent
    int align_step;
    real align_time;

    // scoreboard state of each lane on this link
    bit lane_in[4];
    int last_missing[4];
    bit strict[4];
    int entry_beat[4];
    bit entry_delivered[4];
    int delivered_bytes[4];
    int joins[4];
    int leaves[4];
    int join_rule[4];
    int last_join_set[4];
    int last_join_missing[4];
    int last_join_delivered[4];
    int last_join_set_data[4];
    int left_after[4];
    int left_at[4];
    int packets_delivered;

    function new(string link_name, bit link_coding, bit link_protocol, int link_rate, int seed);
      name = link_name;
      coding = link_coding;
      protocol = link_protocol;
      rate = link_rate;
      rng = new(seed);
      traffic = 0;
      min_length = 64;
      max_length = 256;
      gap_min = coding ? 0 : 4;
      gap_max = coding ? 2 : 24;
      align_spacing = 128;
      set_quiet = 0;
      start_after_set = 0;
      skip_percent = 0;
      started = 0;
      start_time = 0.0;
      steps = 0;
      data_left = 0;
      end_due = 0;
      gap_left = 0;
      skip_due = 0;
      align_request = 0;
      entries_since_align = 0;
      set_column = 0;
      set_is_align = 0;
      packets = 0;
      open_packet = -1;
      marked_packet = -1;
      first_due = 0;
      data_bytes = 0;
      hold_entries = -1;
      packet_faults = 0;
      lock_burst = 31;
      entry_byte = 0;
      merged_data = '0;
      merged_control = '0;
      merged_align = '0;
      beat_base = 0;
      keep_from = -1;
      packets_delivered = 0;
      for (int lane = 0; lane < 4; lane++) begin
        attached[lane] = 0;
        filler_units[lane] = 0;
        lock_left[lane] = 0;
        last_idle[lane] = 0;
        code_faults[lane] = 0;
        disparity_faults[lane] = 0;
        fault_spacing[lane] = 0;
        lane_in[lane] = 0;
        last_missing[lane] = -1;
        strict[lane] = 1;
        entry_beat[lane] = -1;
        entry_delivered[lane] = 0;
        delivered_bytes[lane] = 0;
        joins[lane] = 0;
        leaves[lane] = 0;
        join_rule[lane] = JOIN_ANY;
        last_join_set[lane] = -1;
        last_join_missing[lane] = -1;
        last_join_delivered[lane] = -1;
        last_join_set_data[lane] = 0;
        left_after[lane] = -1;
        left_at[lane] = -1;
      end
    endfunction

    // first align set after this many entries, then one every align_spacing
    function void first_align_after(int entries);
      entries_since_align = align_spacing - 1 - entries;
    endfunction

    function int beats_end();
      return beat_base + beat_data.size();
    endfunction

    function int positions_end();
      return 32 * beats_end();
    endfunction

    function int next_position(int merged_byte);
      return 32 * beats_end() + merged_byte;
    endfunction

    function bit set_wanted();
      return entries_since_align >= align_spacing - 1 || align_request || skip_due;
    endfunction

    // no packet starts in the last set_quiet entries before a set, so that a restarted lane finds idles there
    function bit quiet_before_set();
      return set_quiet > 0 && entries_since_align >= align_spacing - 1 - set_quiet;
    endfunction

    function bit between_packets();
      return data_left == 0 && !end_due;
    endfunction

    function bit offset_fits(int first_data_position);
      if (offsets.size() == 0) begin
        return 1;
      end
      return first_data_position % 32 == offsets[0];
    endfunction

    function int next_length();
      if (lengths.size() > 0) begin
        return lengths.pop_front();
      end
      return rng.range(min_length, max_length);
    endfunction

    // a lane joins filler units behind the lanes already on the link, or behind the link's time if it is the first. The
    // lanes on the link have drifted from that time by their clock offsets, so a lane placed by the time alone can land
    // entries away from the skew the test asked for.
    function void attach(int lane, int filler, real now = 0.0);
      int head;
      bit found;
      if (!started) begin
        started = 1;
        start_time = now;
      end
      found = 0;
      head = 0;
      for (int other = 0; other < 4; other++) begin
        if (other != lane && attached[other] && (!found || steps - pending[other].size() + filler_units[other] > head)) begin
          head = steps - pending[other].size() + filler_units[other];
          found = 1;
        end
      end
      if (!found) begin
        head = int'((now - start_time) * (coding ? 40.0 / 66.0 : 4.0) / rate_period(rate));
      end
      filler_units[lane] = filler;
      attach_at(lane, head - filler);
    endfunction

    // the lane's next unit is unit number target of the link; units already sent to the other lanes are repeated from
    // the recent ones, and idles stand in for any older than those
    function void attach_at(int lane, int target);
      attached[lane] = 0;
      while (steps < target) begin
        advance();
      end
      attached[lane] = 1;
      pending[lane].delete();
      for (int i = target; i < steps; i++) begin
        if (i >= steps - recent[lane].size()) begin
          pending[lane].push_back(recent[lane][i - steps + recent[lane].size()]);
        end else begin
          pending[lane].push_back(idle_unit());
        end
      end
    endfunction

    // position of the lane's next unit to pull
    function int next_unit(int lane);
      return steps - pending[lane].size();
    endfunction

    // one row of blocks or one column of symbols, by coding
    function void advance();
      if (coding) begin
        row();
      end else begin
        column();
      end
    endfunction

    function void detach(int lane);
      attached[lane] = 0;
      pending[lane].delete();
    endfunction

    function line_unit_t idle_unit();
      line_unit_t unit;
      unit = '0;
      if (coding) begin
        unit.header = HEADER_CONTROL;
        unit.payload = {56'd0, TYPE_IDLE};
      end else begin
        unit.control = 1;
        unit.value = K28_5;
      end
      return unit;
    endfunction

    function line_unit_t pull(int lane);
      if (!attached[lane]) begin
        return idle_unit();
      end
      while (pending[lane].size() == 0) begin
        advance();
      end
      return pending[lane].pop_front();
    endfunction

    function void put(int lane, line_unit_t unit);
      recent[lane].push_back(unit);
      if (recent[lane].size() > 64) begin
        void'(recent[lane].pop_front());
      end
      if (attached[lane]) begin
        pending[lane].push_back(unit);
      end
    endfunction

    function void set_byte(int merged_byte, logic [7:0] value, logic control);
      merged_data[8 * merged_byte +: 8] = value;
      merged_control[merged_byte] = control;
    endfunction

    function void finish_beat();
      int beat;
      beat = beats_end();
      beat_data.push_back(merged_data);
      beat_control.push_back(merged_control);
      for (int lane = 0; lane < 4; lane++) begin
        if (merged_align[lane]) begin
          align_beats[lane].push_back(beat);
        end
      end
      if (merged_align != 0) begin
        align_step = steps;
        align_time = $realtime;
        entries_since_align = 0;
      end else begin
        entries_since_align++;
      end
      if (hold_entries > 0) begin
        hold_entries--;
      end
      merged_data = '0;
      merged_control = '0;
      merged_align = '0;
    endfunction

    function logic [7:0] random_byte();
      data_bytes++;
      return rng.next() & 8'hFF;
    endfunction

    // 8b/10b: one symbol a lane
    function void column();
      line_unit_t unit;
      logic [7:0] code;
      logic code_control;
      steps++;

      if (set_column == 0 && between_packets() && set_wanted()) begin
        set_is_align = !skip_due || entries_since_align >= align_spacing - 1 || align_request;
        if (set_is_align) begin
          if (entry_byte > 0) begin
            for (int position = entry_byte; position < 8; position++) begin
              for (int lane = 0; lane < 4; lane++) begin
                set_byte(merged_byte_of(0, lane, position), CODE_PAD, 1);
              end
            end
            finish_beat();
          end
          for (int position = 0; position < 4; position++) begin
            for (int lane = 0; lane < 4; lane++) begin
              set_byte(merged_byte_of(0, lane, position), CODE_ALIGN, 1);
            end
          end
          merged_align = 4'hF;
          entry_byte = 4;
          align_request = 0;
          // a packet starts in bytes 4 to 7 of the align entry
          if (start_after_set) begin
            gap_left = 0;
          end
          // the align entry is finished only after four more bytes, so its count restarts here
          entries_since_align = 0;
        end else begin
          skip_due = 0;
        end
        set_column = 1;
      end

      if (set_column > 0) begin
        unit = '0;
        unit.control = 1;
        unit.value = set_column == 1 ? K28_5 : (set_is_align ? K28_3 : K28_0);
        for (int lane = 0; lane < 4; lane++) begin
          put(lane, unit);
          last_idle[lane] = 0;
        end
        set_column = set_column == 4 ? 0 : set_column + 1;
        return;
      end

      for (int lane = 0; lane < 4; lane++) begin
        unit = '0;
        next_character(lane, unit, code, code_control);
        apply_symbol_fault(lane, unit, code, code_control);
        set_byte(merged_byte_of(0, lane, entry_byte), code, code_control);
        put(lane, unit);
      end
      entry_byte++;
      if (entry_byte == 8) begin
        entry_byte = 0;
        finish_beat();
      end
    endfunction

    function void next_character(int lane, inout line_unit_t unit, output logic [7:0] code, output logic code_control);
      int position;
      position = next_position(merged_byte_of(0, lane, entry_byte));
      if (data_left > 0) begin
        unit.value = random_byte();
        unit.mark = first_due ? MARK_FIRST : MARK_NONE;
        first_due = 0;
        code = unit.value;
        code_control = 0;
        data_left--;
        if (data_left == 0) begin
          end_due = 1;
        end
      end else if (end_due) begin
        unit.control = 1;
        unit.value = K29_7;
        unit.mark = open_packet == marked_packet ? MARK_END : MARK_NONE;
        code = CODE_END;
        code_control = 1;
        end_due = 0;
        gap_left = rng.range(gap_min, gap_max);
        skip_due = rng.chance(skip_percent);
      end else if (gap_left == 0 && traffic && !set_wanted() && !quiet_before_set() && offset_fits(position + 1)) begin
        unit.control = 1;
        unit.value = protocol ? K28_2 : K27_7;
        unit.mark = packets == marked_packet ? MARK_START : MARK_NONE;
        first_due = packets == marked_packet;
        code = CODE_START;
        code_control = 1;
        data_left = next_length();
        // packets with no data byte: a start then an end, the gap, or the next start
        if (data_left == 0) begin
          end_due = 1;
        end else if (data_left == LENGTH_START_GAP) begin
          gap_left = rng.range(gap_min > 0 ? gap_min : 1, gap_max > 0 ? gap_max : 1);
        end
        data_left = data_left < 0 ? 0 : data_left;
        open_packet = packets;
        packets++;
        if (offsets.size() > 0) begin
          void'(offsets.pop_front());
        end
      end else begin
        unit.control = 1;
        unit.value = K28_5;
        code = CODE_IDLE;
        code_control = 1;
        if (gap_left > 0) begin
          gap_left--;
        end
      end
    endfunction

    function void apply_symbol_fault(int lane, inout line_unit_t unit, inout logic [7:0] code, inout logic code_control);
      bit idle;
      bit in_gap;
      bit applied;
      idle = unit.control && unit.value == K28_5;
      // a gap fault needs K28.5 on both sides, so that no comma can form across it
      in_gap = idle && last_idle[lane] && gap_left >= 4 && between_packets();
      applied = 0;
      // faults of one lane stay three words apart, because the lane counts at most one error of a kind a word
      if (fault_spacing[lane] > 0) begin
        fault_spacing[lane]--;
      end else if (fault_queue[lane].size() > 0) begin
        case (fault_queue[lane][0])
          FAULT_CODE_GAP: begin
            if (in_gap) begin
              unit.fault = FAULT_CODE;
              code_faults[lane]++;
              applied = 1;
            end
          end
          FAULT_DISPARITY_GAP: begin
            if (in_gap) begin
              unit.fault = FAULT_DISPARITY;
              disparity_faults[lane]++;
              applied = 1;
            end
          end
          FAULT_DISPARITY_DATA: begin
            if (!unit.control && data_left >= 4) begin
              unit.fault = FAULT_DISPARITY;
              disparity_faults[lane]++;
              packet_faults++;
              applied = 1;
            end
          end
          FAULT_UNKNOWN_GAP: begin
            if (in_gap) begin
              unit.control = 1;
              unit.value = K28_1;
              applied = 1;
            end
          end
          FAULT_UNKNOWN_DATA: begin
            if (!unit.control && data_left >= 4) begin
              unit.control = 1;
              unit.value = K28_1;
              packet_faults++;
              applied = 1;
            end
          end
          default: begin
            void'(fault_queue[lane].pop_front());
          end
        endcase
      end
      if (applied) begin
        void'(fault_queue[lane].pop_front());
        code = CODE_ERROR;
        code_control = 1;
        fault_spacing[lane] = 12;
      end
      last_idle[lane] = idle && !applied;
    endfunction

    // 64b/66b: one block a lane
    function void row();
      line_unit_t unit;
      logic [63:0] entry;
      logic [7:0] control;
      steps++;

      // a held link sends skip sets alone, which no lane writes
      if (hold_entries == 0 && between_packets()) begin
        for (int lane = 0; lane < 4; lane++) begin
          unit = '0;
          unit.header = HEADER_CONTROL;
          unit.payload = {48'd0, 8'h1C, TYPE_ORDERED};
          put(lane, unit);
        end
        return;
      end

      if (between_packets() && set_wanted()) begin
        set_is_align = !skip_due || entries_since_align >= align_spacing - 1 || align_request;
        for (int lane = 0; lane < 4; lane++) begin
          unit = '0;
          unit.header = HEADER_CONTROL;
          unit.payload = {48'd0, set_is_align ? 8'h7C : 8'h1C, TYPE_ORDERED};
          // a skip set with a bad header is written as an error entry, so this lane runs one entry ahead
          if (!set_is_align && fault_queue[lane].size() > 0 && fault_queue[lane][0] == FAULT_HEADER_SKIP) begin
            void'(fault_queue[lane].pop_front());
            unit.header = 2'b11;
            code_faults[lane]++;
          end
          if (set_is_align) begin
            if (fault_queue[lane].size() > 0 && fault_queue[lane][0] == FAULT_ALIGN_SET) begin
              void'(fault_queue[lane].pop_front());
              unit.payload[15:8] = 8'h00;
              for (int position = 0; position < 8; position++) begin
                set_byte(merged_byte_of(1, lane, position), CODE_IDLE, 1);
              end
            end else begin
              for (int position = 0; position < 8; position++) begin
                set_byte(merged_byte_of(1, lane, position), CODE_ALIGN, 1);
              end
              merged_align[lane] = 1;
            end
          end
          put(lane, unit);
        end
        if (set_is_align) begin
          align_request = 0;
          if (start_after_set) begin
            gap_left = 0;
          end
          finish_beat();
        end else begin
          skip_due = 0;
        end
        return;
      end

      for (int lane = 0; lane < 4; lane++) begin
        next_block(lane, unit, entry, control);
        apply_block_fault(lane, unit, entry, control);
        for (int position = 0; position < 8; position++) begin
          set_byte(merged_byte_of(1, lane, position), entry[8 * position +: 8], control[position]);
        end
        put(lane, unit);
      end
      finish_beat();
    endfunction

    function void next_block(int lane, output line_unit_t unit, output logic [63:0] entry, output logic [7:0] control);
      int first_data;
      int ending;
      unit = '0;
      entry = '0;
      control = '0;
      first_data = next_position(merged_byte_of(1, lane, 1));
      if (data_left >= 8) begin
        unit.header = HEADER_DATA;
        for (int position = 0; position < 8; position++) begin
          unit.payload[8 * position +: 8] = random_byte();
        end
        entry = unit.payload;
        data_left -= 8;
        if (data_left == 0) begin
          end_due = 1;
        end
      end else if (data_left > 0 || end_due) begin
        ending = data_left;
        unit.header = HEADER_CONTROL;
        unit.mark = open_packet == marked_packet ? MARK_END : MARK_NONE;
        unit.payload[7:0] = terminate_type(ending);
        for (int position = 0; position < ending; position++) begin
          unit.payload[8 * (position + 1) +: 8] = random_byte();
          entry[8 * position +: 8] = unit.payload[8 * (position + 1) +: 8];
        end
        entry[8 * ending +: 8] = CODE_END;
        control[ending] = 1;
        for (int position = ending + 1; position < 8; position++) begin
          entry[8 * position +: 8] = CODE_IDLE;
          control[position] = 1;
        end
        data_left = 0;
        end_due = 0;
        gap_left = rng.range(gap_min, gap_max);
        skip_due = rng.chance(skip_percent);
      end else if (gap_left == 0 && traffic && !set_wanted() && !quiet_before_set() && offset_fits(first_data)) begin
        unit.header = HEADER_CONTROL;
        unit.mark = packets == marked_packet ? MARK_START : MARK_NONE;
        unit.payload[7:0] = TYPE_START;
        entry[7:0] = CODE_START;
        control[0] = 1;
        for (int position = 1; position < 8; position++) begin
          unit.payload[8 * position +: 8] = random_byte();
          entry[8 * position +: 8] = unit.payload[8 * position +: 8];
        end
        data_left = next_length() - 7;
        end_due = data_left == 0;
        open_packet = packets;
        packets++;
        if (offsets.size() > 0) begin
          void'(offsets.pop_front());
        end
      end else begin
        unit = idle_unit();
        for (int position = 0; position < 8; position++) begin
          entry[8 * position +: 8] = CODE_IDLE;
        end
        control = 8'hFF;
        if (gap_left > 0) begin
          gap_left--;
        end
      end
    endfunction

    function void apply_block_fault(int lane, inout line_unit_t unit, inout logic [63:0] entry, inout logic [7:0] control);
      bit idle;
      bit data;
      bit applied;
      idle = unit.header == HEADER_CONTROL && unit.payload[7:0] == TYPE_IDLE;
      data = unit.header == HEADER_DATA;
      applied = 0;
      if (fault_queue[lane].size() > 0) begin
        case (fault_queue[lane][0])
          FAULT_HEADER_IDLE: begin
            if (idle) begin
              unit.header = 2'b00;
              applied = 1;
            end
          end
          FAULT_HEADER_DATA: begin
            // more data follows, so the packet is split in two
            if (data && data_left >= 8) begin
              unit.header = 2'b11;
              packet_faults++;
              applied = 1;
            end
          end
          FAULT_TYPE_IDLE: begin
            if (idle) begin
              unit.payload[7:0] = 8'h55;
              applied = 1;
            end
          end
          FAULT_LOCK: begin
            if (idle) begin
              if (lock_left[lane] == 0) begin
                lock_left[lane] = 32;
              end
              unit.header = lock_left[lane] % 2 ? 2'b11 : 2'b00;
              lock_left[lane]--;
              applied = 1;
            end
          end
          // every block of the burst, whatever it carries; the test keeps sets out of it
          FAULT_LOCK_BURST: begin
            if (lock_left[lane] == 0) begin
              lock_left[lane] = lock_burst;
            end
            unit.header = lock_left[lane] % 2 ? 2'b11 : 2'b00;
            lock_left[lane]--;
            applied = 1;
          end
          FAULT_ALIGN_SET, FAULT_HEADER_SKIP: begin
          end
          default: begin
            void'(fault_queue[lane].pop_front());
          end
        endcase
      end
      if (applied) begin
        if (!(fault_queue[lane][0] inside {FAULT_LOCK, FAULT_LOCK_BURST}) || lock_left[lane] == 0) begin
          void'(fault_queue[lane].pop_front());
        end
        code_faults[lane]++;
        for (int position = 0; position < 8; position++) begin
          entry[8 * position +: 8] = CODE_ERROR;
        end
        control = 8'hFF;
      end
    endfunction

    // scoreboard access
    function void byte_at(int position, output logic [7:0] value, output logic control);
      int beat;
      int merged_byte;
      beat = position / 32 - beat_base;
      merged_byte = position % 32;
      value = beat_data[beat][8 * merged_byte +: 8];
      control = beat_control[beat][merged_byte];
    endfunction

    function int last_align(int lane, int upto_beat);
      for (int i = align_beats[lane].size() - 1; i >= 0; i--) begin
        if (align_beats[lane][i] <= upto_beat) begin
          return align_beats[lane][i];
        end
      end
      return -1;
    endfunction

    // data bytes of the lane in bytes from to 7 of its entry in the beat
    function int entry_data_bytes(int lane, int beat, int from);
      int count;
      count = 0;
      if (beat < beat_base || beat >= beats_end()) begin
        return 0;
      end
      for (int entry_byte = from; entry_byte < 8; entry_byte++) begin
        count += !beat_control[beat - beat_base][merged_byte_of(coding, lane, entry_byte)];
      end
      return count;
    endfunction

    function void trim(int beat);
      while (beat_base < beat && beat_data.size() > 0 && (keep_from < 0 || beat_base < keep_from)) begin
        void'(beat_data.pop_front());
        void'(beat_control.pop_front());
        beat_base++;
      end
    endfunction

    // framing errors that the group counts over [from_beat, upto_beat): one at most a beat, with every lane present
    // or with the bytes of lane absent in beats [gone, back)
    function int framing_beats(int from_beat, int upto_beat, int absent = -1, int gone = 0, int back = 0);
      logic [7:0] value;
      logic control;
      bit open;
      bit event_in_beat;
      int count;
      open = 0;
      count = 0;
      for (int beat = from_beat; beat < upto_beat && beat < beats_end(); beat++) begin
        event_in_beat = 0;
        for (int merged_byte = 0; merged_byte < 32; merged_byte++) begin
          if (lane_of(coding, merged_byte) == absent && beat >= gone && beat < back) begin
            continue;
          end
          byte_at(32 * beat + merged_byte, value, control);
          if (!control) begin
            event_in_beat |= !open;
            open = 1;
          end else if (value == CODE_START) begin
            event_in_beat |= open;
            open = 1;
          end else if (value == CODE_END) begin
            open = 0;
          end else begin
            event_in_beat |= open;
            open = 0;
          end
        end
        count += event_in_beat;
      end
      return count;
    endfunction

    function int data_count(int lane);
      return delivered_bytes[lane];
    endfunction
  endclass

  // one lane of the transmitter and its SerDes, at word level
  class lal_lane_tx;
    int lane;
    lal_link link;
    lal_serializer serializer;
    lal_rng rng;
    logic [1:0] watch;
    int watch_words;
    int watch_left;
    bit watch_hit;
    int writer_entries;
    int writer_fill;
    bit writer_held;
    int writer_set_left;

    function new(int lane_index, int seed);
      lane = lane_index;
      link = null;
      serializer = new();
      rng = new(seed * 7 + lane_index);
      watch = MARK_NONE;
      watch_words = 0;
      watch_left = 0;
      watch_hit = 0;
      writer_entries = 0;
      writer_fill = 0;
      writer_held = 0;
      writer_set_left = 0;
    endfunction

    // the lane writer's entry count, from the units sent (faults aside)
    function void count_entry(line_unit_t unit);
      if (link.coding) begin
        if (!(unit.header == HEADER_CONTROL && unit.payload[7:0] == TYPE_ORDERED && unit.payload[15:8] == 8'h1C)) begin
          writer_entries++;
        end
        return;
      end
      if (writer_set_left > 0) begin
        writer_set_left--;
        return;
      end
      if (writer_held) begin
        writer_held = 0;
        if (unit.control && (unit.value == K28_3 || unit.value == K28_0)) begin
          if (unit.value == K28_3) begin
            writer_entries += writer_fill > 0 ? 1 : 0;
            writer_fill = 4;
          end
          writer_set_left = 2;
          return;
        end
        count_byte();
      end
      if (unit.control && unit.value == K28_5) begin
        writer_held = 1;
        return;
      end
      count_byte();
    endfunction

    function void count_byte();
      writer_fill++;
      if (writer_fill == 8) begin
        writer_fill = 0;
        writer_entries++;
      end
    endfunction

    function void connect(lal_link next, int skew_units, int bit_offset, real now = 0.0);
      if (link != null) begin
        link.detach(lane);
      end
      link = next;
      link.attach(lane, skew_units, now);
      serializer.restart({rng.next(), rng.next()}, bit_offset);
      writer_fill = 0;
      writer_held = 0;
      writer_set_left = 0;
    endfunction

    // exactly this many entries behind the reference lane (ahead if negative), to the bit. It is called just after an
    // edge of both lane clocks, which run in phase, so the two next words are sent together.
    function void connect_behind(lal_lane_tx reference, int entries);
      int unit_bits;
      int start;
      int target;
      if (link != null) begin
        link.detach(lane);
      end
      link = reference.link;
      unit_bits = link.coding ? 66 : 10;
      start = link.next_unit(reference.lane) * unit_bits - reference.serializer.count - entries * (link.coding ? 1 : 8) * unit_bits;
      target = (start + unit_bits - 1) / unit_bits;
      link.filler_units[lane] = link.filler_units[reference.lane] + entries * (link.coding ? 1 : 8);
      link.attach_at(lane, target);
      serializer.restart({rng.next(), rng.next()}, target * unit_bits - start);
      writer_fill = 0;
      writer_held = 0;
      writer_set_left = 0;
    endfunction

    // the lane's line carries no stream: its word alternates and holds no comma
    function void disconnect();
      if (link != null) begin
        link.detach(lane);
      end
      link = null;
    endfunction

    // a watched mark stops the clock before the word that holds it, or watch_words words after that word
    function logic [39:0] next_word();
      line_unit_t unit;
      if (watch_left > 0) begin
        watch_left--;
        watch_hit = watch_left == 0;
      end
      if (link == null) begin
        return {20{2'b01}};
      end
      while (serializer.count < 40) begin
        unit = link.pull(lane);
        if (watch != MARK_NONE && unit.mark == watch) begin
          watch_hit = watch_words == 0;
          watch_left = watch_words;
          watch = MARK_NONE;
        end
        if (link.coding) begin
          serializer.send_block(unit);
        end else begin
          serializer.send_symbol(unit);
        end
        count_entry(unit);
      end
      if (serializer.comma_fault) begin
        fail($sformatf("bench fault: lane %0d sent a comma off the symbol boundary", lane));
      end
      return serializer.word();
    endfunction
  endclass

  // checks the packet bus against the links' merged streams
  class lal_scoreboard;
    lal_link links[$];
    int current;
    int rot_positions;
    int cursor;
    bit open;
    int window;
    int first_position;
    int last_position;
    int closed_at;
    bit ended_by_control;
    int tentative_position[$];
    int tentative_lane[$];
    int tentative_beat[$];
    int held_position[$];
    bit rearm[4];
    int beats;
    int packets;
    int bytes;
    int first_offsets[32];

    function new();
      current = -1;
      rot_positions = 32;
      cursor = 0;
      open = 0;
      window = 0;
      first_position = 0;
      last_position = -1;
      closed_at = -1;
      ended_by_control = 0;
      beats = 0;
      packets = 0;
      bytes = 0;
      for (int lane = 0; lane < 4; lane++) begin
        rearm[lane] = 0;
      end
      for (int offset = 0; offset < 32; offset++) begin
        first_offsets[offset] = 0;
      end
    endfunction

    function void add(lal_link link);
      links.push_back(link);
    endfunction

    // a disturbed lane may leave every link's group; the strict check returns once it has rejoined
    function void allow_leave(int lane);
      foreach (links[i]) begin
        links[i].strict[lane] = 0;
      end
      rearm[lane] = 0;
    endfunction

    function void forbid_leave(int lane);
      rearm[lane] = 1;
    endfunction

    function void delivered(lal_link link, int lane, int beat);
      if (link.entry_beat[lane] == beat && !link.entry_delivered[lane]) begin
        fail($sformatf("%s: entry %0d of lane %0d is only partly delivered", link.name, beat, lane));
      end
      link.entry_beat[lane] = beat;
      link.entry_delivered[lane] = 1;
      if (!link.lane_in[lane]) begin
        check_join(link, lane, beat);
        link.lane_in[lane] = 1;
        link.joins[lane]++;
        // a beat of a link the lane has since left can still come out of the rotator, where its end waited for the
        // next present byte: only the link the lane is on now may make it strict again
        if (rearm[lane] && link.attached[lane]) begin
          link.strict[lane] = 1;
          rearm[lane] = 0;
        end
      end
      link.delivered_bytes[lane]++;
    endfunction

    // A lane that joins at a set delivers every byte after it, in 8b/10b from byte 4 of its align entry. A late joiner
    // delivers from the P-th entry after its align entry, P at most LATE_JOIN_LIMIT, and the entries before are lost to it. From the
    // bus alone a late join with P of 1 looks like a set join that lost the align entry's bytes, so a test that knows
    // the kind of join sets join_rule.
    function void check_join(lal_link link, int lane, int beat);
      int set_beat;
      int missing_beat;
      set_beat = link.last_align(lane, beat);
      missing_beat = link.last_missing[lane];
      if (set_beat < 0 || missing_beat >= set_beat + LATE_JOIN_LIMIT) begin
        fail($sformatf("%s: lane %0d is back at beat %0d with its bytes missing at beat %0d, which is not within %0d entries after an align set (last set at beat %0d)",
                       link.name, lane, beat, missing_beat, LATE_JOIN_LIMIT, set_beat));
      end
      if (link.join_rule[lane] == JOIN_AT_SET && missing_beat >= set_beat) begin
        fail($sformatf("%s: lane %0d joined at the align set of beat %0d, but its data at beat %0d is missing (a lane that joins at a set delivers every byte after it)",
                       link.name, lane, set_beat, missing_beat));
      end
      if (link.join_rule[lane] == JOIN_LATE && missing_beat < set_beat) begin
        fail($sformatf("%s: lane %0d was to join late, but it delivered its entries from the align set of beat %0d on",
                       link.name, lane, set_beat));
      end
      link.join_rule[lane] = JOIN_ANY;
      link.last_join_set[lane] = set_beat;
      link.last_join_missing[lane] = missing_beat;
      link.last_join_delivered[lane] = beat;
      link.last_join_set_data[lane] = link.entry_data_bytes(lane, set_beat, 4);
    endfunction

    function void missing(lal_link link, int lane, int beat);
      if (link.entry_beat[lane] == beat && link.entry_delivered[lane]) begin
        fail($sformatf("%s: entry %0d of lane %0d is only partly delivered", link.name, beat, lane));
      end
      if (link.lane_in[lane]) begin
        link.left_after[lane] = link.entry_beat[lane];
        link.left_at[lane] = beat;
      end
      link.entry_beat[lane] = beat;
      link.entry_delivered[lane] = 0;
      if (link.lane_in[lane]) begin
        if (link.strict[lane]) begin
          fail($sformatf("%s: data of lane %0d lost at beat %0d while the lane kept running", link.name, lane, beat));
        end
        link.lane_in[lane] = 0;
        link.leaves[lane]++;
      end
      link.last_missing[lane] = beat;
    endfunction

    // every data byte in [from, upto) that was not delivered
    function bit skip_range(lal_link link, int from, int upto);
      logic [7:0] value;
      logic control;
      bit control_seen;
      control_seen = 0;
      for (int position = from; position < upto; position++) begin
        link.byte_at(position, value, control);
        if (control) begin
          // an align byte always separates packets: a group forms or is joined only at a set, between packets
          control_seen |= link.lane_in[lane_of(link.coding, position % 32)] || value == CODE_ALIGN;
        end else begin
          missing(link, lane_of(link.coding, position % 32), position / 32);
        end
      end
      return control_seen;
    endfunction

    function bit fits_at(lal_link link, int candidate, logic [255:0] data, logic [31:0] enables, int landing);
      logic [7:0] value;
      logic control;
      int ending;
      bit closed;
      ending = link.positions_end();
      closed = 0;
      for (int bus_byte = landing; bus_byte < 32; bus_byte++) begin
        int position;
        position = candidate - landing + bus_byte;
        if (position >= ending) begin
          if (enables[bus_byte]) begin
            return 0;
          end
          continue;
        end
        link.byte_at(position, value, control);
        if (control && link.lane_in[lane_of(link.coding, position % 32)] && link.entry_beat[lane_of(link.coding, position % 32)] ==
            position / 32 && link.entry_delivered[lane_of(link.coding, position % 32)]) begin
          closed = 1;
        end
        if (enables[bus_byte] && (control || closed || value !== data[8 * bus_byte +: 8])) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // the few bytes of a short first beat can match several places: a place is passed over where its own entry would be
    // partly delivered, or where its lane is out and cannot join
    function bit can_start(lal_link link, int from, int candidate);
      logic [7:0] value;
      logic control;
      int lane;
      int missing_beat;
      int set_beat;
      lane = lane_of(link.coding, candidate % 32);
      missing_beat = -1;
      for (int position = from; position < candidate; position++) begin
        if (lane_of(link.coding, position % 32) != lane) begin
          continue;
        end
        link.byte_at(position, value, control);
        if (!control) begin
          if (position / 32 == candidate / 32) begin
            return 0;
          end
          missing_beat = position / 32;
        end
      end
      if (link.lane_in[lane] && missing_beat < 0) begin
        return 1;
      end
      if (missing_beat < 0) begin
        missing_beat = link.last_missing[lane];
      end
      set_beat = link.last_align(lane, candidate / 32);
      return set_beat >= 0 && missing_beat < set_beat + LATE_JOIN_LIMIT;
    endfunction

    // an out lane can be back after its last set, and its control bytes then end a packet
    function bit may_rejoin(lal_link link, int lane, int beat);
      int set_beat;
      set_beat = link.last_align(lane, beat);
      return set_beat >= 0 && link.last_missing[lane] < set_beat + LATE_JOIN_LIMIT;
    endfunction

    function bit find_start(logic [255:0] data, logic [31:0] enables);
      int landing;
      int step;
      int from;
      logic [7:0] value;
      logic control;
      landing = 0;
      while (!enables[landing]) begin
        landing++;
      end
      step = 32 / rot_positions;
      for (int index = current < 0 ? 0 : current; index < links.size(); index++) begin
        from = index == current ? cursor : 32 * links[index].beat_base;
        for (int candidate = from; candidate < links[index].positions_end(); candidate++) begin
          links[index].byte_at(candidate, value, control);
          if (control || (candidate % 32) % step != landing || value !== data[8 * landing +: 8]) begin
            continue;
          end
          if (!fits_at(links[index], candidate, data, enables, landing) || !can_start(links[index], from, candidate)) begin
            continue;
          end
          if (index != current) begin
            retire();
            current = index;
            cursor = from;
            last_position = -1;
          end
          if (!skip_range(links[current], cursor, candidate) && last_position >= 0 && !ended_by_control) begin
            fail($sformatf("%s: a packet starts at position %0d with no control byte since the previous one ended at %0d",
                           links[current].name, candidate, last_position));
          end
          first_position = candidate;
          window = candidate - landing;
          first_offsets[candidate % 32]++;
          return 1;
        end
      end
      fail($sformatf("a packet starts with bytes that match no data sent after the last delivered byte (first enabled byte %0d = %02h)",
                     landing, data[8 * landing +: 8]));
      return 0;
    endfunction

    // the data left on the group's link is lost from here on
    function void retire();
      if (current >= 0) begin
        void'(skip_range(links[current], cursor, links[current].positions_end()));
        cursor = links[current].positions_end();
      end
    endfunction

    function void check_window(logic [255:0] data, logic [31:0] enables);
      lal_link link;
      logic [7:0] value;
      logic control;
      int ending;
      link = links[current];
      ending = link.positions_end();
      for (int bus_byte = 0; bus_byte < 32; bus_byte++) begin
        int position;
        int lane;
        position = window + bus_byte;
        if (position < first_position) begin
          if (enables[bus_byte]) begin
            fail($sformatf("%s: byte enable %0d is set below the first data byte", link.name, bus_byte));
          end
          continue;
        end
        if (position >= ending) begin
          if (enables[bus_byte]) begin
            fail($sformatf("%s: bus byte %0d carries a byte that was never sent (position %0d)", link.name, bus_byte, position));
          end
          continue;
        end
        link.byte_at(position, value, control);
        lane = lane_of(link.coding, position % 32);
        if (control) begin
          if (enables[bus_byte]) begin
            fail($sformatf("%s: control byte %02h at position %0d delivered on bus byte %0d", link.name, value, position, bus_byte));
          end
          // a control byte closes the packet only if its lane is present; a lane not yet seen in this beat closes it
          // tentatively, and a later data byte of the packet shows that the lane had left. A present lane's control
          // byte after a tentative one, with no data byte delivered between, confirms the first tentative close,
          // because the packet had already ended there and the next one can start before this byte.
          if (closed_at < 0 && position > first_position && (link.lane_in[lane] || may_rejoin(link, lane, position / 32))) begin
            if (link.entry_beat[lane] == position / 32 && link.entry_delivered[lane]) begin
              closed_at = tentative_position.size() > 0 ? tentative_position[0] : position;
            end else begin
              tentative_position.push_back(position);
              tentative_lane.push_back(lane);
              tentative_beat.push_back(position / 32);
            end
          end
          continue;
        end
        if (closed_at >= 0) begin
          if (enables[bus_byte]) begin
            fail($sformatf("%s: bus byte %0d carries position %0d, after the control byte at %0d that ends the packet",
                           link.name, bus_byte, position, closed_at));
          end
          continue;
        end
        if (tentative_position.size() > 0) begin
          if (!enables[bus_byte]) begin
            held_position.push_back(position);
            continue;
          end
          foreach (tentative_lane[i]) begin
            missing(link, tentative_lane[i], tentative_beat[i]);
          end
          foreach (held_position[i]) begin
            missing(link, lane_of(link.coding, held_position[i] % 32), held_position[i] / 32);
          end
          tentative_position.delete();
          tentative_lane.delete();
          tentative_beat.delete();
          held_position.delete();
        end
        if (enables[bus_byte]) begin
          if (data[8 * bus_byte +: 8] !== value) begin
            fail($sformatf("%s: bus byte %0d is %02h, expected %02h (position %0d, lane %0d, beat %0d)",
                           link.name, bus_byte, data[8 * bus_byte +: 8], value, position, lane, position / 32));
          end
          delivered(link, lane, position / 32);
          last_position = position;
          bytes++;
        end else begin
          missing(link, lane, position / 32);
        end
      end
    endfunction

    function void beat(logic [255:0] data, logic [31:0] enables, logic sop, logic eop);
      beats++;
      if (enables == 0) begin
        fail("a beat with no enabled byte was sent");
        return;
      end
      if (sop) begin
        if (open) begin
          fail("a start of packet arrived while the previous packet had no end");
        end
        if (!find_start(data, enables)) begin
          return;
        end
        open = 1;
        closed_at = -1;
        tentative_position.delete();
        tentative_lane.delete();
        tentative_beat.delete();
        held_position.delete();
        packets++;
        links[current].packets_delivered++;
      end else if (!open) begin
        fail("a beat arrived outside a packet");
        return;
      end
      check_window(data, enables);
      window += 32;
      if (eop) begin
        open = 0;
        if (closed_at < 0 && tentative_position.size() > 0) begin
          closed_at = tentative_position[0];
        end
        ended_by_control = closed_at >= 0;
        if (closed_at >= 0) begin
          cursor = closed_at;
        end else begin
          cursor = window < links[current].positions_end() ? window : links[current].positions_end();
        end
        trim();
      end
    endfunction

    function void trim();
      int keep;
      keep = last_position < cursor ? last_position : cursor;
      if (keep > 64) begin
        links[current].trim(keep / 32 - 1);
      end
    endfunction

    // a core reset withdraws the packet on the bus; its later bytes are lost with the lanes
    function void abort();
      // the withdrawn beat can leave an entry's bytes half delivered, which is no fault here
      foreach (links[i]) begin
        for (int lane = 0; lane < 4; lane++) begin
          links[i].entry_beat[lane] = -1;
        end
      end
      if (open) begin
        open = 0;
        ended_by_control = 1;
        if (current >= 0) begin
          cursor = window < links[current].positions_end() ? window : links[current].positions_end();
        end
      end
    endfunction

    // after traffic has drained: nothing may be left undelivered by a running lane
    function void finish();
      if (open) begin
        fail("the last packet never ended");
      end
      retire();
    endfunction
  endclass


  // the lane from its SerDes word to its buffer entries, bit by bit, for checking the transmitter
  class lal_lane_model;
    bit coding;
    bit protocol;

    // 8b/10b
    logic [6:0] window;
    logic [9:0] symbol;
    int fill;
    bit aligned;
    logic disparity;
    logic [8:0] table_minus[int];
    logic [8:0] table_plus[int];
    logic [8:0] held[$];
    int set_left;

    // 64b/66b
    logic [65:0] block;
    int block_fill;
    bit slip;
    bit locked;
    int valid_run;
    int window_blocks;
    int window_invalid;
    logic [57:0] descrambler;

    // writer
    logic [63:0] entry;
    logic [7:0] entry_control;
    int entry_fill;
    logic [63:0] entries[$];
    logic [7:0] entry_controls[$];
    int code_errors;
    int disparity_errors;

    function new(bit lane_coding, bit lane_protocol);
      logic next_disparity;
      logic [9:0] code;
      coding = lane_coding;
      protocol = lane_protocol;
      window = '0;
      symbol = '0;
      fill = 0;
      aligned = 0;
      disparity = 0;
      set_left = 0;
      block = '0;
      block_fill = 0;
      slip = 0;
      locked = 0;
      valid_run = 0;
      window_blocks = 0;
      window_invalid = 0;
      descrambler = '0;
      entry = '0;
      entry_control = '0;
      entry_fill = 0;
      code_errors = 0;
      disparity_errors = 0;
      for (int value = 0; value < 256; value++) begin
        for (int control = 0; control < 2; control++) begin
          if (control && !is_valid_control(value)) begin
            continue;
          end
          code = encode_8b10b(value, control, 1'b0, next_disparity);
          table_minus[code] = {control[0], value[7:0]};
          code = encode_8b10b(value, control, 1'b1, next_disparity);
          table_plus[code] = {control[0], value[7:0]};
        end
      end
    endfunction

    function void push_word(logic [39:0] word);
      for (int i = 0; i < 40; i++) begin
        if (coding) begin
          push_block_bit(word[i]);
        end else begin
          push_symbol_bit(word[i]);
        end
      end
    endfunction

    function void push_symbol_bit(logic value);
      window = {value, window[6:1]};
      if (is_comma(window)) begin
        symbol = '0;
        symbol[6:0] = window;
        fill = 7;
        aligned = 1;
        return;
      end
      symbol[fill] = value;
      fill++;
      if (fill == 10) begin
        fill = 0;
        if (aligned) begin
          decode_symbol(symbol);
        end
      end
    endfunction

    function void decode_symbol(logic [9:0] code);
      logic [8:0] character;
      bit error;
      error = 0;
      if (disparity == 0 && table_minus.exists(code)) begin
        character = table_minus[code];
      end else if (disparity == 1 && table_plus.exists(code)) begin
        character = table_plus[code];
      end else if (table_minus.exists(code) || table_plus.exists(code)) begin
        disparity_errors++;
        error = 1;
      end else begin
        code_errors++;
        error = 1;
      end
      disparity = disparity_after(code, disparity);
      if (error) begin
        character = {1'b1, 8'h00};
        ordered(character, 1);
      end else begin
        ordered(character, 0);
      end
    endfunction

    // ordered sets are recognised from their first two symbols
    function void ordered(logic [8:0] character, bit error);
      if (set_left > 0) begin
        set_left--;
        return;
      end
      if (held.size() > 0) begin
        if (!error && character == {1'b1, K28_3}) begin
          held.delete();
          align_entry();
          set_left = 2;
          return;
        end
        if (!error && character == {1'b1, K28_0}) begin
          held.delete();
          set_left = 2;
          return;
        end
        write_byte(CODE_IDLE, 1);
        held.delete();
      end
      if (!error && character == {1'b1, K28_5}) begin
        held.push_back(character);
        return;
      end
      if (error) begin
        write_byte(CODE_ERROR, 1);
      end else if (!character[8]) begin
        write_byte(character[7:0], 0);
      end else if (character[7:0] == K27_7 || (protocol && character[7:0] == K28_2)) begin
        write_byte(CODE_START, 1);
      end else if (character[7:0] == K29_7) begin
        write_byte(CODE_END, 1);
      end else begin
        write_byte(CODE_ERROR, 1);
      end
    endfunction

    function void write_byte(logic [7:0] value, logic control);
      entry[8 * entry_fill +: 8] = value;
      entry_control[entry_fill] = control;
      entry_fill++;
      if (entry_fill == 8) begin
        write_entry();
      end
    endfunction

    function void write_entry();
      entries.push_back(entry);
      entry_controls.push_back(entry_control);
      entry = '0;
      entry_control = '0;
      entry_fill = 0;
    endfunction

    function void align_entry();
      if (entry_fill > 0) begin
        while (entry_fill > 0) begin
          write_byte(CODE_PAD, 1);
        end
      end
      for (int i = 0; i < 4; i++) begin
        write_byte(CODE_ALIGN, 1);
      end
    endfunction

    function void push_block_bit(logic value);
      if (slip) begin
        slip = 0;
        return;
      end
      block[block_fill] = value;
      block_fill++;
      if (block_fill == 66) begin
        block_fill = 0;
        take_block(block);
      end
    endfunction

    function void take_block(logic [65:0] received);
      logic [63:0] payload;
      bit valid;
      logic in_bit;
      valid = received[1:0] == HEADER_DATA || received[1:0] == HEADER_CONTROL;
      for (int n = 0; n < 64; n++) begin
        in_bit = received[n + 2];
        payload[n] = in_bit ^ descrambler[38] ^ descrambler[57];
        descrambler = {descrambler[56:0], in_bit};
      end
      if (!locked) begin
        if (!valid) begin
          valid_run = 0;
          slip = 1;
          return;
        end
        valid_run++;
        if (valid_run == 64) begin
          locked = 1;
          window_blocks = 0;
          window_invalid = 0;
        end
        return;
      end
      window_blocks++;
      if (!valid) begin
        window_invalid++;
        code_errors++;
        if (window_invalid == 16) begin
          locked = 0;
          valid_run = 0;
          return;
        end
        block_entry(64'hFEFE_FEFE_FEFE_FEFE, 8'hFF);
      end else begin
        decode_block(received[1:0], payload);
      end
      if (window_blocks == 64) begin
        window_blocks = 0;
        window_invalid = 0;
      end
    endfunction

    function void block_entry(logic [63:0] data, logic [7:0] control);
      entries.push_back(data);
      entry_controls.push_back(control);
    endfunction

    function void decode_block(logic [1:0] header, logic [63:0] payload);
      logic [63:0] data;
      logic [7:0] control;
      int ending;
      data = '0;
      control = '0;
      if (header == HEADER_DATA) begin
        block_entry(payload, 8'h00);
        return;
      end
      case (payload[7:0])
        TYPE_IDLE: begin
          for (int i = 0; i < 8; i++) begin
            data[8 * i +: 8] = payload[8 + 7 * i +: 7] == 0 ? CODE_IDLE : CODE_ERROR;
          end
          block_entry(data, 8'hFF);
        end
        TYPE_START: begin
          data = {payload[63:8], CODE_START};
          block_entry(data, 8'h01);
        end
        TYPE_ORDERED: begin
          if (payload[15:8] == 8'h7C) begin
            block_entry({8{CODE_ALIGN}}, 8'hFF);
          end else if (payload[15:8] != 8'h1C) begin
            block_entry({8{CODE_IDLE}}, 8'hFF);
          end
        end
        8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: begin
          for (ending = 0; ending < 8; ending++) begin
            if (terminate_type(ending) == payload[7:0]) begin
              break;
            end
          end
          for (int i = 0; i < 8; i++) begin
            if (i < ending) begin
              data[8 * i +: 8] = payload[8 * (i + 1) +: 8];
            end else begin
              data[8 * i +: 8] = i == ending ? CODE_END : CODE_IDLE;
              control[i] = 1;
            end
          end
          block_entry(data, control);
        end
        default: begin
          code_errors++;
          block_entry({8{CODE_ERROR}}, 8'hFF);
        end
      endcase
    endfunction
  endclass

  // the bus that a correct design delivers from a link, for lanes present between given beats
  class lal_reference;
    lal_link link;
    int rot_positions;
    int present_from[4];
    int absent_from[4];
    int absent_until[4];
    logic [255:0] out_data[$];
    logic [31:0] out_enables[$];
    bit out_sop[$];
    bit out_eop[$];
    int framing_errors;

    function new(lal_link source, int positions);
      link = source;
      rot_positions = positions;
      framing_errors = 0;
      for (int lane = 0; lane < 4; lane++) begin
        present_from[lane] = 0;
        absent_from[lane] = -1;
        absent_until[lane] = -1;
      end
    endfunction

    function bit present(int lane, int beat);
      if (beat < present_from[lane]) begin
        return 0;
      end
      return !(beat >= absent_from[lane] && beat < absent_until[lane]);
    endfunction

    function void run(int from_beat, int upto_beat);
      logic [7:0] value;
      logic control;
      bit in_packet;
      bit after_start;
      bit first;
      int window;
      logic [255:0] data;
      logic [31:0] enables;
      in_packet = 0;
      after_start = 0;
      first = 0;
      window = 0;
      data = '0;
      enables = '0;
      for (int position = 32 * from_beat; position < 32 * upto_beat; position++) begin
        if (!present(lane_of(link.coding, position % 32), position / 32)) begin
          continue;
        end
        link.byte_at(position, value, control);
        if (in_packet && position >= window + 32) begin
          emit(data, enables, first, 0);
          first = 0;
          data = '0;
          enables = '0;
          while (position >= window + 32) begin
            window += 32;
          end
        end
        if (control) begin
          if (in_packet) begin
            if (value != CODE_END) begin
              framing_errors++;
            end
            emit(data, enables, first, 1);
            data = '0;
            enables = '0;
            in_packet = 0;
          end
          after_start = value == CODE_START;
          continue;
        end
        if (!in_packet) begin
          if (!after_start) begin
            framing_errors++;
          end
          in_packet = 1;
          first = 1;
          window = position - (position % 32) % (32 / rot_positions);
        end
        after_start = 0;
        data[8 * (position - window) +: 8] = value;
        enables[position - window] = 1;
      end
    endfunction

    function void emit(logic [255:0] data, logic [31:0] enables, bit sop, bit eop);
      if (enables == 0) begin
        // an end with nothing left in its window marks the beat before
        if (eop && out_eop.size() > 0) begin
          out_eop[out_eop.size() - 1] = 1;
        end
        return;
      end
      out_data.push_back(data);
      out_enables.push_back(enables);
      out_sop.push_back(sop);
      out_eop.push_back(eop);
    endfunction
  endclass

endpackage
