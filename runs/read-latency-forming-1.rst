read-latency-forming-1: read pause after forming and after holds
===============================================================

The join test failed seeds 3 and 5 on the design's read-latency assertion in
its round with lane 1 placed 44 entries behind (run join-late-1). The cause
lies in the read pacing of section Read latency of the specification, not in
the RTL's reading of it. This run traces it, extends the read pause of that
section and adds a bench test for the same gap after holds of the group. All
simulations ran in the four-state simulator unless a row says otherwise.

Cause
-----

Seed 3, traced with the probe top: lanes 0, 2 and 3 waited in HOLD for
lane 1, each with its 4-entry skid FIFO full of entries read while it waited,
and formed the group at core cycle 18,322. Those beats are exempt, because
they were read outside the group. The group popped them from cycle 18,326,
and nothing held back new reads behind them. A queued beat that needed a
second rotator step held the merge register at cycle 18,330, the readers read
in the four cycles after the pops back to back, and beat C, read at 18,329
four group beats after that beat, needed a second step and loaded its second
window at age 7 (cycle 18,336)::

   C 18336 ... | pres 1 page 7 skid 0 pv 1 ex 0
   ERROR: rtl/top/lal_output.sv:168: [ProcAssertFail] concurrent assertion failed
          Time: 137854107  Scope: lal_probe_tb.tb.dut.u_output.read_latency

Seed 5 failed in the same way at 137,861,625 ps.

The same queue forms behind any hold of the group with every head ready. The
readers skip their reads while the group holds, but the entries already in
flight land, so the skid FIFOs fill, and the read skip that pacing owes a
beat holding a data byte and a control byte falls inside the hold, where it
costs nothing. When the group pops again, new reads follow the queue back to
back. The new ``backlog`` test (below) shows it after a stopped sink and
after a group wait. Seed 1, sink stopped for 15 cycles in 64b/66b with
``pkt_ready`` back at cycle 43,946: the group popped the four queued beats
from 43,948 (one of them held the merge register at 43,951), read from
43,949 on, and the beat read at 43,949 was presented at age 7 at 43,956.
Seed 3, lanes 1 to 3 waiting at a set from cycle 64,802 to 64,826 for lane 0
in ACQUIRE: the readers filled to 4, the group gave up the wait when its
count passed the margin, popped from 64,827 and read from 64,828 on, and the
beat read at 64,830 was presented at age 7 at 64,837.

Fix
---

The read pause of section Read latency (no reads until the group has popped
every beat complete at the end of the cycle that starts it) now also starts
in the cycle in which a group forms and in every cycle after the first of a
hold in which every member head is ready (a wait at a set, an alignment
mismatch, or the merge register held by ``pkt_ready`` low or by a third
rotator step). A hold of a single cycle keeps its one skipped read, which
the recurrence of that section already covers. In ``lal_deskew``::

   held_q <= ready && !group_pop;
   drain_q <= (drain_q || leaving || any_discarding || forms || long_hold) && complete_remains;

with ``long_hold = ready && !group_pop && held_q``. The design has no port
that shows ``pkt_ready`` to the deskew block, so a stopped sink is seen
there as a hold of two cycles or more. Design review row R8 names the new
triggers.

The forming term alone (the first commit of this change) cleared the join
test but not the new test, which still fired on 21 of 24 seeds, in its sink
stops in 64b/66b (16 seeds) and its group waits (12 seeds).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL before
     - Forming pause only
     - Forming and hold pause
   * - ``join``, probe top, seeds 1 to 12
     - seeds 3 and 5 fire the assertion
     - 12 pass
     - 12 pass
   * - ``backlog``, probe top, seeds 1 to 24
     - 24 fire the assertion
     - 21 fire the assertion
     - 24 pass
   * - ``workload``, seeds 1 and 2, beats per 1,000 cycles
     - 590.6, 590.2
     - not run
     - 590.6, 590.2

The ``backlog`` test sends back-to-back packets of 40 to 90 data bytes
(64 to 90 in 64b/66b, where shorter ones overflow the buffers at 5.15625
Gbaud). It stops the sink 40 times for 1 to 120 cycles in 8b/10b at
2.5 Gbaud and 40 times for 1 to 60 cycles in 64b/66b, and in each coding
places each lane in turn 6 to 30 entries behind the others and restarts it
twice after a set, so that the group waits for it at a set or it joins late.
A probe counted, on seeds 1 to 3, 115 to 120 read pauses a seed, with 71 to
75 holds of the merge register and 17 to 19 group waits of two cycles or
more. The test runs in about 1.5 s. Its lanes must end with no error or
overflow after the sink stops, and every restarted lane must be back within
four sets.

The first sign-off run of the CI groups with the change drew a control
mutant that survived: ``'next_state[lane] != DESKEW_GROUP'`` stuck at 0 in
the discard count of ``lal_deskew``, in lane 3's copy, which lets a late
joiner that leaves keep its discard count. The group then counts as
discarding and stops until the lane is back. The test therefore ends with a
round at 1.0625 Gbaud in which each lane in turn, placed 16 entries behind,
joins late and is taken down half way through its discards. The partial
group must deliver 4 packets within 2,500 cycles while the lane is down. On
seeds 1 to 24 the probe saw 96 late joins (P 16 or 17), with ``lane_up``
falling 93 to 100 cycles after the join, against about 160 cycles of
discards. The mutant, written into a copy of the RTL for each lane's copy in
turn, fails the round on seed 1 in ``lal_tb``, for example::

   BENCH FAIL: 0 packets delivered in 2500 cycles, expected 4 (at 627817.203 ns)

With the fix, on the four-state simulator:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``join``, probe top, seeds 1 to 12
     - 12 pass
   * - every test of sign-off's bench list and ``latejoin``, seeds 1 and 2
     - 26 pass
   * - ``make bench-seeds``, ``BENCH_SEEDS`` 1 to 6, default list
     - restart 6 of 6, rejoin 6 of 6, join 6 of 6
   * - ``make bench-join-phase-ci``
     - 324 and 567 cases realign within four intervals, worst 3 and 4
   * - ``make bench-latency``
     - see below

Read latency by length (``make bench-latency``, ``pkt_ready`` high), before
and after:

.. list-table::
   :header-rows: 1

   * - Coding, data bytes
     - Before: worst, beats over 6
     - After: worst, beats over 6
   * - 8b/10b, 1 to 31
     - 10, 1,094 of 8,302
     - 10, 1,094 of 8,302
   * - 8b/10b, 32 to 63, 64 to 93, 94 to 300
     - 6, 0
     - 6, 0
   * - 64b/66b, 7 to 31
     - 10, 336 of 1,073 (lane 3 overflows after 1,835 cycles)
     - 10, 332 of 1,055 (lane 0 overflows after 1,805 cycles)
   * - 64b/66b, 32 to 63
     - 8, 239 of 4,383 (lane 3 overflows after 6,744 cycles)
     - 8, 238 of 4,334 (lane 3 overflows after 6,669 cycles)
   * - 64b/66b, 64 to 93
     - 7, 252 of 13,177
     - 7, 252 of 13,177
   * - 64b/66b, 94 to 300
     - 6, 0
     - 6, 0

The worst latency of every band is unchanged. In the two 64b/66b bands under
64 bytes, which already overflow at 5.15625 Gbaud, a lane overflows 30 and 75
cycles sooner. The 32 to 63 band overflows at the same cycle with the forming
pause alone, so there the shift comes from the pause after the group first
forms. In the 7 to 31 band the forming pause alone gives 1,830 cycles, and
the probe counted 8 holds of the merge register of two cycles (third rotator
steps), each now followed by a pause. The share of beats over 6 moves from 31.3% to 31.5% and
from 5.45% to 5.49%. These two bands fail ``make bench-latency`` before and
after, as the sign-off pending list records.

Sign-off's bench, from the worktree root, now runs ``+test=join`` in place
of ``+test=latejoin`` and adds ``+test=backlog``, 12 runs in all.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``signoff run signoff/lal_top.toml --only bench --out build/so-bench``
     - PASS, 20 of 20 items, 223 s with the bench build; the 12 runs take
       3.7 s together
   * - ``signoff run signoff/lal_top.toml --only lock,design,bench,mutants,coverage --out build/so-ci``
     - PASS in every group: lock, design, bench (20 of 20), coverage, and
       mutants with 28 of 30 caught over all modules and 19 of 20 in control
       logic, mutant 106 now caught by ``test=backlog``

The surviving mutants of that run (lal_reader line 102, the rotator's
``prev_start_q`` and lane 0's core reset synchronizer) also survived earlier
runs on the design before this change.

Not run or not checked
----------------------

The layout flow and a whole sign-off were not run, so the cell count and
timing of the changed deskew block are not known. The lane sign-off's bench
was not run. The join sweep ran only in its CI form. An alignment mismatch
hold was not set up by the new test. It is covered by the same trigger, but
its leave already started a pause before this change. The new test has no
probe of its own in sign-off's bench, where it shows the gap only through the
design's assertion. The pause after a third rotator step, which comes only
with packets of 29 data bytes or fewer, costs reads where the design already
cannot keep up at 5.15625 Gbaud. The pending rows read_latency and
bench-join-late and row R11 of the Design review still name sign-off's
``latejoin`` run and the join test's failing seeds, and are not updated by
this run.
