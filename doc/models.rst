Protocol models
===============

Two Murphi models check the rules of the block that are protocols rather
than datapath: the reset handshake between the clk_core sequencer and one
lane, and the deskew pipeline with its join rule. They were written before
the sequencer and deskew RTL, as the Hauerite-LAL implementation plan asks
(section "Verification and sign-off"), and they are checked with Rumur, an
explicit-state model checker.

.. list-table::
   :header-rows: 1

   * - Model
     - Scope
     - Size
     - States
     - Time (two threads)
   * - ``model/handshake.m``
     - sequencer, one lane's receive side and read side
     - one lane, two-entry buffer
     - 5,335,119
     - about 197 s
   * - ``model/deskew.m`` at up to two entries in consecutive cycles
     - readers, deskew states, lane buffers, restarts
     - two lanes, 24-entry buffers
     - 749,276
     - about 87 s
   * - ``model/deskew.m`` at up to three entries in consecutive cycles
     - as above, the 0.75 stress rate
     - as above
     - 962,720
     - about 113 s

Running
-------

``make model`` runs ``model/run_models.sh``, which takes an output folder as
its argument (default ``/var/cache/hauerite-build/model``). It makes three
runs: ``handshake``, ``deskew`` and ``deskew_stress``. The last checks the
deskew model with ``LINE_RUN`` set to 3, from a copy that the script writes
into the output folder, and fails if that constant is not found. For each run
it generates the verifier with Rumur (two threads), compiles it with ``cc -O2
-mcx16`` and runs it with a limit of 300 s (``MODEL_TIME_LIMIT`` changes the
limit). The runs follow one another. A run passes only when its verifier
exits 0, prints ``No error found`` and finishes inside the limit. A missing tool, a generation or compile failure, an error, an
unhit cover or a time-out fails the run, and the script exits non-zero after a
line ``models: N passed, N failed``. The script installs nothing. Rumur comes
from the Debian package ``rumur``. The models are not part of CI.

The script was seen to fail on broken copies of both models, run from a copy
of the folder outside the repository. With the read-side clear removed from
the handshake model and the original full rule (``rd_count`` = 256 in HOLD
or GROUP only) put back into the deskew model it printed::

   model handshake: FAIL (verifier exit 1)
     Assertion failed: ...handshake.m:201.5-78: write pointer synchronizer sampled a multi-bit change
   model deskew: FAIL (verifier exit 1)
     Assertion failed: ...deskew.m:342.9-77: lane not taken down after overflow
   models: 0 passed, 2 failed

With ``MODEL_TIME_LIMIT=3`` on the real models it printed ``FAIL (not
finished in 3 s)`` for both and exited 1.

The script with its three runs was seen to fail on another broken copy, with
the handshake model removed, a late joiner that discards one entry too few,
and the ``LINE_RUN`` line written with a space before its colon::

   model handshake: FAIL (missing)
   model deskew: FAIL (verifier exit 1)
     Assertion failed: .../deskew.m:267.7-79: group skipped or repeated a stream position
   model deskew_stress: FAIL (setting failed)
   models: 0 passed, 3 failed

Handshake model
---------------

Contents
~~~~~~~~

Each ``core edge`` rule is one clk_core edge and updates every clk_core flop.
An ``rxclk edge`` rule falls between two core edges. The lane clock has three
rate classes, given as the number of core edges between two rxclk edges:

.. list-table::
   :header-rows: 1

   * - Class
     - Lane clock
     - Core edges between rxclk edges
   * - 1
     - 128.906 MHz
     - 1 or 2, a gap of 2 after at least three gaps of 1
   * - 2
     - 53.125 and 62.5 MHz
     - 2 or 3
   * - 3
     - 26.5625 MHz
     - 5 or 6

The clock can stop at any point, release included, and start again in any
class. ``rx_lock`` can change at any point. The model holds:

* the sequencer states DOWN, WAIT_UP and UP with the DOWN counter, the
  48-cycle first-toggle window, the 16-cycle stop counter, the restart command
  and the deskew fault pulse,
* ``seq_rx_reset`` asserting the receive reset asynchronously and its two-flop
  rxclk release synchronizer,
* ``sts_rx_up``, the toggle flop and ``rx_lock`` with their two-flop clk_core
  synchronizers,
* the read side (read pointer, write-pointer synchronizer, ``seq_rd_clear``)
  and the receive side (write pointer, read-pointer synchronizer, writer with
  its full test) around a two-entry buffer with pointers counting to four.

A value that changed since the last sampling edge of the other domain can be
captured with its value from before the change, as a synchronizer flop out of
metastability can resolve. At 128.9 MHz the phase against clk_core drifts by
0.24 ns a cycle and comes near an rxclk edge only where a gap of two core
edges falls, so there the toggle is captured late only at the edge after such
a gap.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - An entry read after a release was written after it (DR1 of the design review)
     - assertion at every pop
   * - Entries are read in order, and never a slot already read
     - assertion at every pop
   * - Out of clear, the write pointer, its synchronized copies and the read pointer are consistent, and occupancy never passes the depth
     - invariant and assertions
   * - Neither pointer synchronizer samples a change of more than one Gray bit
     - assertion at every sampling edge
   * - The lane is handed to deskew only with its receive reset released and ``sts_rx_up`` set, and stays so while UP
     - assertion at handover, invariant
   * - The first-toggle window never expires on a lane whose clock ran and whose lock held since release
     - assertion at the timeout
   * - The stop counter never fires on a lane clock that kept running since release
     - assertion at the stop
   * - A state never meets a message it does not expect: ``sts_rx_up`` or a toggle change in DOWN after the synchronizers settle, ``sts_rx_up`` falling in UP, a deskew fault in WAIT_UP
     - assertions
   * - One DOWN entry per cycle, and none from DOWN itself (a restart command meeting a detected stop)
     - assertions
   * - From every reachable state the lane can still reach UP
     - liveness (no trap state)

Together the timeout and stop assertions give the deadlock and livelock
result: a lane whose clock runs and whose lock holds leaves DOWN after its
minimum time, is never sent back by the window or the stop counter, and so
reaches UP.

Left out
~~~~~~~~

* DOWN lasts 8 cycles instead of 32 to keep the run short. Every check needs
  only that DOWN outlasts the flush of the status synchronizers (4 cycles).
* ``LANE_CFG.enable`` is not modelled. It takes the same exit as the loss of
  ``sts_rx_lock``, and the configuration load is not modelled either.
* The pointer synchronizers capture without the late option. A Gray pointer
  captured late is an older, safe value, and the check that only one bit ever
  changes is kept.
* The buffer has two entries and the pointers count to four, enough for a
  reset of the write pointer to change two Gray bits at once.
* The ``rd_count`` register, the lane's entry data and every counter and event
  are left out. The latency from the last rxclk edge to ``lane_up`` falling is
  not measured.

Decisions the specification must state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. WAIT_UP also goes DOWN on ``sts_rx_lock`` = 0, on ``LANE_CFG.enable`` = 0
   and on a restart command, and this counts a restart. A deskew fault cannot
   arrive in WAIT_UP, because deskew raises it only for a lane it was given.
#. A restart command or a deskew fault that arrives in DOWN is ignored. It
   is not counted and does not restart the DOWN time.
#. The stop counter is cleared at handover and at every observed change of
   ``sts_rx_toggle``, and acts only in UP. In WAIT_UP the first-toggle window
   alone applies.
#. ``seq_rd_clear`` is a synchronous clear of the clk_core read side (read
   pointer, its Gray copy and both flops of the write-pointer synchronizer),
   asserted in the same edge as ``seq_rx_reset``. The write-pointer
   synchronizer is therefore held at zero before the asynchronous receive reset
   can move the write pointer.
#. Deskew sees ``lane_up`` a cycle late and can still pop in the first DOWN
   cycle. The read side ignores that pop because ``seq_rd_clear`` is set.
#. The first-toggle window must be at least 24 core cycles. At the slowest
   lane clock, with the release synchronizer missing the first rxclk edge, the
   first toggle is seen up to that late. 48 cycles leave a margin of 24.

Counterexamples and bench scenarios
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

H1. Read side not cleared (DR1). Without ``seq_rd_clear`` the model fails
after 13,913 states: the lane is released with a running 128.9 MHz clock, two
entries are written (write pointer 2, Gray 11), and a restart command takes
the lane DOWN. The receive reset sets the write pointer to 0 and the
read-side synchronizer samples a change of two Gray bits. Bench scenario: stop
a lane holding over 100 entries with its pointers past the midpoint, restart
it, and check that no entry popped after the release was written before it
and that ``rd_count`` never passes 256.

H2. First-toggle window too short (DR8). With the window at 16 or 20 cycles
the model fails: a 26.5625 MHz lane (6 core edges from release to the first
rxclk edge), the release flop misses that edge, and the first toggle is seen
about 21 cycles after release, so the window expires every time and the lane
never comes up. 24 cycles pass. Bench scenario: 100 restarts at 26.5625 MHz
with the lane clock's phase against clk_core swept, each of which must reach
UP on the first attempt.

H3. False stop at an exact clock ratio. While the fastest class allowed any
mix of gaps of 1 and 2, the model found a stop detected on a running clock.
At a ratio of exactly 1.5 or 1.25 the toggle can be captured late at every
second edge and its change is never seen. The real 128.9 MHz clock drifts
against clk_core, so the model was restricted as described above, and the
assumption stands in the specification: stop detection relies on the lane
clock not running at an exact small ratio of clk_core. A lane clock that does
so during CDR relock costs one restart and no data.

Deskew model
------------

Contents
~~~~~~~~

One rule firing is one clk_core cycle. The model has two lanes, each with a
lane buffer, the read port, the reader pipeline (``rd_pop`` flop, SRAM,
``rd_data`` register, four-entry skid FIFO bypassed when empty, pops by
credit) and its deskew state OFF, ACQUIRE, HOLD or GROUP. It holds the join at
an align set, the late join of a holder whose set the group has passed, the
group wait for a late lane, group forming when the group is empty, the
alignment check, the full-buffer fault, lanes leaving when their clock stops,
lock-step pops under a downstream credit that can drop in any cycle, and
restarts at any time with a new skew. No stall or bypass beyond those of the
specification is modelled.

The join rule is modelled as follows. At the pop of an align set a holder
whose count behind the set is within the window of the group's count joins.
A holder whose count exceeds the group's by more than the window holds a set
that the group has passed, discards its align entry and returns to ACQUIRE. A
holder whose count is lower by more than the window holds a set that the group
has not reached, and it keeps its align entry and stays in HOLD. In the other
cycles a holder is judged against the group's set distance P by the
passed-set test and joins late or returns to ACQUIRE. That test waits while a
member discards and for two cycles after the last discard. The alignment check
sends the lanes that differ to ACQUIRE (the minority, or every member on a
tie), and a pop in which every remaining member presents an align entry is an
align-set pop, which sets P to 1 and applies the join. The join, the late join
(counts and P), forming, the group wait and the passed-set test all use one
window.

One transmitter feeds both lanes and a group runs at one rate, so a sent
entry is written to every up lane in the cycle it is sent, and a lane lags
the transmitter by its skew (0 or 1 entry) until it restarts. Each entry's
stream position is kept relative to the transmitter, which makes the state
independent of the absolute position. The group's set distance P and each
lane's discard count are counters, as in the specification, and not derived
from the positions. The sizes are scaled:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Design
     - Model
   * - lane buffer
     - 256 entries
     - 24 entries
   * - align set spacing (minimum)
     - 128 entries
     - 12 entries
   * - true skew between lanes
     - up to 32 entries
     - 0 or 1 entry
   * - window of every join, forming, group wait and passed-set test
     - 36 entries
     - 6 entries
   * - synchronizer spread on a compared count
     - up to 4 entries, counts two cycles old
     - none, counts current
   * - passed-set test held after the last discard
     - 2 cycles
     - 2 cycles
   * - set distance P
     - stops at 127
     - up to 12
   * - reader pipeline and skid FIFO
     - 3 stages, 4 entries
     - 3 stages, 4 entries
   * - Gray synchronizer lag
     - 2 to 3 cycles each way
     - 1 cycle each way
   * - line rate
     - up to 0.587 entries a cycle
     - at most 2 (``deskew``) or 3 (``deskew_stress``) entries in
       consecutive cycles

The buffer keeps twice the spacing. In the design the window is the skew
tolerance plus the synchronizer spread, 32 + 4 = 36 entries, and a holder of
the next or the previous set lies at least 128 - 36 - 36 = 56 entries outside
it. The window also far exceeds what the reader pipeline holds behind an
align entry (up to five entries). The model keeps the pipeline at its real
size, so its window must exceed five entries as well, and it is 6, half the
spacing rather than a quarter. Its skew of at most one entry stands for the
tolerance, and because its counts are current the window covers every
measured difference between holders of one set. A holder of a neighbouring
set lies at least 12 - 1 - 6 = 5 entries outside it. The earlier model judged
passed sets with a margin of 2 and everything else with 6. The margin is now
the window, as in the design.

Smaller windows lose the rejoin bound (D8). At 2, the skew plus one, the
``deskew`` run passes (752,510 states) but ``deskew_stress`` fails, and at 1
both fail.

The line rate is modelled as a bound, not as a fixed pattern. At 5.15625 Gbaud
a 66-bit block arrives every 1.65 edges of the 40-bit lane clock, so blocks
are one or two lane clock edges apart and never two single edges in a row,
and the lane clock (128.9 MHz) is slower than clk_core. A lane therefore never
writes three entries in consecutive core cycles. The bound of two allows up to
0.667 entries a cycle and every pattern of the 64b/66b and 8b/10b rates. The
stress run allows three, up to 0.75 entries a cycle, and contains every
behaviour of the first run.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Form
   * - Every lock-step pop merges entries of one stream position from all group lanes
     - assertion at every group pop
   * - The group delivers consecutive stream positions, none skipped or repeated
     - assertion at every group pop
   * - A lane joins, and a group forms, only at one align set
     - assertions at join and forming
   * - A late joiner holds the group's last set and lies exactly P entries behind the group's heads
     - assertion at the late join, and the group pop assertions after its discards
   * - A holder is sent back to ACQUIRE only when it holds the group's last set or an earlier one, at a set pop and by the passed-set test
     - assertions at both refusals
   * - The group never pops past an align set position
     - assertion on the set distance at every pop
   * - An entry behind an overflow gap never reaches a reader, and a lane that overflowed is taken down within four drops
     - assertions
   * - Once no lane stops, restarts or is faulted and credit stays high, every up lane is in the group with its discards done after four align sets are sent
     - invariant (bounded liveness)
   * - The group wait, a join into a running group, a late join, a holder of a set ahead of the group that keeps holding through a set pop, and a fault on an overflow below a full count are each reached
     - covers, an unhit cover fails the run
   * - No state without a successor
     - the verifier's own deadlock check

The earlier model also held a liveness property, that from every reachable
state all up lanes can still reach the group. It was dropped, because it
holds in every model of this environment. The environment can stop every up
lane in any cycle, and a state without an up lane meets the property. A copy
in which no holder ever joins a running group (both joins turned into returns
to ACQUIRE, the invariant removed) passed it with 1,497,744 states. The bounded
invariant is the rejoin check. It holds on every path on which nothing
changes, not only on one that the environment can choose, and its proof
phase, which the verifier runs on one thread, took longer than the whole
exploration.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Line bound
     - States
     - Rules fired
     - Time
   * - ``deskew``
     - 2 entries in consecutive cycles
     - 749,276
     - 10,945,482
     - 87 s
   * - ``deskew_stress``
     - 3 entries in consecutive cycles
     - 962,720
     - 14,695,166
     - 113 s

The times are wall-clock with two threads, from one run of
``model/run_models.sh`` in which the runs followed one another (the handshake
model took 197 s) on a machine that was running other work at the same time,
including a second verifier of two threads for part of the run. Under the
previous join rule the same runs had 889,326 and 1,145,637 states. Holders of
a set ahead of the group no longer go back to ACQUIRE, which removes states.

Left out
~~~~~~~~

* Two lanes only. With two members every mismatch in the alignment check is
  a tie, so the align-set pop of the members left after the check is in the
  model but never taken. The alignment check does not fire at all, because
  nothing but an overflow can misalign a lane and overflows are faulted
  first. No state has two group lanes beside a holder, a holder while a
  member discards or in the two cycles after, or a late joiner that is not
  the lane with the smallest count. The guard after the last discard is
  therefore in the model but never meets a holder, which a copy with a cover
  on it confirmed (cover not hit, 749,276 states). These cases are left to
  the bench.
* A passed holder that does not join late. With a skew of one entry and a
  restarted lane that starts empty, a holder is never more than 6 entries
  behind the group's heads when it finds its set, so the return to ACQUIRE
  of the passed-set test is never taken (a cover on it was not hit, 749,276
  states). At a window of 2 it is taken. It needs a skew near the window in
  the design and is left to the bench.
* The age of the compared counts and the synchronizer spread. The model
  compares current counts, cuts the synchronizer lag to one cycle and has a
  skew of at most one entry. It cannot reach a lane near the skew tolerance
  whose measured count falls outside the window, nor a holder judged on a
  count from before a member's last discard. The size of the 36-entry window
  and the length of the two-cycle guard are not checked here. The model
  checks only that the window and the guard keep the rejoin bound and join
  no lane at a wrong set.
* The stop of P at 127. The model's sets are exactly 12 entries apart, so P
  never stops, and align sets further apart than the minimum are not
  modelled.
* Bytes. The model has no entry contents, so which bytes a joining lane
  delivers is stated in the specification and checked by the bench, not
  here. The hold of the group during a late join is modelled, but not its
  effect on the read-latency bound.
* Coding and rate matching: both lanes have the same applied coding and rate.
  A mismatched lane is a static exclusion.
* Entries written between release and handover. A restarted lane starts empty
  when ``lane_up`` rises.
* Block lock after a restart. In the model a restarted lane can hold a set
  as soon as it arrives. In the design a lane restarted at 5.15625 Gbaud
  needs 64 valid sync headers for its block lock, over 100 core cycles, while
  the 36-entry window lasts about 61 cycles at that rate. Within the skew
  tolerance the lane is therefore still acquiring when the group presents
  the set that it will hold, and the group wait brings it in at that set.
  The bench scenarios of D5 and D6, which restart a lane 1 to 32 entries
  behind at that rate and expect a late join, cannot be set up on the
  design. The join test reaches late joins at 5.15625 Gbaud only with the
  lane 36 to 40 entries behind, and at 1.0625 Gbaud with it 16 entries
  behind (run join-late-1).
* The merge, rotator and output stage, the dropping of 64b/66b align entries,
  parity and framing.
* Skew of more than one entry.
* Line rates above 0.75 entries a cycle, which no supported rate reaches.

Decisions the specification must state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. A lane is full when ``rd_count`` = 256 or when its ``sts_overflows`` count
   changes. Deskew then raises the fault in ACQUIRE, HOLD and GROUP alike.
#. The held count of a lane is ``rd_count`` plus the entries popped and still
   in flight to the reader plus the entries in the skid FIFO, and the count
   behind a set is the held count less the align entry. Entries in flight
   must be counted, or lanes with different prefetch differ by up to two
   entries.
#. The group counts its lock-step pops since and including the pop of its
   last set (P). A holder whose held count plus the window reaches the
   smallest group lane's held count plus P holds a set that the group has
   passed. This is judged in every cycle without a set pop, so a holder is
   judged as soon as it reaches HOLD, before the group's next pop. It is not
   judged while a member discards, nor in the two cycles after the last
   discard, because the compared counts are two cycles old.
#. A passed holder with P at most the window and a held count within the
   window of the group lane's held count plus P joins late. It enters
   GROUP with a discard count of P, taken after the cycle's pops, and
   discards its align entry and the P - 1 entries after it. Every other
   passed holder discards its align entry and returns to ACQUIRE at once.
#. The group makes no lock-step pop while a member still discards (see D6).
#. When a group forms, its members enter GROUP in that cycle with their align
   entries still at the heads, and the group's first lock-step pop takes them.
   A holder that is not taken discards its align entry in the same cycle.
#. A joining holder's align entry is popped in the same lock-step pop as the
   group's. At that pop only a holder whose count behind the set exceeds the
   group's by more than the window is refused. A holder whose count is lower
   by more than the window holds a set that the group has not reached, keeps
   its align entry and stays in HOLD (see D7).
#. A pop in which every member left by the alignment check presents an align
   entry is an align-set pop. P is set to 1 and the join applies.
#. The join, the late join (counts and P), forming and the group wait use the
   passed-set margin as their window, which covers the skew tolerance and the
   synchronizer spread.
#. The group waits for a late lane only in a cycle in which every group head
   is an align entry and credit would allow a pop, and it compares the
   smallest count behind among group lanes with the window. At the window of
   6 the wait is not needed for the rejoin bound: a copy without it found no
   error in the invariant at two entries in consecutive cycles (759,220
   states) and failed only on its unhit wait cover. At a window of 2 the same
   copy fails the bound (729,674 states), because a restarted lane then
   reaches HOLD two pops after the group's set, is judged at P = 3 and
   returns to ACQUIRE in every interval. The wait also lets most restarted
   lanes join at the set and deliver every byte after it.

Counterexamples and bench scenarios
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

D1. Overflow below a full count. With the original rule (full only at
``rd_count`` = 256) the model fails with ``lane not taken down after
overflow``. Both lanes are in the group, credit is low until the buffers are
full, then credit returns for one cycle. The writer still counts the entry
popped a cycle earlier (its copy of the read pointer lags) and drops the next
entry while ``rd_count`` reads one below full. Writes and drops then alternate
and ``rd_count`` never reaches the full value, so the gap would be delivered.
Bench scenario: hold ``pkt_ready`` low until the group lanes hold 256 entries,
then raise it for single cycles at intervals, and check that every dropped
entry counted in LANE_EVENTS ends in an alignment loss and a restart and that
no delivered byte is missing.

D2. Fault only in HOLD and GROUP. With the overflow fault limited to those
states the same smaller configuration fails with "lane joined at another align set": a restarted
lane overflows in the cycle the group passes its set and rejects it, so the
lane returns to ACQUIRE unfaulted, with a gap behind its next align entry. Its
count behind is then short by the dropped entries, it matches the group's
count at a different set, and it joins misaligned. Bench scenario: a lane in
HOLD whose buffer reaches 256 while the group is held by ``pkt_ready``, which
must be faulted and never join.

D3. Holder waiting on a passed set. With the plan's rule alone (a holder
leaves HOLD only once the group has passed a set) a smaller configuration of
the model (16-entry buffers, spacing 8, tolerance 4, up to 0.75 entries a
cycle) fails its rejoin bound. Lane 0 comes up in the cycle the group pops an
align set, one entry later than lane 1, and holds its copy of that set. It
waits a whole interval for the group's next set, its buffer grows meanwhile,
and every later attempt starts behind the group again. With a credit stall it
overflows and restarts. A count-based passed-set rule fixed it at 8b/10b
rates, and the late join (decisions 3 and 4) now joins such a lane at that
set. Bench scenario: release a lane's restart so that ``lane_up`` rises within
a cycle of the group's align pop, with the lane one entry behind, and check
that it joins within four align intervals.

D4. Rejoin after a credit stall. With the rejoin bound at three align sets the
model fails: the group holds about 20 entries after a stall, and the
restarted lane must discard down to the group's position at one pop a cycle
against the line rate. Four sets pass, now at both line bounds. A restarted
lane needs about L / (1 - r) cycles to catch up a lag of L entries at line
rate r, so the four-interval realignment of the Hauerite-LAL requirements
holds only while the group's backlog is small. Bench scenario: the restart
test with ``pkt_ready`` held low for 200 cycles just before a lane restarts,
measuring the align intervals to rejoin.

D5. Rejoin at a high line rate (closed by the late join). With the
count-based passed-set rule the model fails the four-set bound without any
credit stall, at three entries in consecutive cycles and at two (1,037,168
states). Lane 0 comes up
one entry behind the group and settles into a loop about three entries
behind it: it reaches HOLD on a set the group has popped a cycle or two
earlier, its count behind crosses the stale margin only after later pops,
and what it gains while acquiring at one pop a cycle it loses again while
holding. A variant in which a stale holder also made the group wait failed
in the same loop. The late join judges the holder from the group's set
distance as soon as it reaches HOLD, finds it P entries behind at the
group's last set, and joins it there, so the loop never starts. Both runs
now pass the bound, and the late-join cover is hit in each. Bench scenario:
the restart test at 5.15625 Gbaud with align sets every 128 entries, one
lane restarted one entry behind the others so that its ``lane_up`` rises as
the group pops an align set, checking that it joins late within that
interval and delivers from the beat given in the specification.

D6. Late joiner chasing a running group. In a variant in which the group
keeps popping while a late joiner discards, and the joiner's discard count
grows by one at each group pop so that it tracks its lag, the model fails the
four-set bound at two entries in consecutive cycles (888,492 states). Lane 0
(skew 1) joins late one entry behind lane 1 (skew 0). Lane 1's group pops each
entry as soon as it arrives, lane 0 receives the same entry a cycle later,
and its lag stays at one for good. A joiner that is later on the wire than
the group can close its lag only while the group stands still, so the group
holds during the discards (decision 5). Bench scenario: the restart test at
5.15625 Gbaud with the restarted lane's skew set one to 32 entries larger
than the others', forcing a late join, and checking that the group holds
until the lane's discards are done and that the lane then delivers every
byte in order.

D7. Holder of the group's next set refused. With the join rule of the
previous model, under which every holder outside the window at a set pop
returns to ACQUIRE, the model fails with "lane refused at a set it could
still join" after 132,845 states (1,695,758 rules fired, 13 s). The trace
has 26 cycles. Both lanes come up at a skew of 1 with credit low, find the
set at stream position 0 and form a group in cycle 10, which cannot pop.
Lane 1 stops in cycle 18 and restarts at a skew of 0 in cycle 19, as the
transmitter sends the set at position 12. It holds that set from cycle 25
with a count behind of 0, while lane 0 holds 12 entries and has a count
behind of 11. Credit returns in cycle 26, the group pops its set at
position 0, and lane 1 is sent back to ACQUIRE with its align entry
discarded, although the group reaches position 12 twelve pops later. The
rule now keeps such a holder in HOLD, and the cover on it is hit in both
runs. Bench scenario: hold ``pkt_ready`` low until the group lanes hold more
than one align interval beyond their set, restart a lane during the stall so
that it finds the set after the group's, then raise ``pkt_ready``. The lane
must stay in HOLD through the group's set pop, join at its own set and count
no alignment loss.

D8. Window below the reader pipeline. With every window at 2 entries, the
skew plus one, the ``deskew_stress`` run fails its rejoin bound (929,000
states, 110 s). Lane 1 restarts one entry behind the group and reaches HOLD
two pops after the group's set, because at three entries in consecutive
cycles the group's count behind its set already exceeds 2 and the group does
not wait. It is judged at P = 3, above the window, returns to ACQUIRE, and
the same happens at every later set. With every window at 1 the ``deskew``
run fails in the same way at P = 2 (741,951 states). The lag comes from the
reader pipeline of a restarted lane and not from a synchronizer, but it
shows the need of the design's window to exceed the true skew by the largest
error of the measured position. Bench scenario: the join sweep at a skew of
exactly 32 entries with the pointer synchronizers at their slowest phase,
checking that the lane joins at its first set.

A copy in which a late joiner discards one entry too few fails with "group
skipped or repeated a stream position" after 49,726 states. A copy whose
passed-set test takes a margin wider than the spacing fails with "lane
refused as passed holds a set ahead of the group" after 18,585 states.
