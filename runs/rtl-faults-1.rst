rtl-faults-1: four RTL faults of Release 2.2 and their mends
============================================================

Four faults of the Release 2.2 RTL (commit cacb3e7) were mended for
Release 2.3. Each has a new bench test that fails on the Release 2.2 RTL
and passes on the mended RTL, written from the specification by an author
who wrote none of the mends. The probes below were testbenches of their
own, run in the four-state simulator and not committed; the test results
are of the committed bench.

Lost block lock held the group
------------------------------

A 64b/66b lane that lost its block lock kept writing nothing until it
relocked, 430 to 560 core cycles later, while its sequencer kept it UP and
deskew kept it in GROUP, because ``sts_aligned`` reached only the register
block. The group popped nothing without the lane's head entry, so the other
buffers filled towards the full-buffer rule, and after the relock the
lane's entries, short by the blocks it had dropped, were delivered at wrong
stream positions until the next set. Deskew now registers ``sts_aligned``,
sends a lane whose lock falls while it is up to ACQUIRE two core cycles
later with one alignment loss, discards its entries until the relock and
then as many as it holds at the relock, and keeps the group wait and
forming from waiting for it (specification, Deskew, Lost lock). An 8b/10b
lane keeps its comma alignment until its receive reset, so the cause has
no other place. Commit c874d59.

Probe: 32 invalid sync headers on one lane's idle blocks at rate code 3,
four lanes, ``pkt_ready`` high, cycles from the end of the burst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Mended
   * - healthy lanes' peak occupancy (idle link)
     - 205 to 259 entries
     - 4 to 8 (one burst 41, the group wait at a set)
   * - bursts that restarted the healthy lanes
     - 1 of 40 (``IRQ_STATUS`` 0x0BBB, no loss counted on the faulty lane)
     - 0 of 56
   * - longest group stall
     - 338 to 434 cycles
     - 2 to 4 (one burst 62)
   * - faulty lane leaves the group
     - at the set after its relock
     - 2 cycles after ``sts_aligned`` falls
   * - misplaced bytes with traffic
     - 686 failures in 8 of 8 bursts
     - none in 16

Test ``lostlock`` (second test of the errors run) on the Release 2.2 RTL::

   lane 1 is still in the group 80 cycles after LANE_STATUS showed its lock lost (0000d132)

Its survey over seeds 1 to 6 filled the healthy lanes in 11 of 72 idle
bursts and stopped on misplaced bytes in the first or second traffic burst.
On the mended RTL it passes; a burst prints, for instance::

   LOSTLOCK burst 15 lane 1, 94 entries after a set of spacing 208 with traffic: lock lost
   241 cycles after the burst was sent, relocked 319 later, in the group again 80 later,
   0 restarts of its own; in GROUP for 0 cycles after the loss was seen; other lanes held
   at most 25 entries; IRQ_STATUS 00002220

Sign-off's mutant check on the mended top left the stale count taken at the
relock (``next_stale``) stuck at 0 as a survivor, with an uncovered branch,
since no round relocked with entries from before the loss still held. The
test gained such a round, a quick relock behind a stopped sink.

An 8b/10b start counted three code errors
-----------------------------------------

At the first ``rxclk`` edge after the receive reset, the comma search ran
over ``word_prev_q``, which still held its reset value. When the first word
began inside a K28.5 of negative disparity, two zeros of the reset value
and five ones of the word made a comma at position 38, and the next edge
decoded three symbols of zeros. The comma aligner now accepts a comma only
from the second edge after the release (``window_received_q``). The 64b/66b
gearbox read the same registers: its first block came from reset values,
counted no error but slipped once and dropped the next block. Its start
offset now resets three words on, so its first block begins at bit 0 of the
first word received; in an 8b/10b lane ``block_valid_q`` then stays 0.
Commit aab0fc1.

.. list-table::
   :header-rows: 1

   * - Probe
     - Release 2.2
     - Mended
   * - 32 starts, boundary at bit 8, K28.5 of negative disparity at bits 38 and 39
     - 25 starts count 3 code errors
     - none
   * - the same, boundary at bit 9
     - 75 code errors
     - none
   * - 132 starts of a 64b/66b lane
     - a slip on the reset value at every start, lock at edge 117 to 383
     - no such slip, lock at edge 115 to 369

Test ``startclean`` (second test of the codings run, 48 starts at the three
8b/10b rates) on the Release 2.2 RTL::

   clean-0 lane 1, LANE_CFG enable, boundary at bit 8, quarter 1: counts 3 code and 0 disparity errors

With ``+survey``, the 24 odd-quarter starts of 48 counted three each. Where
the split comma is skipped, the lane aligns on the next K28.5, which on
this link is of positive disparity and counts one disparity error, as the
interface specification states for a positive first comma.

The read-latency assertion under a dropping sink
------------------------------------------------

``latency_exempt`` marked only the beats in the pipeline in the cycle after
a ``pkt_ready`` low cycle, while the rotator carried its own mark to the
beats behind it until it waited for a beat. The rotator's ``behind_q`` now
follows ``latency_exempt``, and deskew's ``group_disturbed`` stays on while
the group still has a complete beat or the merge register is held. The
marks reach only the assertion: the synthesized top was the same netlist
as Release 2.2's, byte for byte. Commits 24bb288 and 5f312d5.

.. list-table::
   :header-rows: 1

   * - Run (ROT_POSITIONS 32 and 8, seeds 1 to 6, 120,000 cycles)
     - Release 2.2
     - Mended
   * - 94 to 300 bytes, 25% of cycles low
     - fires in 8 of 12
     - none in 12
   * - 65 to 93 bytes, 15% low
     - fires in 12 of 12
     - none in 12
   * - framing seed 5, backpressure seed 3 (the listed misses)
     - fires
     - pass

A copy with one register stage added in front of the output skid still
fires the assertion, with ``pkt_ready`` high (1,308 firings) and under the
dropping sink. Test ``sinkdrop`` (second test of the rotator run) on the
Release 2.2 RTL fired at 66,027 ns in sign-off's simulator; ``make
bench-sinkdrop`` fired in all 12 long runs there.

hresetn changed the word of an access in flight
-----------------------------------------------

``access_operation_q`` and ``config_transfer_q`` were reset by ``hresetn``
while the core side can sample them two clk_core edges after its
synchronized request rises, and ``event_transfer`` by the core reset while
the bus side samples it. A ``LANE_EVENTS`` clear met by ``hresetn`` after
its request had reached the core side became a ``GROUP`` read with zero
delays, and in silicon could become another command. The first mend
(commit 9caaf6d) took the reset off the three words. A trial layout then
failed the scan shift run of the final netlists: six flops of chains 8 and
9 came out of the reset unknown. Each word is now cleared by the reset of
the side that reads it, taken into the sending side's clock through a
reset synchronizer (commit b06ef01), so a reset of the sending side alone
cannot change it.

.. list-table::
   :header-rows: 1

   * - Probe (reset asserted 0 to 30 ns after the request rises, 61 steps)
     - Release 2.2
     - Mended
   * - ``LANE_EVENTS`` clear of lane 3 met by ``hresetn``
     - 23 done, 10 not done, 28 a ``GROUP`` read instead
     - 51 done, 10 not done, none other
   * - lane-down event met by ``rst_n``
     - 8 delivered, 53 lost
     - 52 delivered, 9 lost (request not yet on hclk)

The probe figures are of commit 9caaf6d; commit b06ef01 keeps the words
as stable under the reset of their own side. Test ``busreset`` (second
test of the restart run) on the Release 2.2 RTL::

   clk_core 0.65 ns after the access's third hclk edge, hresetn 10.75 ns after it: the clear
   was not done, though hresetn fell in the access's fourth hclk cycle or later

With ``+survey``, 35 of 132 clears were lost and 30 of 108 configuration
writes stopped every lane during ``hresetn``.

Trial layout and bench
----------------------

A trial layout of the mended RTL in the working build (not a release run)
gave, at sign-off's timing, a hold miss of 2 ps at the fast corner from
``scan_in[0]`` into lane 0's rxclk chain, behind one held delay cell and a
repair cell: repair tops such a path up to its 0.15 ns margin by an
estimate that reads the port wire with one RC for both corners. With three
held cells on the inputs of the lanes' rxclk chains (commit 12d5805) the
top's worst hold was +0.102 ns and setup +0.546 ns. The scan shift of all
ten chains and the four-state reset then passed.

With all four mends, sign-off's RTL groups passed at both levels: top bench
20 of 20, coverage 99.23% of lines and 98.57% of branches, mutants 29 of
30 and 18 of 20 (the stale count above, the reader's control flag of row
bench-read-skip and a reset synchronizer of row bench-hidden-top-state
survived); lane bench 16 of 16, coverage 100% and 98.77%, mutants 27 of 30
and 19 of 20. The errors run passed seeds 1 to 72.

Not run: equivalence proofs of the changed units against Release 2.2 (the
changes alter behaviour by design), and the lock-step bench, which now
differs from Release 2.2 at every lane start (the gearbox's first block)
and at every lost lock.
