irq-reset-1: interrupt events lost across hresetn in Release 2.3
=================================================================

The register block of Release 2.3 (commit eafa8c0) lost interrupt events
that the interface specification (section Resets, ``hresetn`` alone) says
are delivered after a fabric reset. Release 2.3 had moved the clear of the
event word (``event_transfer``) from the core reset to ``hresetn``, taken
into ``clk_core`` through a reset synchronizer, so that a core reset could
not change the word while the bus side sampled it. The request and the
pending set, which decide whether and when the word is sent, stayed on the
core reset. While ``hresetn`` or its synchronized release held the word at
0, the core side went on loading events into it and opening requests, and
a word loaded before the fall whose request was still open was cleared
too. After the release the bus side took the open request and set
``IRQ_STATUS`` from a word of 0, so the event was gone.

Mend
----

The word's reset synchronizer now takes the OR of the core reset and
``hresetn``, so the word is cleared only while both resets are asserted
(power-up), and no word is loaded before the synchronizer releases, so an
event that comes earlier waits in the pending set (commit cb409ce). Under
``hresetn`` alone the word keeps the events of an open request and those
loaded during the reset, and the bus side takes the request after the
release. Under ``rst_n`` alone the word does not change, so an event whose
request has reached hclk is still delivered, as in Release 2.3. In the
shift mode the synchronizer is bypassed by ``rst_n``, as before.

The access operation and configuration words, read on the core side, keep
the Release 2.3 arrangement, and the RTL was read for the same cause
there. The bus side can open a request while ``rst_n`` holds either word
at 0, in the two or three hclk cycles before it sees the core in reset. An
access request is then withdrawn with ERROR once the bus side sees the
reset, which the minimum length of ``rst_n`` lets it do before the core
side leaves reset. A configuration request is answered after the release
with the word at 0, the core copy's own reset value, and the bus side,
which marks the configuration for sending again whenever the core is in
reset, then sends the real word (the reload about 11 clk_core cycles after
release, inside the 32-cycle DOWN). Neither word loses what it carries.

Test
----

The bench's test ``irqreset`` (second test of the resets run) was written
from the specification and the fault report by an author who wrote none of
the mend. Lanes 1 and 3 in 64b/66b at rate code 3, one group, idle link:

- ``hresetn`` rounds: a reference burst of 31 invalid sync headers gives
  the ``irq`` rise with no reset; in 8 trials a lane ``hresetn`` falls 3,
  4, 5, 6, 7, 8, 10 or 13 hclk cycles before it, for 4 to 5 hclk cycles.
  After the disable that follows, ``IRQ_STATUS`` must hold the four
  lane-down bits and the lane's alignment-loss bit whenever
  ``LANE_EVENTS`` counted the loss and ``irq`` had not shown it.
- ``rst_n`` rounds: ``rx_lock`` drops at a fixed phase, and ``rst_n``
  falls in the last hclk cycle before the edge at which the reference's
  lane-down event sets ``IRQ_STATUS``. ``irq`` must rise at the
  reference's edge.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - Release 2.3
     - fails: 12, 12, 10, 13, 14, 13, 12 and 10 of 20 trials on seeds 1
       to 8, every miss in the ``hresetn`` rounds at leads of 3 to 10
       cycles
   * - mended (commit cb409ce)
     - passes, seeds 1 to 3 as run in the bench, seeds 1 to 64 of the test
       alone with no miss
   * - scratch copy, word cleared by the core reset as in Release 2.2
     - the four ``rst_n`` trials fail on seeds 1 to 3 (``irq`` never rises,
       ``IRQ_STATUS`` 0); the ``hresetn`` rounds pass

First message on Release 2.3, seed 1::

   lane 1, hresetn 0.050 ns after the hclk edge 3 cycles before the earliest reference rise (360.0 ns after the burst): IRQ_STATUS 0000000f after the reset, expected 0000020f; 1 alignment losses counted

The test adds 146 to 153 us of simulated time and about 4 s to sign-off's
resets run; sign-off's bench on the merged test passed 20 of 20 items. What
it leaves unjudged is row bench-irqreset.

Trial layout
------------

The lane is unchanged. The top was laid out again from its floorplan on the
mended RTL, and sign-off's timing, slack, crossings and the checks that
share their sessions passed on it (run ev-trial1, not recorded). The
recovery check of ``hresetn`` into the synchronizer now runs through the
OR gate:

.. list-table::
   :header-rows: 1

   * - Figure (top, functional mode)
     - Release 2.3
     - trial
   * - worst setup, slow
     - +0.546 ns
     - +0.742 ns
   * - worst hold, fast
     - +0.102 ns
     - +0.094 ns
   * - recovery, ``hresetn`` to ``u_event_reset``, slow
     - +1.082 ns
     - +1.138 ns
   * - crossings
     - pass
     - pass (reset/hresetn 2 crossings)

``make gatesim`` (scan shift of every chain, four-state reset on the
netlist and the RTL) passed on the trial netlist.

Not done
--------

No equivalence of the register block against Release 2.3 was run, since
it differs by design. The ``rst_n`` rounds fail only on a scratch copy,
not on any release's RTL.
