flat-timing-2: flat timing, clocks and resets on the layout of top-signoff-1
============================================================================

The reports of run flat-timing-1 were made again on the top of run
top-signoff-1, whose TopMetal2 stripes are 5.0 um wide, with the lane of run
lal_lane-signoff-2. Both levels' parasitics are sign-off's own extraction
for each corner (``build/signoff/s3-top-full/parasitics`` for the top,
``build/signoff/s2-lane-full/parasitics`` for the lane)::

   make flat-reports FLAT=build/flat-s3 \
     FLAT_TOP_PARASITICS=build/signoff/s3-top-full/parasitics \
     FLAT_LANE_PARASITICS=build/signoff/s2-lane-full/parasitics

Every report passed, and ``doc/reset_report.rst`` was written again from
this run.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Lane alone
     - Top alone
     - Flat
   * - setup, func, slow
     - +1.186
     - +0.637
     - +0.637 (``clk_core`` to ``clk_core``)
   * - hold, func, fast
     - +0.101
     - +0.052
     - +0.101 (``rxclk0`` to ``rxclk0``)
   * - removal, worst of both modes and corners
     - +0.059
     - +0.158
     - +0.158 (``hclk``)
   * - ``clk_core`` insertion, slow: min, mean, max, skew
     - 0.880, 1.049, 1.075, 0.195
     - 3.176, 3.283, 3.434, 0.259
     - 3.009, 3.273, 3.434, 0.426 across the top and four lanes
   * - ``rxclkN`` insertion, slow: min, max, skew
     - 1.184, 1.389, 0.204
     -
     - 1.310, 1.518, 0.204
   * - SRAM clock-pin slew, slow
     - 0.087 at most
     -
     - 0.087 at most

The limits are 5.1 ns of insertion and 0.7 ns of skew for ``clk_core`` and
2.7 ns and 0.5 ns for each ``rxclkN``, and 0.2 ns of slew at the SRAM clock
pins. Hold in the top alone reads 0.049 ns worse than flat at the fast
corner, on the path from ``scan_in[0]`` into ``u_lane0``, for the reason
given in run flat-timing-1: with the lanes as blocks the input budget counts
from the clock pin. The lane's own removal (+0.059 ns in shift at the fast
corner) reads +0.101 ns or better flat.

The clock report covers the functional mode only, and no report covers the
typical corner.
