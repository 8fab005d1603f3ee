  localparam int PACING_MARGIN = 5;
  localparam int PACING_BACKLOG = 24;

  // every cycle with pkt_ready high while a round counts: 0 no beat, 1 a beat, 2 a first or last beat. The
  // sampler is a process of the module rather than one forked from the round, because a fork inside the task
  // makes Verilator inline the whole test into one function that takes the C++ compiler over half an hour.
  bit pacing_counting;
  int pacing_beats[$];

  always @(posedge clk_core) begin
    if (pacing_counting && pkt_ready) begin
      pacing_beats.push_back(!pkt_valid ? 0 : (pkt_sop || pkt_eop ? 2 : 1));
    end
  end

  // a backlog in every lane buffer, then the sink low in single cycles gap cycles apart. Inside a packet the group
  // beats carry no control byte, so the only skipped read is the one of each hold cycle, which the sink's own low
  // cycle absorbs, and the bus must take a beat in every cycle with pkt_ready high.
  task automatic pacing_round(lal_link link, int gap);
    logic [31:0] value;
    int least;
    int inner;
    int bubbles;
    longint start;

    // backlog
    ready_gap = 0;
    ready_low = 1;
    ready_pulse = 0;
    cycles(280);
    ready_low = 0;
    ready_gap = gap;
    cycles(60);

    start = core_cycles;
    pacing_beats.delete();
    pacing_counting = 1;
    least = 256;
    do begin
      int lowest;
      lowest = 256;
      for (int lane = 0; lane < 4; lane++) begin
        reg_read(lane_status(lane), value);
        lowest = value[24:16] < lowest ? value[24:16] : lowest;
      end
      if (least == 256 && lowest < PACING_BACKLOG) begin
        fail($sformatf("read pacing, sink low every %0d cycles: a lane holds only %0d entries at the start", gap, lowest));
      end
      least = lowest;
    end while (least >= PACING_BACKLOG);
    pacing_counting = 0;
    ready_gap = 0;

    // the read skipped for a group beat with a control byte is the third after its own, so with a second rotator
    // step its gap reaches the bus within four beats of the first or last beat; gaps that close are not judged
    inner = 0;
    bubbles = 0;
    foreach (pacing_beats[i]) begin
      if (pacing_beats[i] == 1) begin
        inner++;
      end else if (pacing_beats[i] == 0 && !pacing_near_boundary(pacing_beats, i)) begin
        bubbles++;
      end
    end
    note($sformatf("read pacing, sink low every %0d cycles: %0d cycles with a backlog, %0d inner beats, %0d inner cycles without a beat",
                   gap, core_cycles - start, inner, bubbles));
    if (inner < 200) begin
      fail($sformatf("read pacing, sink low every %0d cycles: only %0d inner beats while the lanes held a backlog", gap, inner));
    end
    if (bubbles != 0) begin
      fail($sformatf("read pacing, sink low every %0d cycles: %0d cycles with pkt_ready high inside packets carry no beat while every lane holds a backlog",
                     gap, bubbles));
    end
    cycles(300);
  endtask

  // the beats within PACING_MARGIN either side, or the start or end of the record, hold a first or last beat
  function automatic bit pacing_near_boundary(ref int ready_beats[$], input int index);
    int seen;
    seen = 0;
    for (int i = index - 1; seen < PACING_MARGIN; i--) begin
      if (i < 0 || ready_beats[i] == 2) begin
        return 1;
      end
      seen += ready_beats[i];
    end
    seen = 0;
    for (int i = index + 1; seen < PACING_MARGIN; i++) begin
      if (i >= ready_beats.size() || ready_beats[i] == 2) begin
        return 1;
      end
      seen += ready_beats[i];
    end
    return 0;
  endfunction

  task automatic pacing_backlog(lal_link link);
    note("long packets from a backlog under single-cycle sink gaps");
    link.min_length = 1500;
    link.max_length = 2048;
    link.gap_min = 0;
    link.gap_max = 0;
    for (int gap = 6; gap <= 8; gap++) begin
      pacing_round(link, gap);
    end
  endtask
