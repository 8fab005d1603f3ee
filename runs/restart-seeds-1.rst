restart-seeds-1: restart and rejoin runs over 50 seeds, and the join sweep
==========================================================================

The restart and rejoin runs of the top-level testbench were repeated on the
RTL for seeds 1 to 50 in the four-state simulator, eight runs side by side
with one simulation thread each. The RTL is that of commit b0c725e, and the
bench is the one committed with this record. The command was::

   make bench-seeds

with ``BENCH`` pointing at a build folder of its own. A seed passes when the
simulator exits cleanly, the last line is ``BENCH PASS`` and no assertion
fires after the resets are applied. The whole set took 75 s of wall time.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench before
     - Bench after
   * - restart, seeds 1 to 50
     - 29 pass
     - 50 pass
   * - rejoin, seeds 1 to 50
     - 24 pass
     - 48 pass

Causes and fixes on the bench side
----------------------------------

Power-up order. The bench started the lane clocks at power-up and applied
``rst_n`` only 1 ns later, so in about half of the seeds a lane clock edge
came first. The lane flops were still unknown at that edge, and the lane
writer's overrun assertion fired on them::

   ERROR: rtl/lane/lal_writer.sv:52: [ProcAssertFail] immediate assertion failed
          Time: 915  Scope: lal_tb.dut.u_lane3.u_writer.pending_slot_overrun

The simulator exits non-zero on such a message, so 21 restart seeds and 25
rejoin seeds failed although their traffic passed. The resets now fall 1 ps
after power-up, before the earliest lane clock edge (8 ps), and the reset
lengths are unchanged. Sign-off's two-state runs never showed this.

Scoreboard re-arming. The rejoin run moves every lane from the 1.0625 Gbaud
link to the 64b/66b link. The last beat of the old link's open packet can
wait in the rotator until the new group delivers its first present byte.
When that beat finally came out, it carried lane 0's bytes of the old link,
and the scoreboard, re-armed for lane 0 by the move, made lane 0 strict on
the old link again. The next missing byte then failed the run (seeds 27, 42
and 50)::

   BENCH FAIL: rejoin-1g: data of lane 0 lost at beat 1743 while the lane kept running

Only the link that a lane is now attached to is re-armed.

Lane placement. ``attach()`` placed a restarted lane at the link's time
minus its filler. The lanes already on the link drift from that time by
their clock offsets, so a restarted lane could land a few entries away
from the skew that the test asked for. It is now placed behind the lanes
already attached, and a lane placed behind them receives the real units it
would have carried instead of idles. This changed no verdict in these 100
seeds, because the drift in these runs stays under 4 units.

Failing seeds on the design
---------------------------

.. list-table::
   :header-rows: 1

   * - Seed
     - First failing line
     - Diagnosis
   * - rejoin 27
     - ``lal_output.sv:168: [ProcAssertFail] concurrent assertion failed``
       (``dut.u_output.read_latency``, at 269,539 ns)
     - design, listed: the exemption misses a beat delayed by a leave
   * - rejoin 47
     - the same assertion, at 263,149 ns
     - the same

Both fire in the section in which each lane clock stops with its lock held,
in 64b/66b with packets of 64 to 600 bytes, and both runs go on to
``BENCH PASS``. They were traced on the RTL of commit de6ae7d (the deskew
and rotator of commit 67bb44e) in the four-state simulator, with the same
seeds and the same result.

.. list-table::
   :header-rows: 1

   * - Item
     - Rejoin seed 27
     - Rejoin seed 47
   * - stopped lane
     - 1
     - 3
   * - group holds with that lane's head empty
     - core cycles 35,832 to 35,842
     - 34,980 to 34,990
   * - ``lane_up`` falls, lane leaves the group
     - 35,842, group 1101 from 35,843
     - 34,990, group 0111 from 34,991
   * - beats read before the leave, complete when it leaves
     - 4 (every skid entry of the other lanes)
     - 4
   * - second rotator step of one of them
     - merge step at 35,845
     - 34,995
   * - second step of a beat read after the leave
     - 35,850
     - 35,000
   * - assertion fires (age 7)
     - 269,539.395 ns, cycle 35,852, and again at 35,853
     - 263,149.095 ns, cycle 35,002, and again at 35,003

While the stopped lane is still a member the group holds, and the other
lanes fill their skid FIFOs with the next four group beats. Those beats
become complete when the lane leaves, not when an entry arrives. Deskew
finds a complete beat that holds a data byte and a control byte only at an
arrival (``boundary`` in ``lal_deskew``), so none of them makes the group
skip a read. After the leave the readers empty their backlog with a read in
every cycle. One of the four beats needs a second rotator step, and so does
a beat read two to three cycles after the leave, and the cycle of the first
step is never paid back before the second. The late beat is that second
one. The assertion's exemption marks only the entries held in the cycle of
the leave and those arriving in the two cycles after it.

The specification puts beats read "when a member leaves the group" outside
the bound (section Read latency, the sentence that begins "Outside the
bound are beats read while pkt_ready is low"). The late beat was read after
the leave, and it is late only because of beats that the leave completed,
whose read skip the pacing rule cannot take. That is a consequence of the
leave, and the assertion's exemption is too narrow for it. The
specification does not say how long after a leave the exemption lasts, so
the RTL's author has to settle either a longer exemption or a read skip for
a beat that a leave completes. The bench is unchanged for this, and both
seeds stay failing in ``make bench-seeds``. Five seeds of the old bench
(1, 5, 28, 33 and 44) showed the same assertion in the same section. They
were not traced.

Join sweep
----------

A directed case in its own run (``+test=joinphase``) restarts lane 1 at
5.15625 Gbaud with align sets every 128 entries. Its ``lane_up`` rise is put
at every core-cycle phase from 40 cycles before to 40 cycles after the set
that the group presents, with the lane 1 to 31 entries behind and 1 to 31
entries ahead of the group. The other three lanes run in phase on one
transmit clock, and lane 1 is placed to the bit. The set is taken where the
group presents it, because a group that waits for the lane pops it later.
A case passes when lane 1 is back in the group within four sets after the
rise, with the scoreboard strict on the three running lanes throughout.
The run reads ``lane_up``, the group mask and the deskew heads from inside
the design, so it runs on the probe top ``lal_probe_tb`` and is not one of
sign-off's runs. The command was::

   make bench-join-phase

.. list-table::
   :header-rows: 1

   * - Lags
     - Cases
     - Attempts
     - Realigned within four sets
     - Worst
   * - 31 to 16 ahead
     - 1,296
     - 1,881
     - 1,296
     - 4 sets, 666 cycles (27 ahead, phase -12)
   * - 15 to 1 ahead
     - 1,215
     - 1,856
     - 1,215
     - 3 sets (15 ahead, phase -40)
   * - 1 to 15 behind
     - 1,215
     - 1,886
     - 1,215
     - 3 sets (1 behind, phase -40)
   * - 16 to 31 behind
     - 1,296
     - 2,034
     - 1,296
     - 3 sets (16 behind, phase -39)

The run prints a lag as a negative number when the lane is ahead. All 5,022
cases realigned, so counterexample D5 was not seen in this setting. The
sweep holds ``pkt_ready`` high and sends packets of 1,010 bytes, 127 blocks
each, so that a set follows every packet and the sets are 128 entries apart.
The attempts, timed from that spacing, landed within 3 cycles of the phase
they aimed at. The group's backlog stays small. D5
is described for a group with a backlog, which this sweep does not build.
The four parts took 24 s together. ``make bench-join-phase-ci`` runs lags
-2 to 2 at every phase, and every tenth lag from -31, in 10 s.

Not covered
-----------

The seeds ran in the four-state simulator only. Sign-off's simulator gives
other results for the same seeds, because the clock phases fall
differently. In a trial of seeds 1 to 400 there, the read-latency assertion
fired in 5 restart seeds and 8 of the first 40 rejoin seeds. Restart seed
50 also failed there with
``a packet starts with bytes that match no data sent after the last
delivered byte``, which was not diagnosed. Both trials ran on the old bench.
On the bench of this record and the RTL of commit de6ae7d, restart seed 50
passes in sign-off's simulator (5,787 beats, 368 packets, ``BENCH PASS``),
run with the bench command of sign-off's own run and ``+seed=50`` added.
The failure on the old bench was not reproduced, so whether the scoreboard
correction of this record is what removed it is not known, and the other
seeds of that trial were not repeated.

On the late-join RTL
--------------------

After the RTL change for counterexample D5 (commit 95c643c) and the bench
brought to the late join (commit e9402f1), ``make bench-seeds
BENCH_SEED_TESTS="restart rejoin" BENCH_JOBS=6`` ran again at commit
afc7703::

   restart: 50 of 50 seeds pass
   rejoin: 50 of 50 seeds pass
   wall time 25 s for 50 seeds of restart rejoin, 6 jobs of 1 thread

Rejoin seeds 27 and 47, which fired the read-latency assertion above, now
pass: the readers pause after a leave until the beats that the leave
completed have been popped. The target's default list now also holds the
join test, which fails on this RTL (pending row bench-join-late), so the run
was limited to the two tests of this record. The full join sweep on this
RTL realigned all 5,022 cases within four intervals (worst 4, 31 entries
ahead) and joined every one of its 7,784 attempts at the set, none late.

On the RTL of Release 1.1
-------------------------

``make bench-seeds BENCH_JOBS=3`` ran again on a clean clone of commit
571d5a6 (the RTL and bench of Release 1.1, commit 5afed09), with the default
list, which now includes the join test::

   wall time 86 s for 50 seeds of restart rejoin join, 3 jobs of 1 thread
   restart: 50 of 50 seeds pass
   rejoin: 50 of 50 seeds pass
   join: 50 of 50 seeds pass

The join test's seeds 3 and 5, which fired the read-latency assertion before
the read pause after forming (run join-late-1), pass here.

``make bench-join-phase BENCH_JOBS=4`` on the same clone, 14 s of wall time::

   JOIN SWEEP 1215 cases in 1823 attempts: 1215 realigned within four intervals, 0 did not, 0 phases not reached
   JOIN SWEEP 1296 cases in 1935 attempts: 1296 realigned within four intervals, 0 did not, 0 phases not reached
   JOIN SWEEP 1296 cases in 2015 attempts: 1296 realigned within four intervals, 0 did not, 0 phases not reached
   JOIN SWEEP 1215 cases in 1840 attempts: 1215 realigned within four intervals, 0 did not, 0 phases not reached
   JOIN WORST 4 intervals at lag -31, phase -4 (658 cycles from the rise)

All 5,022 cases realign within four intervals, worst 4, as before the read
pause. Every one of the 7,613 attempts joined at a set, none late.
