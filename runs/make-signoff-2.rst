make-signoff-2: make signoff on the late-join RTL, SIGNOFF PASS at both levels
================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
7785b8e, with ``build/`` linked to an empty folder and an empty ``HOME``. It
rebuilt both levels from synthesis to GDS on the RTL with the late join
(commit 95c643c, the RTL change after freeze for counterexample D5), ran the
sign-off command on the lane and then the top, and then every project check.
It took 99 min 57 s of wall time, from 20:26 to 22:06::

   check_floorplan: 0 misses, 0 not on the pending list
   check_floorplan_top: 0 misses, 0 not on the pending list
   SIGNOFF PASS lal_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lal_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   scan shift: all 10 chains PASS
   four-state reset: PASS            (netlists, then RTL)
   restart netlist: PASS             (seeds 1, 2 and 3)
   check_read_latency: 0 misses
   check_utilisation: 0 misses
   flat timing: PASS
   clock report: PASS
   reset report: PASS
   0 failed

``record`` has nothing to judge in a run that writes the figures
(``runs/signoff.csv`` of this commit comes from it), and ``lock`` nothing in
a clone outside the project's own folder; CI judges both. The reset report
(``doc/reset_report.rst``) and the hand-off views in ``build/handoff`` were
written by this run, which names itself ``make-signoff`` in them.

.. list-table::
   :header-rows: 1

   * - Figure
     - lal_lane-signoff-2
     - top-signoff-2
     - make-signoff-2, lane
     - make-signoff-2, top
   * - setup slack, slow / typical / fast
     - +1.186 ns at slow
     - +0.189 / +2.066 / +2.460 ns
     - +1.186 ns at slow
     - +0.345 / +1.913 / +2.364 ns
   * - hold slack, worst corner (fast)
     - +0.060 ns
     - +0.004 ns
     - +0.060 ns
     - +0.094 ns
   * - static IR drop, worst rail
     - 0.07%
     - 0.62%
     - 0.07%
     - 0.55%
   * - DRC violations, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - synthesized cells
     - 6,549
     - 21,795
     - 6,549
     - 22,164
   * - top's own cell area
     -
     - 459,003 um2
     -
     - 469,837 um2
   * - power with the workload
     -
     - 135.7 mW
     - 23.4 mW
     - 136.8 mW
   * - coverage, lines and branches
     - 100% / 98.6%
     - 99.3% / 98.3%
     - 100% / 98.6%
     - 99.3% / 98.4%
   * - mutants caught, all and control
     - 26 of 30, 17 of 20
     - 27 of 30, 18 of 20
     - 26 of 30, 17 of 20
     - 28 of 30, 18 of 20

The lane's RTL and layout scripts did not change, so the lane repeats
lal_lane-signoff-2 exactly. The top grew by 369 cells for the late join
(deskew's set distance, passed-set and late-join comparisons and discard
counts) and the read pause after a leave.

Project checks on the same layouts: flat across the hierarchy, setup
+0.346 ns and hold +0.101 ns, recovery +3.362 ns and removal +0.140 ns (both
modes, both corners); ``clk_core`` 3.03 to 3.54 ns from its pin at the slow
corner with 0.51 ns of skew across the top and the four lanes, ``rxclk`` at
most 1.53 ns with 0.20 ns of skew, SRAM clock slew 0.087 ns at most; 4 to 6
register stages from a lane buffer read to the output register; 29.76 um
channels. The netlist restart run took 15,151, 16,645 and 14,515 core
cycles for seeds 1 to 3, checked 102,782, 123,418 and 98,019 bytes, and
realigned 446, 470 and 640 cycles (1, 1 and 2 align sets) after the last
restart.

What failed on the way
----------------------

The first trial layout of the late-join RTL (before this run) missed
sign-off: a reader's slot flop drove 324 fF against its 300 fF limit, and
setup kept only +0.060 ns, because rebuffering had left single-strength
buffers and weak gates on long wires to the merge and the readers (290 fF
at 1.8 ns of slew). Margins of 25% on load and slew in design repair made it
worse (two pins over, setup -0.134 ns); they also showed that the layout
stages after the floorplan did not follow a change of the flow settings,
which was fixed first (commit 4cdae92). Barring the single-strength buffer
in the top's layout and keeping 40% margins gave the layout of this run
(commit 2b1df00). The top's 4 ps of hold on ``scan_in[0]`` into lane 0 was
fixed where it is made: the delay cell that the top puts on each scan input
into a lane is now the largest one (commit ce93b19), 94 ps.

The first start of this run was stopped after a minute and started again in
the same folder. A process of the stopped run was still alive and wrote into
the new build folder, so the second start's lane sign-off refused its
folder as holding files it had not written. That start was stopped too, and
this run started once more in a folder of its own.

Not judged here: the release bars (``signoff run --release``), which were
not run; the join test's late-join rounds, which are not among sign-off's
bench runs (pending row bench-join-late).
