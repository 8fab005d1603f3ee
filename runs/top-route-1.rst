top-route-1: the top routed against the routed lane
===================================================

The top of run top-cts-1 was taken through global and detailed routing and
the final stage, against the lane's views from its final database. It took
five changes to route and one more to meet hold at sign-off. Two of them are
in the lane's flow, so the lane was routed again (no record of its own, the
figures are below).

Global routing
--------------

With the layer adjustments of the earlier top flow (Metal2 0.65, Metal3
0.50, Metal4 to TopMetal1 0.15) global routing found 597 gcell edges over
their adjusted capacity by 630 tracks, all of them with free tracks left,
and 340 tracks over after repair. The congestion report put them in the
band between x = 1,785 and 1,995 um, horizontal, on Metal3 and Metal5, and
in columns that match the TopMetal1 straps (x = 1,790.1, 1,858.5, 1,927.0
and 1,995.5 um). Metal3 and Metal5 are the band's only horizontal signal
layers, and the via stacks from the rails up to each strap take part of
their tracks there, so the adjustment counted twice at the straps. Metal3
now keeps 0.30::

   [INFO GRT-9010] 597 gcell edges exceed the adjusted capacity by 630 tracks; all have free tracks.   (Metal3 0.50)
   [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.     (Metal3 0.30)

The few edges left over their adjusted capacity all had free tracks, and
setup was met with +0.94 ns at global routing, so detailed routing was
started.

Lane edges
----------

Detailed routing then did not converge (3,046 violations after four
rounds), and every violation lay at a lane's north or south edge:

.. list-table::
   :header-rows: 1

   * - Violations
     - Cause
     - Change
   * - 3,046: Metal4 shorts where the top's wires reach the lane pins
     - The abstract blocked Metal4 over the pins, and the top's 0.63 um
       keep-out strip ran along the whole width of each lane edge.
     - The abstract leaves a notch 0.22 um wider than each signal pin. The
       top keeps off the stripe ends alone, found from the lane's TopMetal1
       supply pins.
   * - 542: 466 zero-area Metal1 shorts between the top's edge-row cells
       and the lane's Metal1 obstruction
     - The obstruction ended where the shared rails end, so the cells' own
       rail pins touched it.
     - The Metal1 obstruction stays 0.60 um (wide-metal spacing) clear of
       the rails.
   * - 76: Metal4 shorts and spacing at pins beside VDD stripes
     - The keep-out treated VDD stripes as carrying via stacks too.
     - Via stacks are kept out only under the supply that owns the edge
       rails (VSS), VDD stripe ends on TopMetal1 alone.
   * - 8: Metal4 spacing to VSS stripe ends, two pins a lane
     - The lane's pin placer put north pins 0.12 um beside a stripe.
     - The lane keeps its north pins 0.5 um clear of every stripe, and was
       routed again.
   * - 0
     -
     -

The lane routed again with 0 violations and sign-off's slack, electrical,
placement, macros, grid, routing, antenna, clocks, sdc, constrained,
exceptions and crossings groups all passed on it (setup +1.186 ns, hold
+0.060 ns, 147,050 um2 of cells). Its DRC (3 of 3 items) and LVS (11 of 11)
passed as well, with the SRAMs as the kit's black boxes and density not
checked, and its routed netlist was proved equal to the RTL with the
equivalence step of CI run on the final database (``scan_en`` held at 0, so
the scan paths are not compared).

Sign-off timing
---------------

Sign-off's slack check on the first routed top::

   fail hold/func/fast_1p32V_m40C: -0.037073 ns (at least 0), scan_in[6] to u_lane3/scan_in[0]; 1 of 7594 endpoints miss, by 0.03707 ns in all
   figures: period_ns=7.518 setup_slack_ns=0.003017 hold_slack_ns=-0.037073

The setup path runs from a reader register driving 0.33 pF into the merge,
and the worst setup read 0.97 ns below the worst at global routing. Repair now keeps 1.0 ns of
setup margin and 0.15 ns of hold margin, as the lane does. That gave setup
+0.435 ns, but ``scan_in[6]`` still missed hold by 0.033 ns: the flow's
estimate at global routing gave the path +0.17 ns and the routed wire left
it short, so repair never saw it. Each scan input that runs into a lane now
has a held delay cell after its port buffer.

.. list-table::
   :header-rows: 1

   * - Check
     - First route
     - Margins 1.0 / 0.15 ns
     - Delay cells on the scan inputs
   * - setup, worst over modes and corners
     - +0.003 ns
     - +0.435 ns
     - +0.128 ns (``u_reader0.slot_q[0][43]`` into ``u_merge.ev_framing_error``, slow)
   * - hold, worst over modes and corners
     - -0.037 ns
     - -0.033 ns
     - +0.039 ns (``scan_in[0]`` into ``u_lane0``, fast)
   * - slack items
     - 44 of 48
     - 46 of 48
     - 48 of 48
   * - electrical, clocks
     - 19 of 19, 16 of 16
     - 19 of 19, 16 of 16
     - 19 of 19, 16 of 16

Sign-off's placement, macros, grid, routing, antenna, sdc, constrained,
exceptions and crossings groups passed on the same layout, with
458,410 um2 of the top's own cells.

On the last layout sign-off reads ``clk_core`` at a mean of 3.27 ns at the
slow corner, with 0.34 ns of skew among the top's registers, port registers
within 0.21 ns of the mean and 57 ps of clock slew.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at global routing, slow: ``clk_core``, ``hclk``
     - +1.251, +2.311 ns
   * - hold at global routing, fast
     - +0.150 ns
   * - gcell edges over their adjusted capacity after repair
     - 9, all with free tracks
   * - hold buffers (tree step, global routing)
     - 1,236 and 784
   * - detailed routing
     - 0 violations, 0 antenna violations after repair
   * - wire
     - 1,877,693 um, 220,605 vias

.. figure:: top-route-1.png

   Routed top of run top-route-1 as a density map over the lanes and the
   band.

LVS of the top passed (10 of 10 items, the lanes as blocks checked in their
own run). DRC of the top was stopped unfinished after 40 minutes. Of its
decks that had finished, six marked nothing and one marked 15 Metal2 and 1
Metal4 minimum-area shapes (M2.d, M4.d), such as::

   polygon: (1811.9,973.185;1811.9,973.705;1812.1,973.705;1812.1,973.185)
   polygon: (522.14,8.675;522.14,9.34;522.34,9.34;522.34,8.675)

They lie just inside the lanes' north and south edges, where the lane's own
DRC, with every deck, marked nothing. Their cause is not known, and the miss
is listed as pending.

Not run here: the bench on the netlists, equivalence of the top, power and
IR drop. Figures inside the lanes rest on their Liberty views, not on flat
timing.
