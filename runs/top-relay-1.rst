top-relay-1: the top laid out again on the Release 2.0 read path
================================================================

Before the release run, the top was laid out twice on the changed RTL in a
scratch work tree, from the committed floorplan, pins, placement rules and
layout settings, against the lane of Release 1.2 (unchanged, its views
copied from run make-signoff-5). Nothing in the layout scripts or settings
was changed for it. The first pass used a version of the RTL whose fused
rotator step formed its condition from the previous beat's start and live
masks in logic (``merge_ready`` then came through a 32-bit reduction), the
second the committed RTL (commit 0992569), with that condition in a flop.

Synthesis of the first version named the rotator's live mask to a reader's
slot register, through ``merge_ready`` and the group pop, as its latest path,
with 0.03 ns to spare in its estimate. With the condition in a flop, the
latest path moved to the rotator's shifter (``start_q`` to ``window_data``),
which is unchanged, and synthesis then met the clock with 0.001 ns to spare
in its estimate (the same estimate gives 2.9 ns more for a build for speed).

.. list-table::
   :header-rows: 1

   * - Stage (slow corner)
     - ``clk_core`` setup
     - Worst path
   * - placement (condition in a flop)
     - +0.905 ns
     - a lane's ``sts_coding`` to ``u_deskew.set_request_q``
   * - global route
     - +1.005 ns, hold +0.449 ns
     - the same
   * - sign-off timing of the routed top, first version
     - +0.812 ns, hold +0.128 ns
     - ``u_deskew.group_coding_q`` to ``u_merge.ev_framing_error``
   * - sign-off timing of the routed top, committed RTL
     - +0.728 ns, hold +0.093 ns
     - a reader's slot register to ``u_merge.ev_framing_error``

The worst path of Release 1.2, from the deskew state to a reader's
``rd_pop`` (+0.918 ns), did not grow into the worst one: the worst
``rd_pop`` endpoint of the first routed top had +1.23 ns. The worst path now
runs through the merge's framing of the head entries into its framing-error
flop, logic that the change did not touch, so each reader's pop was left as
it is rather than being computed from registered group state. Sign-off's
other checks that were run on the first routed top (structure, placement,
antennas, grid, crossings, equivalence, parasitics, electrical, slack,
corners, macros, clocks, constraints, routing, power, IR drop) passed; DRC,
LVS against a signed-off lane, the bench and the level checks were left to
the release run. The project's own checks on the second routed top (scan
shift of all ten chains, four-state reset on the netlists and the RTL, the
restart run on seeds 1 to 3, the read-latency stage count, utilization and
flat timing) passed; the reset report was not written there, because it
needs the run's name and commit.
