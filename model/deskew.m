-- Deskew pipeline on clk_core at two lanes, one rule firing per core cycle.
--
-- Sizes are scaled down from 256 buffer entries, 128 entries between align
-- sets, a skew tolerance of 32 and a window of 36 (the tolerance plus 4 of
-- synchronizer spread) that every join, forming, group wait and passed-set
-- test uses.  DEPTH keeps twice SPACING and SKEW_MAX stands for the
-- tolerance.  The reader (rd_pop flop, SRAM, rd_data register, four-entry skid
-- FIFO) keeps its real cycle counts, so WINDOW is half of SPACING rather than
-- a quarter.  Like the design's window it must exceed what the reader pipeline
-- holds behind an align entry (up to five entries), or a restarted lane can
-- trail the group by a few pops at every set.
--
-- One transmitter feeds both lanes and a group runs at one rate, so a sent
-- entry is written to every up lane in the cycle it is sent, and a lane lags
-- the transmitter by its skew, fixed until it restarts.  Positions are kept
-- relative to the transmitter (T): an entry sits at T - offset, and only
-- T mod SPACING is state.  The line sends at most LINE_RUN entries in
-- consecutive cycles: 2 bounds 64b/66b at 5.15625 Gbaud (0.587 entries a
-- cycle) and every 8b/10b rate, 3 is the 0.75 stress rate.  Gray
-- synchronizer lags are cut to one cycle each way.

const
  DEPTH: 24;
  SPACING: 12;
  WINDOW: 6;
  FIFO_SIZE: 4;
  SKEW_MAX: 1;
  LINE_RUN: 2;
  SETTLE_CYCLES: 2;
  DROP_MAX: 4;
  OFFSET_MAX: 48;
  SETS_TO_JOIN: 4;

type
  lane_index: 0..1;
  deskew_state: enum { OFF, ACQUIRE, HOLD, GROUP };
  offset: 0..OFFSET_MAX;
  lane: record
    up: boolean;
    fault_pending: boolean;
    skew: 0..SKEW_MAX;
    count: 0..DEPTH;
    written_last: boolean;
    popped_last: boolean;
    pop_request: boolean;
    sram_stage: boolean;
    data_stage: boolean;
    fifo: 0..FIFO_SIZE;
    state: deskew_state;
    drops: 0..DROP_MAX;
    gap_ahead: 0..DEPTH+FIFO_SIZE;
    dropped_last: boolean;
    discard: 0..WINDOW;
  end;

var
  lanes: array [lane_index] of lane;
  phase: 0..SPACING-1;
  sent_run: 0..LINE_RUN;
  expected: offset;
  since: 0..SPACING;
  settle: 0..SETTLE_CYCLES;
  settled_sets: 0..SETS_TO_JOIN;

-- entries of a lane between the transmitter and its reader head
function chain(i: lane_index): 0..DEPTH+FIFO_SIZE;
begin
  return lanes[i].count + (lanes[i].sram_stage ? 1 : 0) + (lanes[i].data_stage ? 1 : 0) + lanes[i].fifo;
end;

-- the head entry sits at T - head_offset
function head_offset(i: lane_index): offset;
begin
  return lanes[i].skew + chain(i) + lanes[i].drops;
end;

function head_valid(i: lane_index): boolean;
begin
  return lanes[i].up & lanes[i].fifo > 0;
end;

function head_align(i: lane_index): boolean;
begin
  return head_valid(i) & (phase + SPACING - head_offset(i) % SPACING) % SPACING = 0;
end;

function rd_count(i: lane_index): 0..DEPTH;
begin
  return lanes[i].count - (lanes[i].written_last ? 1 : 0);
end;

-- a full read count or a new overflow count from the writer
function full(i: lane_index): boolean;
begin
  return lanes[i].up & (rd_count(i) = DEPTH | lanes[i].dropped_last);
end;

-- entries held from the head on: buffer, in flight and skid FIFO
function held(i: lane_index): 0..DEPTH+FIFO_SIZE;
begin
  return rd_count(i) + (lanes[i].sram_stage ? 1 : 0) + (lanes[i].data_stage ? 1 : 0) + lanes[i].fifo;
end;

-- entries behind the align entry at the head
function count_behind(i: lane_index): 0..DEPTH+FIFO_SIZE;
begin
  return held(i) - 1;
end;

function distance(a: 0..DEPTH+FIFO_SIZE; b: 0..DEPTH+FIFO_SIZE): 0..DEPTH+FIFO_SIZE;
begin
  return a >= b ? a - b : b - a;
end;

procedure consume(i: lane_index);
begin
  assert lanes[i].fifo > 0 "consumed an empty reader";
  if !isundefined(lanes[i].gap_ahead) then
    assert lanes[i].gap_ahead > 0 "overflow gap reached the reader before the lane was taken down";
    lanes[i].gap_ahead := lanes[i].gap_ahead - 1;
  endif;
  lanes[i].fifo := lanes[i].fifo - 1;
end;

procedure take_down(i: lane_index);
begin
  lanes[i].up := false;
  lanes[i].fault_pending := false;
  undefine lanes[i].skew;
  lanes[i].count := 0;
  lanes[i].written_last := false;
  lanes[i].popped_last := false;
  lanes[i].pop_request := false;
  lanes[i].sram_stage := false;
  lanes[i].data_stage := false;
  lanes[i].fifo := 0;
  lanes[i].state := OFF;
  lanes[i].drops := 0;
  undefine lanes[i].gap_ahead;
  lanes[i].dropped_last := false;
  undefine lanes[i].discard;
end;

procedure cycle(send: boolean; credit: boolean; stop: array [lane_index] of boolean;
                start: array [lane_index] of boolean; new_skew: array [lane_index] of 0..SKEW_MAX);
var
  in_group: array [lane_index] of boolean;
  aligned: array [lane_index] of boolean;
  members: 0..2;
  ready: boolean;
  any_align: boolean;
  all_align: boolean;
  acquiring: boolean;
  group_behind: 0..DEPTH+FIFO_SIZE;
  group_held: 0..DEPTH+FIFO_SIZE;
  smallest: 0..DEPTH+FIFO_SIZE;
  largest: 0..DEPTH+FIFO_SIZE;
  holders: 0..2;
  aligned_members: 0..2;
  differ: boolean;
  settling: boolean;
  pop_group: boolean;
  set_passed: boolean;
  discarding: boolean;
  staying: boolean;
  group_position: 0..DEPTH+FIFO_SIZE+SPACING;
  next_state: array [lane_index] of deskew_state;
  delivered: offset;
  events: boolean;
  fault_before: array [lane_index] of boolean;
  popped_before: boolean;
  dropped: boolean;
begin
  members := 0;
  ready := true;
  any_align := false;
  all_align := true;
  acquiring := false;
  holders := 0;
  pop_group := false;
  set_passed := false;
  discarding := false;
  aligned_members := 0;
  staying := false;
  group_behind := DEPTH + FIFO_SIZE;
  group_held := DEPTH + FIFO_SIZE;
  smallest := DEPTH + FIFO_SIZE;
  largest := 0;
  for i: lane_index do
    fault_before[i] := lanes[i].fault_pending;
    next_state[i] := lanes[i].state;
    aligned[i] := head_align(i);
  endfor;

  -- full buffer or overflow: lane leaves and is faulted
  for i: lane_index do
    if full(i) & lanes[i].state != OFF then
      cover "fault on an overflow below a full count" rd_count(i) < DEPTH;
      next_state[i] := ACQUIRE;
      lanes[i].fault_pending := true;
    endif;
  endfor;

  for i: lane_index do
    in_group[i] := lanes[i].up & lanes[i].state = GROUP & next_state[i] = GROUP;
    if in_group[i] then
      members := members + 1;
      if lanes[i].discard > 0 then
        discarding := true;
      else
        ready := ready & lanes[i].fifo > 0;
        any_align := any_align | aligned[i];
        all_align := all_align & aligned[i];
      endif;
    endif;
    if lanes[i].up & lanes[i].state = ACQUIRE then
      acquiring := true;
    endif;
  endfor;
  ready := ready & members > 0 & !discarding;

  -- late joiners discard up to the group's heads, which wait for them
  for i: lane_index do
    if in_group[i] & lanes[i].discard > 0 & head_valid(i) then
      consume(i);
      lanes[i].discard := lanes[i].discard - 1;
    endif;
  endfor;

  -- the passed-set test waits until the counts no longer see a discard
  settling := settle > 0;
  if discarding then
    settle := SETTLE_CYCLES;
  elsif settle > 0 then
    settle := settle - 1;
  endif;

  -- acquire
  for i: lane_index do
    if lanes[i].up & lanes[i].state = ACQUIRE & lanes[i].fifo > 0 then
      if aligned[i] then
        next_state[i] := HOLD;
      else
        consume(i);
      endif;
    endif;
  endfor;

  -- alignment check: the lanes that differ leave, all of them on a tie
  if ready & credit & any_align & !all_align then
    for i: lane_index do
      if in_group[i] & aligned[i] then
        aligned_members := aligned_members + 1;
      endif;
    endfor;
    all_align := true;
    for i: lane_index do
      if in_group[i] then
        differ := (2 * aligned_members = members) | (aligned[i] != (2 * aligned_members > members));
        if differ then
          next_state[i] := ACQUIRE;
          in_group[i] := false;
          members := members - 1;
        else
          all_align := all_align & aligned[i];
        endif;
      endif;
    endfor;
  endif;

  -- group advance; a pop whose remaining heads are all align entries is a set pop
  if members > 0 then
    if ready & credit then
      if all_align then
        for i: lane_index do
          if in_group[i] & count_behind(i) < group_behind then
            group_behind := count_behind(i);
          endif;
        endfor;
      endif;
      if !(all_align & acquiring & group_behind <= WINDOW) then
        pop_group := true;
        set_passed := all_align;
      else
        cover "group waits for a late lane" true;
      endif;
    endif;
  endif;

  if pop_group then
    delivered := OFFSET_MAX;
    for i: lane_index do
      if in_group[i] then
        delivered := head_offset(i);
      endif;
    endfor;
    if !isundefined(expected) then
      assert delivered = expected "group skipped or repeated a stream position";
    endif;
    for i: lane_index do
      if in_group[i] then
        assert head_offset(i) = delivered "group beat merges different stream positions";
        consume(i);
      endif;
    endfor;
    if set_passed then
      since := 1;
    else
      assert since < SPACING "group popped past an align set";
      since := since + 1;
    endif;

    -- holders at this set join, holders of a passed set go back to acquire
    if set_passed then
      for i: lane_index do
        if lanes[i].up & lanes[i].state = HOLD & next_state[i] = HOLD then
          if distance(count_behind(i), group_behind) <= WINDOW then
            assert head_offset(i) = delivered "lane joined at another align set";
            cover "lane joins a running group" true;
            next_state[i] := GROUP;
            lanes[i].discard := 0;
            consume(i);
          elsif count_behind(i) > group_behind then
            assert head_offset(i) > delivered "lane refused at a set it could still join";
            next_state[i] := ACQUIRE;
            consume(i);
          else
            cover "holder of a set ahead of the group keeps holding" true;
          endif;
        endif;
      endfor;
    endif;
    expected := delivered - 1;
  endif;

  -- a holder of a set that the group has passed joins late or acquires again
  for i: lane_index do
    if in_group[i] & next_state[i] = GROUP then
      staying := true;
      if held(i) < group_held then
        group_held := held(i);
      endif;
    endif;
  endfor;
  if staying & !discarding & !settling then
    group_position := group_held + since;
    for i: lane_index do
      if lanes[i].up & lanes[i].state = HOLD & next_state[i] = HOLD
         & held(i) + WINDOW >= group_position then
        if since <= WINDOW & held(i) + WINDOW >= group_position
           & held(i) <= group_position + WINDOW then
          assert head_offset(i) = expected + since "lane joined late at another stream position";
          cover "lane joins after the group passed its set" true;
          next_state[i] := GROUP;
          lanes[i].discard := since;
        else
          assert head_offset(i) >= expected + since "lane refused as passed holds a set ahead of the group";
          next_state[i] := ACQUIRE;
          consume(i);
        endif;
      endif;
    endfor;
  endif;

  -- forming a group when it is empty
  if members = 0 then
    for i: lane_index do
      if lanes[i].up & lanes[i].state = HOLD & next_state[i] = HOLD then
        holders := holders + 1;
        if count_behind(i) < smallest then
          smallest := count_behind(i);
        endif;
        if count_behind(i) > largest then
          largest := count_behind(i);
        endif;
      endif;
    endfor;
    if holders > 0 & (!acquiring | largest > WINDOW) then
      undefine expected;
      for i: lane_index do
        if lanes[i].up & lanes[i].state = HOLD & next_state[i] = HOLD then
          if count_behind(i) - smallest <= WINDOW then
            if !isundefined(expected) then
              assert head_offset(i) = expected "group formed across different align sets";
            endif;
            expected := head_offset(i);
            next_state[i] := GROUP;
            lanes[i].discard := 0;
            since := SPACING;
          else
            next_state[i] := ACQUIRE;
            consume(i);
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- readers, read ports and writers
  for i: lane_index do
    if lanes[i].up then
      lanes[i].fifo := lanes[i].fifo + (lanes[i].data_stage ? 1 : 0);
      lanes[i].data_stage := lanes[i].sram_stage;
      popped_before := lanes[i].popped_last;
      lanes[i].sram_stage := lanes[i].pop_request & rd_count(i) > 0;
      lanes[i].popped_last := lanes[i].sram_stage;
      lanes[i].pop_request := next_state[i] != OFF
        & lanes[i].fifo + (lanes[i].data_stage ? 1 : 0) + (lanes[i].sram_stage ? 1 : 0) < FIFO_SIZE;
      lanes[i].written_last := false;
      dropped := send & lanes[i].count + (popped_before ? 1 : 0) >= DEPTH;
      if send & !dropped then
        lanes[i].count := lanes[i].count + 1;
        lanes[i].written_last := true;
      endif;
      if lanes[i].sram_stage then
        lanes[i].count := lanes[i].count - 1;
      endif;

      -- the writer sees the read pointer a cycle late, so it can drop below a full rd_count
      lanes[i].dropped_last := dropped;
      if dropped then
        if isundefined(lanes[i].gap_ahead) then
          lanes[i].gap_ahead := chain(i);
        endif;
        assert lanes[i].drops < DROP_MAX "lane not taken down after overflow";
        lanes[i].drops := lanes[i].drops + 1;
      endif;
      lanes[i].state := next_state[i];
      if next_state[i] != GROUP then
        undefine lanes[i].discard;
      endif;
    endif;
  endfor;

  -- transmitter
  if send then
    phase := (phase + 1) % SPACING;
    sent_run := sent_run + 1;
    if !isundefined(expected) then
      assert expected < OFFSET_MAX "expected offset out of range";
      expected := expected + 1;
    endif;
  else
    sent_run := 0;
  endif;

  -- clock stops, faults and restarts
  events := !credit;
  for i: lane_index do
    if lanes[i].up & (stop[i] | fault_before[i]) then
      take_down(i);
      events := true;
    elsif !lanes[i].up & start[i] then
      lanes[i].up := true;
      lanes[i].skew := new_skew[i];
      lanes[i].state := ACQUIRE;
      events := true;
    endif;
  endfor;
  if !lanes[0].up & !lanes[1].up | lanes[0].state != GROUP & lanes[1].state != GROUP then
    undefine expected;
    undefine since;
  endif;

  -- align sets sent since the last restart, fault or credit stall
  if events then
    settled_sets := 0;
  elsif send & phase = 0 & settled_sets < SETS_TO_JOIN then
    settled_sets := settled_sets + 1;
  endif;
end;

startstate "reset"
  for i: lane_index do
    take_down(i);
  endfor;
  phase := 0;
  sent_run := 0;
  undefine expected;
  undefine since;
  settle := 0;
  settled_sets := 0;
endstartstate;

ruleset send: boolean; credit: boolean;
        stop0: boolean; stop1: boolean; start0: boolean; start1: boolean;
        skew0: 0..SKEW_MAX; skew1: 0..SKEW_MAX do
  rule "core cycle"
    (send -> sent_run < LINE_RUN)
    & (stop0 -> lanes[0].up) & (stop1 -> lanes[1].up)
    & (start0 -> !lanes[0].up) & (start1 -> !lanes[1].up)
    & (skew0 != 0 -> start0) & (skew1 != 0 -> start1)
  ==>
  var
    stop: array [lane_index] of boolean;
    start: array [lane_index] of boolean;
    new_skew: array [lane_index] of 0..SKEW_MAX;
  begin
    stop[0] := stop0;
    stop[1] := stop1;
    start[0] := start0;
    start[1] := start1;
    new_skew[0] := skew0;
    new_skew[1] := skew1;
    cycle(send, credit, stop, start, new_skew);
  endrule;
endruleset;

invariant "lanes rejoin within a few align sets once nothing changes"
  settled_sets = SETS_TO_JOIN
  -> forall i: lane_index do lanes[i].up -> lanes[i].state = GROUP & lanes[i].discard = 0 endforall;
