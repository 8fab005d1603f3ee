top-signoff-1: the first whole sign-off run of the top
=======================================================

The top was routed again from its floorplan with TopMetal2 supply stripes
of 5.0 um in place of 2.0 um, against the lane views of run
lal_lane-signoff-2, and the sign-off command ran every check on it in both
modes at every corner (``signoff run signoff/lal_top.toml --record``, from a
clean checkout of commit 07ab00e). The top's tool time-outs were raised
(``patience = 8``), because the DRC decks had not finished in the time that
the earlier runs allowed.

Static IR drop
--------------

The chip's ring reaches each horizontal TopMetal2 stripe only at its west
and east ends, so the run feeds the top at those ends (the feed points are
written from the routed DEF by ``scripts/power_sources.py``). On the layout
of run top-route-1 the drop then missed the top's share of 1.0% on VSS, at
the middle of the north edge, 1,658 um from either end::

   fail drop/VSS: 1.0259 % (at most 1), 12.3 mV at output290 (1712.61, 1247.19)

The stripes carry the four lanes' current (94 mW of the 136 mW) as well as
the band's, and TopMetal2 carries no signal, so the stripes were widened to
5.0 um at the same pitch of 30.24 um. A first check of the drop on the
widened stripes (``--only power,ir`` in a build without the lane's sign-off
report) gave 0.41% and 0.58%, because it left out the lanes' power, and those
figures went into the commit that widened the stripes. The whole run below
counts the lanes and gives the figures in the table.

.. list-table::
   :header-rows: 1

   * - TopMetal2 stripes
     - VDD drop
     - VSS drop
     - Setup, slow
     - Hold, fast
   * - 2.0 um (top-route-1)
     - 0.84%
     - 1.03%
     - +0.128 ns
     - +0.039 ns
   * - 5.0 um (this run)
     - 0.45%
     - 0.61%
     - +0.639 ns
     - +0.052 ns

Results
-------

Every check passed except the mutant check, which was open on its pending
row (25 of 30 mutants caught over all modules, against 26). The bench has
since caught 28 of 30 (commits cfaaf73 to d3898cb), and the row was removed.
The DRC ran 862 rules and found no violation in 70 minutes. Markers that the
decks left inside the lanes, which the run reads as black boxes whose own
run passed, are set aside by sign-off. The project's own check of the lane
edges (run lane-edge-drc-1) found none on the real shapes. The DRC was only
marked failed because the pending row written when the decks had not
finished no longer covered a failure, and that row was removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, functional mode, slow / typical / fast
     - +0.639 / +2.053 / +2.467 ns
   * - hold slack, worst over modes and corners
     - +0.052 ns (fast corner)
   * - ``clk_core`` mean latency, skew, port registers, clock slew
     - 3.28 ns, 0.47 ns, within 0.25 ns of the mean, 56 ps
   * - power with the workload, of which the lanes
     - 135.9 mW, 93.7 mW
   * - static IR drop, VDD and VSS
     - 0.45%, 0.61%
   * - coverage, lines and branches
     - 99.1%, 98.1%
   * - router violations, DRC violations, LVS
     - 0, 0, pass
   * - cells of the top's own logic, placed cells, cell area
     - 19,373 after synthesis, 27,320 placed, 466,664 um2
   * - wire
     - 1,882,997 um, 224,966 vias
   * - global routing
     - 5 gcell edges over their adjusted capacity, all with free tracks

Density was not checked, and the lanes' insides are judged by their own run.

.. image:: top-signoff-1.png
