top-cts-1: the clk_core trunk and the top's clock trees
========================================================

The placed top of run top-place-4 was taken through the clock tree step with
the trunk script (24 buffers of ``sg13g2_buf_8`` from the pin up the west
channel, along the band and as an H-tree to a tap above each lane's
``clk_core`` pin). The tree builder works below the taps, on ``hclk`` and on
the 22 nets behind the ``hclk`` clock gates, with leaves of at most 8 sinks
and a skew bound of 0.25 ns. The constraints are read again on the built
tree before repair, as in the lane, so that the port budgets count from the
mean arrival. Figures are at the slow corner with placement parasitics and
the lane's views from run lal_lane-route-2, so they are estimates.

Centre branch
-------------

The trunk script as first written gave the centre datapath a tap of its
own, as many buffers from the pin as the lane taps. The tree builder then
delayed the top's flops below each lane tap by about 1.1 ns to match the
lane's own insertion, which the lane's timing view gives, while the centre
tap had no lane to match::

   [INFO CTS-0901]  Latency 22.9 - 1096.8 ps, skew 1073.9 ps, largest slew at a register 82.7 ps, wire 11827 um
   [INFO CTS-0901]  Latency 430.9 - 439.0 ps, skew 8.0 ps, largest slew at a register 69.8 ps, wire 8148 um

The first line is the tap of lane 0 (the lane pin at 22.9 ps, its
neighbours' flops up to 1.1 ns), the second the centre tap. The output
register was clocked at 2.27 ns against a mean arrival of 3.13 ns, so the
``pkt_ready`` budget, which counts from the mean, lost the difference::

   pkt_ready -> u_output.pkt_data[98]$_DFFE_PP0P_/D   slack 0.288 ns

and the lanes' flops were clocked about 1.1 ns after the centre's, over the
0.7 ns allowed across partitions. The centre datapath now shares the two
middle taps, each sink going to the nearest tap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Centre tap of its own
     - Centre on the middle taps
   * - sinks on the taps of lanes 0 to 3
     - 656, 832, 844, 757, and 488 on the centre
     - 656, 1,066, 1,098, 757
   * - ``clk_core`` setup, slow
     - +0.288 ns
     - +1.108 ns
   * - ``clk_core`` hold, fast
     - +0.101 ns
     - +0.101 ns
   * - top flops clocked
     - 2.27 to 3.48 ns
     - 3.35 to 3.41 ns

Tree
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``clk_core`` at the lane pins
     - 2.24 to 2.26 ns
   * - ``clk_core`` at the top's 3,573 flops
     - 3.35 to 3.41 ns, mean 3.22 ns with the lanes' pins
   * - ``clk_core`` at the lanes' flops (pins plus the lane's own 0.95 to 1.14 ns)
     - 3.19 to 3.40 ns
   * - ``hclk`` at its 140 flops
     - 0.40 to 0.84 ns, mean 0.60 ns
   * - hold buffers
     - 558, for 6,518 endpoints of both modes
   * - setup, slow: ``clk_core``, ``rxclk0`` to ``rxclk3``, ``hclk``
     - +1.108, +2.731 or better, +2.531 ns
   * - hold, fast: ``clk_core``, ``rxclk0`` to ``rxclk3``, ``hclk``
     - +0.101, +0.104 or better, +0.100 ns

The insertion stays under the 5.1 ns cap with about 1.7 ns to spare, and the
lanes' flops and the top's are within about 0.2 ns of each other. The
``hclk`` flops behind clock gates are clocked up to 0.24 ns from the mean.

.. figure:: top-cts-1.png

   Top of run top-cts-1 with only its clock buffers drawn: the trunk, the
   trees below the four lane taps and the ``hclk`` tree at the west end of
   the band.

Not run here: sign-off's clock checks, which need the routed top, and the
tree's figures with extracted parasitics.
