lockstep-1: the current RTL against Release 2.0 under the sign-off bench
========================================================================

Release 2.1 adds clock gates for power and must change no output in any
cycle (specification, section Power, Clock gating). The lock-step bench
runs the Release 2.0 RTL (commit 6174aae) and the current RTL side by side
on the same inputs, under every run of lal_top's sign-off bench, and stops
at the first clock edge where the two differ. The current RTL of this run is
that of commit c20755d, which differs from Release 2.0 only by the clock
gate of each lane's applied configuration (``lal_clock_gate`` in
``lal_lane_control``, with ``scan_en`` on its test enable).

Set-up
------

``make bench-lockstep`` writes two renamed copies of the RTL under
``build/lockstep``. ``scripts/lockstep_copy.py`` takes the files that the
design description of lal_top lists, at commit 6174aae (read with
``git show``) for one copy and in the work tree for the other, and prefixes
every module and package declared in them: ``r20_`` for Release 2.0 and
``now_`` for the current RTL. This covers ``lal_pkg`` with its imports and
the SRAM wrappers. The SRAM macro models and the kit's cells are not
declared in those files, so both copies share them.

The locked bench instantiates ``lal_top`` as ``dut`` and never refers into
it. ``tb/lal_lockstep.sv`` is a module ``lal_top`` with the same ports and
parameter, which places ``now_lal_top`` as ``u_now``, driving the ports,
and ``r20_lal_top`` as ``u_r20`` on the same inputs. The bench files are
used as they are.

.. list-table::
   :header-rows: 1

   * - Signals
     - Compared at
   * - ``pkt_valid``, ``pkt_data``, ``pkt_be``, ``pkt_sop``, ``pkt_eop``,
       ``scan_out``
     - both edges of ``clk_core``
   * - ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
     - both edges of ``clk_core`` and of ``hclk``
   * - at each lane instance (``u_lane0`` to ``u_lane3``): ``rd_data``,
       ``rd_valid``, ``rd_count``, the ten ``sts_*`` outputs, ``scan_out``,
       and the inputs that the top's logic drives (``rd_pop``,
       ``seq_rx_reset``, ``seq_rd_clear``, ``cfg_coding``,
       ``cfg_protocol``, ``cfg_rate``)
     - both edges of ``clk_core`` and of that lane's ``rxclk``

Each value is sampled just ahead of the edge and compared with ``!==``, so
an unknown bit in one copy against a known bit in the other is a
difference. Comparison starts at the first fall of ``rst_n`` (``clk_core``
and ``rxclk`` edges) and of ``hresetn`` (``hclk`` edges). The bench lowers
both 1 ps after power-up, before any clock edge. Cycle N counts the rising
edges of ``clk_core`` before the compared edge, as the bench's
``core_cycles`` does. At the first edge with a difference every differing
signal is printed, and the run stops with ``$fatal``::

   LOCKSTEP DIFF core cycle 1284 falling (9653.412 ns): u_lane1.sts_protocol is 1'h1, Release 2.0 has 1'h0

A run that ends without a difference prints the number of compared edges.
A run whose log has neither line, or in which no edge was compared, fails
the lock-step. The bench verdict is taken from the log without the
lock-step lines, by the rule of ``make bench-seeds``. A run passes when both
verdicts pass, and the target prints them apart.

The first draft compared at rising edges only. On a bad input that flips
bit 0 of ``pkt_be`` (below), the bench's scoreboard stopped the run at the
rising edge of core cycle 713 before the probe's block ran at that edge,
and the probe closed with "no difference at 713 clk_core edges". The
falling edge ahead of it now reports the difference first.

Runs
----

``taskset -c 0-3 make bench-lockstep`` on commit 30222ac, whose RTL, bench,
probe and make files were those of the work tree. Every entry of the bench
list ran with seeds 1 to 3, 36 runs in four jobs of one simulation thread
and one build thread. The simulator still used about 2.7 cores for each run
(274% on a rotator run), so the whole make was pinned to four cores.

.. list-table::
   :header-rows: 1

   * - Bench list entry
     - Lock-step, seeds 1 to 3
     - Bench, seeds 1 to 3
     - ``clk_core`` edges compared, seed 1
   * - ``workload``
     - no difference
     - pass
     - 35,133
   * - ``restart``
     - no difference
     - pass
     - 46,937
   * - ``resets``
     - no difference
     - pass
     - 179,394
   * - ``codings``
     - no difference
     - pass
     - 23,298
   * - ``backpressure,pacing``
     - no difference
     - seeds 1 and 2 pass, seed 3 fails
     - 76,560
   * - ``errors``
     - no difference
     - pass
     - 107,770
   * - ``registers``
     - no difference
     - pass
     - 160,362
   * - ``rotator``
     - no difference
     - pass
     - 6,678
   * - ``framing``
     - no difference
     - pass
     - 33,390
   * - ``rejoin``
     - no difference
     - pass
     - 85,590
   * - ``join``
     - no difference
     - pass
     - 119,894
   * - ``backlog,linerate``
     - no difference
     - pass
     - 342,329

Over the 36 runs, 3,644,182 ``clk_core`` edges (1,822,091 cycles),
2,739,684 ``hclk`` edges and 10,129,814 ``rxclk`` edges were compared
without a difference. The target's closing lines::

   wall time 54 s for the 12 entries of the bench list with seeds 1 2 3, 4 jobs of 1 thread
   lock-step: 36 of 36 runs without a difference
   bench: 35 of 36 runs pass
   both: 35 of 36 runs pass

The make therefore exits with an error. The one bench failure is the
``read_latency`` assertion in ``lal_output``, which fires in both copies at
the same time and leaves the outputs equal::

   ERROR: .../current/rtl/top/lal_output.sv:168: [ProcAssertFail] concurrent assertion failed
          Time: 68011887  Scope: lal_tb.dut.u_now.u_output.read_latency
   ERROR: .../release/rtl/top/lal_output.sv:168: [ProcAssertFail] concurrent assertion failed
          Time: 68011887  Scope: lal_tb.dut.u_r20.u_output.read_latency

This is backpressure seed 3, the listed miss of row ``read_latency`` in
``signoff/pending``. The sign-off bench alone on the current RTL
(``make bench-seeds`` over the same 36 runs) fails the same seed at the
same time and passes the other 35.

.. list-table::
   :header-rows: 1

   * - Set (four cores)
     - Wall time
   * - ``make bench-lockstep``, 36 runs
     - 54 s (46 to 52 s in three earlier runs with the same verdicts)
   * - ``make bench-seeds``, the same 36 runs on the current RTL alone
     - 23 s
   * - ``rotator`` seed 1 on one core, lock-step and alone
     - 1.00 s and 0.71 s
   * - ``workload`` seed 1 on one core
     - 1.50 s and 0.89 s
   * - ``backlog,linerate`` seed 1 on one core
     - 7.25 s and 3.59 s

The lane's gated paths
----------------------

The lane's 8b/10b and 64b/66b paths and the writer's data registers were put
on clock gates in later commits. ``LOCKSTEP_CURRENT`` takes the current copy
from a commit instead of the work tree, so the same probe ran on commit
123dc67 (``make bench-lockstep LOCKSTEP_CURRENT=123dc67``, pinned to four
cores as above). The first attempt stopped at its 36th run, backlog,linerate
seed 3, when the disk filled (``grep: write error: No space left on
device``), and that run was repeated alone. All 36 runs show no difference,
and the bench verdicts are those of the table above, with
backpressure,pacing seed 3 failing on ``read_latency`` in both copies. The
default bad input also stops registers seed 1 there, at the same edge and
signal. No wall time is given for this set, because of the repeated run.

The whole gated RTL
-------------------

The same target on commit 13c7086 (the lane's 23 gates, the top's 70, the
readers' half slots as registers of their own), and again on commit
4498adf, whose RTL is that of the release run make-signoff-7 (the gates
that also open through the reset, row R38 of the Design review), each run
pinned to three cores, gave the same lines:

::

   lock-step: 36 of 36 runs without a difference
   bench: 35 of 36 runs pass
   failed: backpressure,pacing seed 3: lock-step PASS (no difference at 76470 clk_core,
   57490 hclk and 294448 rxclk edges); bench: FAIL (... lal_output.sv:239: [ProcAssertFail] ...)

The one bench failure is the listed ``read_latency`` miss, which fires in
both copies at the same instant.

Bad inputs
----------

``make bench-lockstep-bad`` applies one sed edit to the renamed current
copy (``LOCKSTEP_BAD_FILE``, ``LOCKSTEP_BAD_EDIT``), checks that exactly one
line changed, runs one test (``LOCKSTEP_BAD_TEST``, ``LOCKSTEP_BAD_SEED``)
and passes only when the lock-step reports a difference. Its default holds
the gate of a lane's applied configuration open. The other four edits ran
through the same target with the variables set. The last column is the
sign-off bench alone on the same edit of the plain RTL, run by hand.

.. list-table::
   :header-rows: 1

   * - Edit
     - Test, seed 1
     - Lock-step
     - Bench alone
   * - ``lal_lane_control``: ``.enable (seq_rx_reset)`` to
       ``.enable (1'b1)`` (default)
     - ``registers``
     - core cycle 1284 falling (9,653.412 ns): ``u_lane1.sts_protocol``
       is 1'h1, Release 2.0 has 1'h0
     - fails at 10,176.7 ns: a protocol write to running lane 1 acted at
       once
   * - ``lal_output``: ``pkt_data <= '0`` in reset to
       ``pkt_data <= pkt_data``
     - ``workload``
     - core cycle 0 rising (4.059 ns): ``pkt_data`` is all X, Release 2.0
       has 0
     - passes
   * - ``lal_regs``: ``irq`` from ``!= '0`` to ``== '0``
     - ``registers``
     - core cycle 9 falling (67.962 ns): ``irq`` is 1'h1, Release 2.0 has
       1'h0
     - fails at 76.7 ns: irq is high while IRQ_ENABLE is 0
   * - ``lal_lane_control``: reset value of ``overflows_gray_q`` from
       ``4'd0`` to ``4'd1``
     - ``workload``
     - ``rxclk1`` cycle 22 rising (177.709 ns, core cycle 24):
       ``u_lane1.sts_overflows`` is 4'h1, Release 2.0 has 4'h0
     - passes
   * - ``lal_output``: ``pkt_be <= window_be`` to
       ``pkt_be <= window_be ^ 32'h1``
     - ``workload``
     - core cycle 713 falling (5,360.634 ns): ``pkt_be`` is 32'hfffffffe,
       Release 2.0 has 32'hffffffff
     - fails at 5,364.393 ns: a packet starts with bytes that match no
       data sent

The default edit shows no difference under ``workload``, ``codings`` and
``restart`` on seed 1, nor under ``backpressure,pacing``, where
``make bench-lockstep-bad LOCKSTEP_BAD_TEST=backpressure,pacing`` fails as
it should. The applied configuration moves early only when a test writes
``LANE_CFG`` to a running lane. Two of the five edits pass the bench alone
and are caught by the lock-step only.

What is not compared
--------------------

- Registers and nets inside either copy other than the lane ports listed.
  The specification (Power, Clock gating) lets the registers of a lane's
  unused coding path differ. The
  RTL assertions run in both copies and fail the bench verdict, not the
  lock-step.
- The lane's ``rxclk`` side, except through the lane's ports. Every status
  output is a ``clk_core`` flop (a synchronizer, or the applied
  configuration) and the data leave through the SRAM read port, so a
  difference that never reaches them is not seen. The ``rxclk`` edges only
  add sample points for the same ports.
- The lane inputs taken straight from the top's ports (``rxclk``,
  ``rx_data``, ``rx_lock``, ``clk_core``, ``rst_n``, ``scan_en``,
  ``test_mode``, ``scan_in``), which both copies share.
- Values between edges. Each signal is compared at both edges of its
  clocks, so a pulse shorter than half a period that starts and ends
  between two compared edges is not seen.
- Values before reset. Nothing is compared before the resets fall, 1 ps
  after power-up. After that an unknown value in both copies counts as
  equal, so a difference hidden behind unknown values in both is not seen.
- The ``hclk`` compares were never the first to see a difference. A
  ``clk_core`` edge follows every ``hclk`` edge within 3.759 ns, and the
  AHB outputs are compared there too.
- Scan and test mode. The bench ties ``scan_en`` and ``test_mode`` to 0, so
  the gates' test enable is never driven.
- A bench stop. When a bench check stops the run at a rising edge, that
  edge may not be compared. The falling edge before it is, which covers the
  registered outputs. A run stopped by the lock-step does not finish its
  test, so only the first differing edge is known.
- Other settings: seeds 1 to 3 only (the listed framing seed 5 is not
  among them), ``ROT_POSITIONS`` = 32 only, and the four-state simulator
  only. Sign-off runs its bench in Verilator, where the lock-step was not
  run. The probe tops (``lal_probe_tb``, ``lal_trace_tb``) refer into
  ``dut`` and cannot run on this one.
- The current copy is read from the work tree, so uncommitted changes are
  compared too. This run had a clean tree.
