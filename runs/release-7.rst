release-7: Release 2.2, spare cells and lane area, signed off and released
============================================================================

Release 2.2 is commit c346758, on which the release run was made; later
commits change records, documents and the pending list only. It puts spare cell groups into both levels for
metal-only ECOs and takes lane area back at the causes that run
area-breakdown-1 found (the specification, section Spare cells and area;
rows R39 to R50 of the Design review). The bench, outlines, pins,
placement rules and the constraints that sign-off reads are those of
Release 2.1.

What changed
------------

- RTL: the descrambler's history, header and payload registers and the
  writer's SRAM data registers load at every edge that their gates pass,
  without the hold path behind the gate, with the assertions
  ``hold_unneeded`` and ``write_hold_unneeded`` (run lockstep-2).
- Lane flow: hold repair keeps 0.06 ns between the lane's own registers and
  0.15 ns at the SRAM inputs and the registers behind the data input ports,
  which carry the difference as hold uncertainty in the flow; cells off the
  critical paths are sized down after global routing, hold and port buffers
  excepted (run lane-area-1, row R41).
- Both levels: spare groups after global placement (16 cells each, four of
  them tie cells, FIRM on legal sites from a cover of the rows) and two
  spare clock gates a level; the spare check, the spare list in the
  hand-off views, and the scan trace, floorplan, clock gate and reset
  scripts tell spares by their name.
- The ECO stage runs on the lane, takes spare lines and renames a used
  spare (run eco-trial-1).
- New measurements: the area breakdown (run area-breakdown-1) and the power
  of an 8b/10b lane (run power-8b10b-1).

Runs
----

Two candidates were laid out and timed with sign-off's timing groups before
the release run, in the project's own build folder. The first failed hold at
the top by 1.21 ns at the slow corner from ``rx_data3[4]`` into lane 3: the
downsizing had shrunk the lane's hold delay cells on its SerDes inputs, and
the top's setup repair then took the top's hold buffers off that path (row
R41). With hold and port buffers kept out of the downsizing and the
registers behind the lane's data inputs at the full hold margin (commit
0038de4), the second candidate timed at setup +0.688/+0.699 ns and hold
+0.054/+0.014 ns (lane/top). The spare groups then got four tie cells each
(commit 3abf385), and the third candidate, the design of the release run,
timed at +0.786/+0.860 ns and +0.034/+0.097 ns.

On a clean clone of commit c346758 beside the project's own folder, with
``build/`` linked to an empty folder and an empty ``HOME``,
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=make-signoff-8`` rebuilt
both levels from synthesis to GDS, ran the sign-off command on ``lal_lane``
and ``lal_top``, and then every project check on the final layouts, the
spare check and ``make handoff`` included (run make-signoff-8). It took
1 h 25 min (5,080 s). The release bars were then applied to the lane and to
the top one after the other in the same checkout and build::

   check_floorplan: 0 misses, 0 not on the pending list
   check_floorplan_top: 0 misses, 0 not on the pending list
   SIGNOFF PASS lal_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lal_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan shift: all 10 chains PASS
   four-state reset: PASS            (netlists, then the RTL)
   restart netlist: PASS             (seeds 1, 2 and 3)
   check_read_latency: 0 misses
   MISS: lal_lane: cells and macros take 52.67% of the core, over the 52.0% of the specification (section Lane size)
   check_utilisation: 1 misses
   flat timing: PASS
   clock report: PASS
   reset report: PASS
   clock gates: 23, driving 899 clock pins; spare clock gates left out: 2
   clock gates: 70, driving 2994 clock pins; spare clock gates left out: 2
   spares: PASS                      (lane: 34 groups, worst cell 141.8 um from a group centre)
   spares: PASS                      (top: 58 groups, worst band cell 142.6 um)
   1 failed

::

   signoff run signoff/lal_lane.toml --release --out build/signoff/release-lal_lane
   SIGNOFF PASS lal_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/lal_top.toml --release --out build/signoff/release-lal_top
   SIGNOFF PASS lal_top: 31 passed; not applicable: frozen, rebuilt, faults

The release runs took 734 s for the lane and 860 s for the top. As in
earlier releases, the top's release run noted that the kit's extra DRC
rules are not run for a release of over 10,000 cells; its run in
make-signoff-8 ran them on the same GDS, with no violation.

The one failed project check is the utilization check, which fails by
design above the specification's 52.0% since this release (row
utilisation-lane): the routed lane holds 147,491 um2 of cells without its
spares (51.87%) and 153,598 um2 with them (52.67%). ``lock`` compared the
locked limits and the locked bench and passed at both levels. ``record``
wrote the figures of both levels to ``runs/signoff.csv`` (committed with
this record). The power goals of the project's configurations (lane at most
21.0 mW, top with its four lanes at most 120.0 mW) were judged in both
runs. Density was not checked.

Before and after
----------------

Release 2.1 is run make-signoff-7 (record release-6) and the breakdown of
its layouts in run area-breakdown-1. Area by kind is from
``make area-breakdown`` on each release's final layouts (spare cells count
in their own kinds: registers, clock gates, ties and other logic). Power is
sign-off's figure on the workload at the typical corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - lane utilization, cells and SRAMs over the core (52.0% planned)
     - 52.27% (150,534 um2 of cells)
     - 52.67% (153,598 um2, 6,107 of them spares; 51.87% without them)
   * - top band use (no target)
     - 54.3% (490,349 um2)
     - 54.8% (494,921 um2, 10,375 of them spares)
   * - spares: groups, cells, area (lane / top band)
     - none
     - 34, 546, 6,107 um2 / 58, 930, 10,375 um2, two spare clock gates
       in each level
   * - lane area by kind (um2): registers, clock gates, clock tree, hold
       buffers, repair buffers, port buffers, ties, hold paths, other logic
     - 80,928, 709, 5,416, 2,867, 9,730, 1,201, 4,739, 3,400, 41,543
     - 82,582, 771, 6,535, 3,186, 8,408, 1,187, 5,734, 1,481, 43,714
   * - top area by kind (um2), same kinds; clock tree with the trunk and
       balancing cells
     - 240,217, 2,159, 29,526, 40,764, 48,711, 4,897, 44, 17,230, 118,362
     - 243,072, 2,221, 27,983, 36,711, 48,301, 4,739, 1,727, 15,952,
       126,170
   * - lane power (internal, switching, leakage)
     - 16.753 mW (13.373, 3.378, 0.002)
     - 16.808 mW (13.578, 3.227, 0.002)
   * - lane power by kind: registers, clock tree, other cells, SRAMs
     - 5.126, 2.296, 2.066, 7.265 mW
     - 5.036, 2.667, 1.844, 7.260 mW
   * - top with its four lanes (goal at most 120.0 mW); its own cells
     - 105.653 mW; 38.642 mW
     - 105.475 mW; 38.244 mW
   * - lane setup (slow) / hold (fast, shift)
     - +1.148 / +0.045 ns
     - +0.786 / +0.034 ns
   * - top setup (slow) / hold (fast)
     - +0.780 / +0.028 ns
     - +0.860 / +0.097 ns
   * - flat across the hierarchy, setup / hold
     - +0.376 / +0.107 ns
     - +0.163 / +0.086 ns, setup from ``rx_data2[6]`` to lane 2's front
       end (the lane's SerDes input registers keep more hold delay)
   * - worst recovery / removal over both modes (Reset report)
     - +1.407 / +0.133 ns
     - +2.228 / +0.166 ns
   * - gating checks (enable setup and hold at every gate)
     - in sign-off's slack, passed
     - in sign-off's slack, passed
   * - ``clk_core`` insertion, skew (slow, flat across partitions)
     - 3.249 to 3.784 ns, 0.535 ns
     - 3.189 to 3.767 ns, 0.578 ns (limits 5.1 and 0.7 ns)
   * - ``rxclk`` insertion, skew (slow, flat)
     - 2.089 to 2.405 ns, 0.307 ns
     - 2.177 to 2.429 ns, 0.247 ns (limits 2.7 and 0.5 ns)
   * - SRAM clock slew (slow, DR9, under 0.2 ns)
     - 0.080 ns
     - 0.079 ns
   * - static IR drop, lane / top
     - 0.06% / 0.65%
     - 0.055% / 0.69%
   * - cells, sign-off's count of the synthesized netlists (lane, top)
     - 6,737, 19,988
     - 6,357, 19,985
   * - placed cells, lane / top
     - 9,073 / 29,308
     - 9,273 / 29,753
   * - mutants caught, lane all / control, top all / control
     - 26 / 19, 29 / 19
     - 26 / 19, 29 / 19
   * - coverage, lines / branches, lane and top
     - 100% / 98.78%, 99.35% / 98.72%
     - 100% / 98.76%, 99.35% / 98.71% (row coverage-branches)

The lane's clock tree grew by 1,119 um2 and its clock power by 0.37 mW
against Release 2.1; the spare groups stand FIRM where the tree's buffers
and the logic would otherwise go. The top's own cells take 0.40 mW less.
Branch coverage fell by 0.02 points at both levels because four covered
branches left with the hold paths while the same three stay uncovered.

Hand-off
--------

``make handoff`` wrote the views of both levels, the spare lists among them,
to ``build/handoff`` of the release checkout (not committed). Checksums
(MD5) of the main views and the spare lists::

   4785e69476a2cd8e73c079fc66fc43f5  lal_lane/lal_lane.gds
   57ea77dd4c18af32ed1d79c9ab6bbf81  lal_lane/lal_lane.lef
   6be00532cbc9dd5125b13c435280aa25  lal_lane/lal_lane.v
   ae6e2b1236f89ca5f6e95f5841c46acd  lal_lane/lal_lane.spares.tsv
   2621bbdeef26705d2f61364036ae6071  lal_lane/lal_lane_slow.lib
   c2d1559736cabc74cd5ad31e6d88ce1d  lal_lane/lal_lane_fast.lib
   9a05f3267283d0ec76a87119ed3fa1de  lal_lane/lal_lane_typ.lib
   ae22afffe546ceb8af9391283e972e71  lal_top/lal_top.gds
   39f1ce9288ae98c41329a8f8be0fddf6  lal_top/lal_top.lef
   80206c7be145aa8af26efd3d4c275a92  lal_top/lal_top.v
   f6f9dbadfb21794dca41d442e514083b  lal_top/lal_top.spares.tsv

Not checked
-----------

- Density rules in DRC.
- The 818 top cells below the band have no spare within 150 um (row
  spares-below-band).
- The descrambler and the writer are not proved equal to Release 2.1 (row
  units-lane-unproved); the lock-step runs, the assertions and their bad
  inputs stand in.
- The ECO trial's routing, antenna, DRC and LVS checks ran on an earlier
  lane only (run eco-trial-1).
