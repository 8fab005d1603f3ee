make-signoff-1: the first whole make signoff from a clean checkout
==================================================================

``make signoff`` rebuilds both levels from synthesis to GDS, runs the
sign-off command on the lane and then on the top, and then runs the
project's own checks (netlist simulations, layout checks, flat reports and
the hand-off views). It ran on a clean clone of commit b14f683, with
``build/`` linked to an empty folder and an empty ``HOME``, on the RTL of
commit b82baeb (before the deskew change for counterexample D5).

Both levels gave SIGNOFF PASS and every project check passed, in
103 min 39 s of wall time::

   SIGNOFF PASS lal_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS lal_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   scan shift: all 10 chains PASS
   four-state reset: PASS            (netlists, then RTL)
   check_read_latency: 0 misses
   check_utilisation: 0 misses
   flat timing: PASS
   clock report: PASS
   reset report: PASS
   0 failed

``lock`` has nothing to judge in a clone outside the project's own folder,
where the locked copy is not reachable; CI and the working checkout judge it.
The lane's run took 15 min 12 s, most of it its DRC; the top's run took
about 85 min, of which the DRC's two longest decks took about 75 min on one
thread each.

The first attempt, at commit a7e1e0b, stopped after the layouts: the
floorplan check of the routed lane found no scan chain, because its trace
followed buffers and inverters but not the delay cell that hold repair puts
after ``scan_in``. The trace now follows delay cells too (commit 8c463a2),
and the check gives 0 misses on both routed levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - lal_lane-signoff-2
     - top-signoff-2
     - make-signoff-1, lane
     - make-signoff-1, top
   * - setup slack (slow corner)
     - +1.186 ns
     - +0.189 ns
     - +1.186 ns
     - +0.189 ns
   * - hold slack (worst corner)
     - +0.060 ns
     - +0.004 ns
     - +0.060 ns
     - +0.004 ns
   * - static IR drop
     - 0.07%
     - 0.62%
     - 0.07%
     - 0.62%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - synthesized cells
     - 6,549
     - 21,795
     - 6,549
     - 21,795
   * - mutants caught (all, control)
     - 26 of 30, 17 of 20
     - 27 of 30, 18 of 20
     - 26 of 30, 17 of 20
     - 27 of 30, 18 of 20

The layouts are the same as those of the named runs: the flow repeats
exactly at its pinned thread count, and every figure above agrees with them.
The top's hold margin is still the 4 ps of ``scan_in[0]`` into lane 0 at the
fast corner. The project's checks agree with run flat-timing-3 (flat setup
+0.189 ns, hold +0.101 ns, recovery +2.056 ns, removal +0.240 ns).

Not judged by this run: the deskew change for counterexample D5, which came
after it, and the netlist restart run, which joined ``make signoff`` after
it.
