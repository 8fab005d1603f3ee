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
   * - ``model/deskew.m``
     - readers, deskew states, lane buffers, restarts
     - two lanes, 24-entry buffers
     - 639,087
     - about 125 s

Running
-------

``make model`` runs ``model/run_models.sh``, which takes an output folder as
its argument (default ``/var/cache/hauerite-build/model``). For each model it
generates the verifier with Rumur, compiles it with ``cc -O2 -mcx16`` and runs
it with a limit of 300 s (``MODEL_TIME_LIMIT`` changes the limit). A model
passes only when its verifier exits 0, prints ``No error found`` and finishes
inside the limit. A missing tool, a generation or compile failure, an error, an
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
credit) and its deskew state OFF, ACQUIRE, HOLD or GROUP. It holds the join
rule, the group wait for a late lane, group forming when the group is empty,
the alignment check, the full-buffer fault, lanes leaving when their clock
stops, lock-step pops under a downstream credit that can drop in any cycle,
and restarts at any time with a new skew. No stall or bypass beyond those of
the plan is modelled.

One transmitter feeds both lanes and a group runs at one rate, so a sent
entry is written to every up lane in the cycle it is sent, and a lane lags
the transmitter by its skew (0 or 1 entry) until it restarts. Each entry's
stream position is kept relative to the transmitter, which makes the state
independent of the absolute position. The sizes are scaled:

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
   * - skew tolerance
     - 32 entries
     - 6 entries
   * - reader pipeline and skid FIFO
     - 3 stages, 4 entries
     - 3 stages, 4 entries
   * - Gray synchronizer lag
     - 2 to 3 cycles each way
     - 1 cycle each way
   * - line rate
     - up to 0.97 entries a cycle
     - up to 0.5 entries a cycle

The buffer keeps twice the spacing. The tolerance is half the spacing rather
than a quarter, because it must exceed what the reader pipeline holds behind
an align entry (up to five entries) before the group wait can hold the group
at all. With a tolerance of 4 the group never waited. Neighbouring sets stay
apart: 12 entries less skew and noise is still over 6.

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
   * - An entry behind an overflow gap never reaches a reader, and a lane that overflowed is taken down within four drops
     - assertions
   * - Once no lane stops, restarts or is faulted and credit stays high, every up lane is in the group after four align sets are sent
     - invariant (bounded liveness)
   * - From every reachable state all up lanes can still reach the group
     - liveness (no trap state)
   * - The group wait, a join into a running group and a fault on an overflow below a full count are each reached
     - covers, an unhit cover fails the run

Left out
~~~~~~~~

* Line rates above one entry every second cycle, which covers the 8b/10b
  rates but not 64b/66b (see D5).
* Coding and rate matching: both lanes have the same applied coding and rate.
  A mismatched lane is a static exclusion.
* More than two lanes, so the alignment check always ends in a tie and the
  minority rule is not exercised. The alignment check never fires in the
  model, because nothing but an overflow can misalign a lane and overflows
  are faulted first. It is left to the bench.
* Entries written between release and handover. A restarted lane starts empty
  when ``lane_up`` rises.
* The merge, rotator and output stage, the dropping of 64b/66b align entries,
  parity and framing.
* Skew of more than one entry, and the spread of synchronizer delays.

Decisions the specification must state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. A lane is full when ``rd_count`` = 256 or when its ``sts_overflows`` count
   changes. Deskew then raises the fault in ACQUIRE, HOLD and GROUP alike.
#. The count behind a set is ``rd_count`` plus the entries popped and still in
   flight to the reader plus the entries in the skid FIFO after the align
   entry. Entries in flight must be counted, or lanes with different prefetch
   differ by up to two entries.
#. A holder whose count behind exceeds the smallest group lane's held entries
   (``rd_count``, entries in flight and skid FIFO) by more than a stale margin
   holds a set that the group has already passed. It discards its align entry
   and returns to ACQUIRE at once, without waiting for the group's next set.
   The margin covers lane skew and synchronizer noise (2 entries in the model,
   where skew is at most 1). The specification must give the design's value.
#. When a group forms, its members enter GROUP in that cycle with their align
   entries still at the heads, and the group's first lock-step pop takes them.
   A holder that is not taken discards its align entry in the same cycle.
#. A joining holder's align entry is popped in the same lock-step pop as the
   group's.
#. The group waits for a late lane only in a cycle in which every group head
   is an align entry and credit would allow a pop, and it compares the
   smallest count behind among group lanes with the tolerance.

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
cycle) fails its rejoin bound. Lane 0 comes up in the cycle the group pops an align set, one
entry later than lane 1, and holds its copy of that set. It waits a whole
interval for the group's next set, its buffer grows meanwhile, and every
later attempt starts behind the group again. With a credit stall it
overflows and restarts. Rule 3 above fixes it. Bench scenario: release a
lane's restart so that ``lane_up`` rises within a cycle of the group's align
pop, with the lane one entry behind, and check that it joins within four
align intervals.

D4. Rejoin after a credit stall. With the rejoin bound at three align sets the
model fails: the group holds about 20 entries after a stall, and the
restarted lane must discard down to the group's position at one pop a cycle
against the line rate. Four sets pass. A restarted lane needs about
L / (1 - r) cycles to catch up a lag of L entries at line rate r, so the
four-interval realignment of the Hauerite-LAL requirements holds only while
the group's backlog is small. Bench scenario: the restart test with
``pkt_ready`` held low for 200 cycles just before a lane restarts, measuring
the align intervals to rejoin.

D5. Rejoin at a high line rate (open). At up to 0.75 entries a cycle the
model fails the four-set bound without any credit stall. Lane 0 comes up one
entry behind the group and settles into a 16-cycle loop about three entries
behind it: it reaches HOLD on a set the group passes a cycle or two later, its
count behind crosses the stale margin only after that pop, and what it gains
while acquiring at one pop a cycle it loses again while holding. A variant in
which a stale holder also makes the group wait failed in the same loop,
because the holder is found stale only after the group has popped its set.
No rule checked here closes this case, so the committed model runs at 8b/10b
rates only. At 64b/66b (0.97 entries a cycle) with the minimum spacing of 128
entries a lane gains only about 4 entries an interval while acquiring, so the
same loop is expected unless the group wait brings the lane in. The
specification must settle the rule, for example by judging a passed set from
stream positions seen at the heads rather than from counts. Bench scenario:
the restart test at 5.15625 Gbaud with align sets every 128 entries, one lane
restarted one entry behind the others so that its ``lane_up`` rises as the
group pops an align set, measuring the intervals to rejoin.
