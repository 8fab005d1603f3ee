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
     - about 190 s
   * - ``model/deskew.m`` at up to two entries in consecutive cycles
     - readers, deskew states, lane buffers, restarts
     - two lanes, 24-entry buffers
     - 889,326
     - about 100 s
   * - ``model/deskew.m`` at up to three entries in consecutive cycles
     - as above, the 0.75 stress rate
     - as above
     - 1,145,637
     - about 136 s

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
   * - skew tolerance, late-join limit of P
     - 32 entries
     - 6 entries
   * - passed-set margin
     - 36 entries
     - 2 entries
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

The buffer keeps twice the spacing. The tolerance is half the spacing rather
than a quarter, because it must exceed what the reader pipeline holds behind
an align entry (up to five entries) before the group wait can hold the group
at all. With a tolerance of 4 the group never waited. Neighbouring sets stay
apart: 12 entries less skew and noise is still over 6.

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
   * - The group never pops past an align set position
     - assertion on the set distance at every pop
   * - An entry behind an overflow gap never reaches a reader, and a lane that overflowed is taken down within four drops
     - assertions
   * - Once no lane stops, restarts or is faulted and credit stays high, every up lane is in the group with its discards done after four align sets are sent
     - invariant (bounded liveness)
   * - The group wait, a join into a running group, a late join and a fault on an overflow below a full count are each reached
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
     - 889,326
     - 12,891,640
     - 100 s
   * - ``deskew_stress``
     - 3 entries in consecutive cycles
     - 1,145,637
     - 17,323,568
     - 136 s

The times are wall-clock with two threads, from one ``make model`` run in
which the runs followed one another (the handshake model took 203 s) on a
machine that was running other work at the same time. With the liveness
property still in, the same runs took 234 s and 291 s.

Left out
~~~~~~~~

* Two lanes only. The alignment check always ends in a tie and the minority
  rule is not exercised, and no state has two group lanes beside a holder, a
  second holder while a member discards, or a late joiner that is not the
  lane with the smallest count. The alignment check never fires in the model,
  because nothing but an overflow can misalign a lane and overflows are
  faulted first. These are left to the bench.
* A passed holder that does not join late. With a skew of one entry and a
  restarted lane that starts empty, a holder is never more than 6 entries
  behind the group's heads when it finds its set, so the return to ACQUIRE
  of the passed-set rule is never taken. It needs a skew near the tolerance
  and is left to the bench.
* The two-cycle age of the compared counts. The model compares current
  counts, and the synchronizer lag is cut to one cycle, so the margin of 36
  against 2 in the model is not checked for its size.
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
* The merge, rotator and output stage, the dropping of 64b/66b align entries,
  parity and framing.
* Skew of more than one entry, and the spread of synchronizer delays.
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
   last set (P). A holder whose held count plus the margin reaches the
   smallest group lane's held count plus P holds a set that the group has
   passed. This is judged in every cycle without a set pop, so a holder is
   judged as soon as it reaches HOLD, before the group's next pop.
#. A passed holder with P at most the tolerance and a held count within the
   tolerance of the group lane's held count plus P joins late. It enters
   GROUP with a discard count of P, taken after the cycle's pops, and
   discards its align entry and the P - 1 entries after it. Every other
   passed holder discards its align entry and returns to ACQUIRE at once.
#. The group makes no lock-step pop while a member still discards (see D6).
#. When a group forms, its members enter GROUP in that cycle with their align
   entries still at the heads, and the group's first lock-step pop takes them.
   A holder that is not taken discards its align entry in the same cycle.
#. A joining holder's align entry is popped in the same lock-step pop as the
   group's.
#. The group waits for a late lane only in a cycle in which every group head
   is an align entry and credit would allow a pop, and it compares the
   smallest count behind among group lanes with the tolerance. With the late
   join the wait is no longer needed for the rejoin bound: a copy without it
   found no error in the invariant at two entries in consecutive cycles
   (900,128 states), and failed only on its unhit wait cover. It is kept so
   that most restarted lanes join at the set and deliver every byte after it.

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

A copy in which a late joiner discards one entry too few fails with "group
skipped or repeated a stream position" after 31,634 states.
