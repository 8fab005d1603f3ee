lal_lane-signoff-2: the whole sign-off run of the lane
======================================================

The routed lane of run lal_lane-route-2 (third outline, north pins kept off
the stripes, abstract notched, as described in run top-route-1) was taken
through every check of the sign-off command in both modes at every corner,
with ``signoff run signoff/lal_lane.toml --record`` from a clean checkout of
commit 6de1fbc, which holds the bench of the mutant work (commits cfaaf73 to
d3898cb). The run gave SIGNOFF PASS, and its figures are in
``runs/signoff.csv``. An earlier whole run of the same layout on commit
a9fbb80 also passed every check, and a third on commit 0b95dd1, after the
top's RTL change for row R8, passed every check as well; ``runs/signoff.csv``
holds the figures of that last run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst over modes and corners
     - +1.186 ns (functional mode, slow corner)
   * - hold slack, worst over modes and corners
     - +0.060 ns (fast corner)
   * - clock latency and skew
     - 1.36 ns, 0.05 ns
   * - coverage, lines and branches
     - 100%, 98.6%
   * - mutants caught, all modules and control logic
     - 26 of 30 (86.7%), 17 of 20 (85%)
   * - power with the workload, static IR drop
     - 23.4 mW, 0.07%
   * - cell area, utilization (cells and SRAMs over the core)
     - 147,053 um2, 51.8%
   * - router violations, DRC violations, LVS
     - 0, 0, pass (SRAMs as the kit's black boxes)
   * - wire
     - 483,814 um

The DRC did not check density, and the IR drop is fed over the lane's own
TopMetal1 supply pins, as sign-off does for a partition; the top's share of
the drop is judged in its own run. The surviving mutants are listed in
``signoff/pending`` with the reason that no port sequence reaches them.
