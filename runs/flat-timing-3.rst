flat-timing-3: flat timing, clocks and resets on the layout of top-signoff-2
============================================================================

The reports of run flat-timing-1 were made again on the top of run
top-signoff-2 (the read pacing of design review row R8), with the lane of run
lal_lane-signoff-2, on sign-off's extraction of each corner::

   make flat-reports FLAT=build/flat-s5 \
     FLAT_TOP_PARASITICS=build/signoff/s5-top-full/parasitics \
     FLAT_LANE_PARASITICS=build/signoff/s3-lane-full/parasitics

Every report passed, and ``doc/reset_report.rst`` was written again from
this run.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Top alone
     - Flat
   * - setup, func, slow
     - +0.189
     - +0.189 (``clk_core`` to ``clk_core``)
   * - hold, worst of both modes, fast
     - +0.004 (``rxclk0`` to ``rxclk0``)
     - +0.101
   * - recovery, removal, worst of both modes and corners
     - +2.056, +0.292
     - +2.056, +0.240
   * - ``clk_core`` insertion, slow: min, mean, max, skew
     - 3.187, 3.243, 3.295, 0.108
     - 3.016, 3.237, 3.296, 0.280 across the top and four lanes
   * - ``rxclkN`` insertion, slow: min, max, skew
     -
     - 1.308, 1.518, 0.204
   * - SRAM clock-pin slew, slow
     -
     - 0.087 at most

Hold in the top alone is 0.097 ns worse than flat on the path from
``scan_in[0]`` into ``u_lane0``, because with the lanes as blocks the input
budget counts from the clock pin (run flat-timing-1). The top's own hold
margin of 4 ps is thin, and sign-off judges the top alone.
