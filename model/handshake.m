-- Sequencer to lane handshake of one lane: the clk_core sequencer, the lane
-- receive side on rxclk and the lane read side on clk_core.
--
-- Each "core edge" rule is one clk_core edge.  An "rxclk edge" falls between
-- two core edges, GAP_MIN to GAP_MAX core edges after the one before it, so
-- the clock ratio need not be an integer.  A value that changed since the
-- last sampling edge of the other domain can be captured with its value from
-- before the change, which is how a synchronizer flop out of metastability
-- can resolve.
--
-- At 128.9 MHz the phase against clk_core drifts by 0.24 ns a cycle and comes
-- near an rxclk edge only where a gap of two core edges falls (about every 32
-- rxclk edges, here at least every FAST_RUN + 1), so the toggle is captured
-- late only at the edge after such a gap.
--
-- DOWN lasts 8 cycles here instead of 32 to keep the run short.  Every check
-- needs only that DOWN outlasts the flush of the status synchronizers.

const
  DEPTH: 2;
  POINTER_RANGE: 4;
  DOWN_CYCLES: 8;
  FIRST_TOGGLE_WINDOW: 48;
  STOP_CYCLES: 16;
  STATUS_SETTLE: 4;
  FAST_RUN: 3;

type
  sequencer_state: enum { DOWN, WAIT_UP, UP };
  pointer: 0..POINTER_RANGE-1;
  rate_class: 1..3;
  gap: 0..6;
  entry: record
    current: boolean;
    position: pointer;
  end;

var
  -- sequencer (clk_core)
  seq: sequencer_state;
  down_count: 0..DOWN_CYCLES-1;
  wait_count: 0..FIRST_TOGGLE_WINDOW-1;
  idle_count: 0..STOP_CYCLES;
  toggle_seen: boolean;
  toggle_previous: boolean;

  -- status synchronizers (clk_core)
  up_meta: boolean;
  up_sync: boolean;
  toggle_meta: boolean;
  toggle_sync: boolean;
  lock_meta: boolean;
  lock_sync: boolean;

  -- read side (clk_core)
  read_pointer: pointer;
  write_sync_meta: pointer;
  write_sync: pointer;

  -- receive side (rxclk)
  release_meta: boolean;
  release_sync: boolean;
  rx_up: boolean;
  rx_toggle: boolean;
  write_pointer: pointer;
  read_sync_meta: pointer;
  read_sync: pointer;
  buffer: array [0..DEPTH-1] of entry;

  -- lane clock and lock
  clock_running: boolean;
  rate: rate_class;
  since_edge: gap;
  short_gaps: 0..FAST_RUN;
  rx_lock: boolean;

  -- crossing state: changed since the last sampling edge of the other domain
  up_fresh: boolean;
  toggle_fresh: boolean;
  lock_fresh: boolean;
  write_fresh: boolean;
  write_jump: boolean;
  read_jump: boolean;
  release_fresh: boolean;

  -- observers
  lane_up_previous: boolean;
  clean_since_release: boolean;
  stopped_since_release: boolean;

function gap_min(r: rate_class): gap;
begin
  switch r
  case 1: return 1;
  case 2: return 2;
  else return 5;
  endswitch;
end;

function gap_max(r: rate_class): gap;
begin
  return gap_min(r) + 1;
end;

function occupancy(write_value: pointer; read_value: pointer): 0..POINTER_RANGE-1;
begin
  return (write_value + POINTER_RANGE - read_value) % POINTER_RANGE;
end;

-- asynchronous assertion of the receive reset
procedure hold_receive_side();
begin
  release_meta := false;
  release_sync := false;
  if rx_up then
    up_fresh := true;
  endif;
  rx_up := false;
  if rx_toggle then
    toggle_fresh := true;
  endif;
  rx_toggle := false;
  if write_pointer != 0 then
    write_fresh := true;
    if write_pointer != 1 then
      write_jump := true;
    endif;
  endif;
  write_pointer := 0;
  read_sync_meta := 0;
  read_sync := 0;
end;

-- every slot holds an entry written before the next release
procedure mark_stale();
begin
  for i: 0..DEPTH-1 do
    buffer[i].current := false;
    buffer[i].position := 0;
  endfor;
end;

procedure enter_down(var entries: 0..1);
begin
  assert entries = 0 "two DOWN entries in one cycle";
  entries := 1;
  seq := DOWN;
  down_count := 0;
  undefine wait_count;
  undefine idle_count;
  undefine toggle_seen;
  hold_receive_side();
  mark_stale();
end;

procedure core_edge(pop: boolean; command: boolean; fault: boolean;
                    late_up: boolean; late_toggle: boolean; late_lock: boolean);
var
  changed: boolean;
  up_now: boolean;
  lock_now: boolean;
  state_before: sequencer_state;
  read_before: pointer;
  released: boolean;
  entries: 0..1;
  slot: 0..DEPTH-1;
begin
  changed := toggle_sync != toggle_previous;
  up_now := up_sync;
  lock_now := lock_sync;
  state_before := seq;
  read_before := read_pointer;
  released := false;
  entries := 0;

  -- unexpected status messages
  if seq = DOWN & down_count >= STATUS_SETTLE then
    assert !up_sync "sts_rx_up set while the receive side is held in reset";
    assert !changed "sts_rx_toggle changed while the receive side is held in reset";
  endif;
  if seq = UP then
    assert up_sync "sts_rx_up fell while the lane is up";
  endif;
  if fault then
    assert seq != WAIT_UP "deskew fault for a lane that was not handed over";
  endif;

  -- read side
  if seq = DOWN then
    read_pointer := 0;
    write_sync_meta := 0;
    write_sync := 0;
  else
    assert occupancy(write_sync, read_pointer) <= DEPTH "read side occupancy past the buffer depth";
    assert occupancy(write_pointer, read_pointer) <= DEPTH "write pointer ahead of the read pointer by more than the depth";
    if pop & occupancy(write_sync, read_pointer) > 0 then
      slot := read_pointer % DEPTH;
      assert !isundefined(buffer[slot].current) "read of a slot already read";
      assert buffer[slot].current "entry written before the last release read after it";
      assert buffer[slot].position = read_pointer "entry read out of order";
      undefine buffer[slot];
      read_pointer := (read_pointer + 1) % POINTER_RANGE;
    endif;
    assert !write_jump "write pointer synchronizer sampled a multi-bit change";
    write_sync := write_sync_meta;
    write_sync_meta := write_pointer;
  endif;
  read_jump := read_pointer != read_before & read_pointer != (read_before + 1) % POINTER_RANGE;

  -- status synchronizers
  toggle_previous := toggle_sync;
  up_sync := up_meta;
  up_meta := rx_up != (late_up & up_fresh);
  toggle_sync := toggle_meta;
  toggle_meta := rx_toggle != (late_toggle & toggle_fresh);
  lock_sync := lock_meta;
  lock_meta := rx_lock != (late_lock & lock_fresh);
  up_fresh := false;
  toggle_fresh := false;
  lock_fresh := false;
  write_fresh := false;
  write_jump := false;

  -- sequencer
  switch seq
  case DOWN:
    if down_count = DOWN_CYCLES-1 & lock_now then
      seq := WAIT_UP;
      undefine down_count;
      wait_count := 0;
      toggle_seen := false;
      released := true;
    elsif down_count < DOWN_CYCLES-1 then
      down_count := down_count + 1;
    endif;

  case WAIT_UP:
    if up_now & (toggle_seen | changed) then
      assert release_sync & rx_up "lane handed over before its receive side runs";
      seq := UP;
      idle_count := 0;
      undefine wait_count;
      undefine toggle_seen;
    elsif wait_count = FIRST_TOGGLE_WINDOW-1 | !lock_now | command then
      assert !(wait_count = FIRST_TOGGLE_WINDOW-1 & clean_since_release) "first toggle window expired on a running locked lane";
      enter_down(entries);
    else
      wait_count := wait_count + 1;
      toggle_seen := toggle_seen | changed;
    endif;

  case UP:
    if changed then
      idle_count := 0;
    else
      idle_count := idle_count + 1;
    endif;
    if idle_count = STOP_CYCLES | !lock_now | command | fault then
      assert !(idle_count = STOP_CYCLES & !stopped_since_release) "stop detected on a lane clock that kept running";
      enter_down(entries);
    endif;
  endswitch;
  assert state_before != DOWN | entries = 0 "DOWN entered again while down";

  -- release of both requests in the same edge
  release_fresh := released;
  if released then
    clean_since_release := clock_running & rx_lock;
    stopped_since_release := !clock_running;
  endif;

  -- observers
  lane_up_previous := state_before = UP;
  if clock_running & since_edge < gap_max(rate) then
    since_edge := since_edge + 1;
  endif;
end;

procedure rxclk_edge(write: boolean; late_release: boolean);
var
  running_before: boolean;
  slot: 0..DEPTH-1;
begin
  running_before := release_sync;
  if rate = 1 then
    if since_edge = 2 then
      short_gaps := 0;
    elsif short_gaps < FAST_RUN then
      short_gaps := short_gaps + 1;
    endif;
  endif;
  since_edge := 0;
  if seq != DOWN then
    release_sync := release_meta;
    release_meta := !(late_release & release_fresh);
    if running_before then
      if !rx_up then
        up_fresh := true;
      endif;
      rx_up := true;
      rx_toggle := !rx_toggle;
      toggle_fresh := true;
      assert !read_jump "read pointer synchronizer sampled a multi-bit change";
      read_sync := read_sync_meta;
      read_sync_meta := read_pointer;
      if write & occupancy(write_pointer, read_sync) < DEPTH then
        slot := write_pointer % DEPTH;
        buffer[slot].current := true;
        buffer[slot].position := write_pointer;
        write_pointer := (write_pointer + 1) % POINTER_RANGE;
        write_fresh := true;
      endif;
    endif;
  endif;
  release_fresh := false;
  read_jump := false;
end;

startstate "power-on reset"
  seq := DOWN;
  down_count := 0;
  undefine wait_count;
  undefine idle_count;
  undefine toggle_seen;
  toggle_previous := false;
  up_meta := false;
  up_sync := false;
  toggle_meta := false;
  toggle_sync := false;
  lock_meta := false;
  lock_sync := false;
  read_pointer := 0;
  write_sync_meta := 0;
  write_sync := 0;
  release_meta := false;
  release_sync := false;
  rx_up := false;
  rx_toggle := false;
  write_pointer := 0;
  read_sync_meta := 0;
  read_sync := 0;
  clock_running := false;
  undefine rate;
  undefine since_edge;
  undefine short_gaps;
  rx_lock := false;
  up_fresh := false;
  toggle_fresh := false;
  lock_fresh := false;
  write_fresh := false;
  write_jump := false;
  read_jump := false;
  release_fresh := false;
  mark_stale();
  lane_up_previous := false;
  clean_since_release := false;
  stopped_since_release := false;
endstartstate;

-- clocks
ruleset pop: boolean; command: boolean; fault: boolean;
        late_up: boolean; late_toggle: boolean; late_lock: boolean do
  rule "core edge"
    !(clock_running & since_edge = gap_max(rate))
    & (late_up -> up_fresh) & (late_lock -> lock_fresh)
    & (late_toggle -> toggle_fresh & (!clock_running | rate != 1 | short_gaps = 0))
    & (fault -> lane_up_previous) & (pop -> lane_up_previous)
  ==>
    core_edge(pop, command, fault, late_up, late_toggle, late_lock);
  endrule;
endruleset;

ruleset write: boolean; late_release: boolean do
  rule "rxclk edge"
    clock_running & since_edge >= gap_min(rate)
    & (late_release -> release_fresh)
    & (rate = 1 & since_edge = 2 -> short_gaps = FAST_RUN)
  ==>
    rxclk_edge(write, late_release);
  endrule;
endruleset;

-- lane clock and lock
rule "lane clock stops"
  clock_running
==>
  clock_running := false;
  undefine rate;
  undefine since_edge;
  undefine short_gaps;
  clean_since_release := false;
  stopped_since_release := true;
endrule;

ruleset new_rate: rate_class do
  rule "lane clock starts"
    !clock_running
  ==>
    clock_running := true;
    rate := new_rate;
    since_edge := 0;
    if new_rate = 1 then
      short_gaps := 0;
    endif;
  endrule;
endruleset;

rule "rx_lock changes"
  !lock_fresh
==>
  rx_lock := !rx_lock;
  lock_fresh := true;
  clean_since_release := false;
endrule;

-- checks
invariant "read side out of clear only with consistent pointers"
  seq = DOWN
  | (occupancy(write_pointer, read_pointer) <= DEPTH
     & occupancy(write_sync_meta, read_pointer) <= occupancy(write_pointer, read_pointer)
     & occupancy(write_sync, read_pointer) <= occupancy(write_sync_meta, read_pointer));

liveness "lane can come up"
  seq = UP;

invariant "lane handed over with its receive side out of reset"
  seq = UP -> (release_sync & rx_up);
