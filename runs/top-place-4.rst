top-place-4: the top on the third outline
=========================================

The top RTL of commit 730559b was synthesized again with the lanes as boxes
and placed by ``make top-place`` on the outline of 3,316.80 x 1,247.40 um.
Since run top-place-3 the register block takes ``hresetn`` raw (commit
ebc74c3), and the reset synchronizer clears from the raw reset in test mode.
The lane's abstract and timing views come from the routed lane of run
lal_lane-route-2 with its extracted parasitics, so the paths across the lane
pins no longer rest on placement estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-3 (3,124.80 x 1,270.08 um)
     - top-place-4 (3,316.80 x 1,247.40 um)
   * - top cells after synthesis
     - 21,605, 3,711 registers
     - 21,007, 3,713 registers
   * - placed cells
     - 24,344
     - 23,476
   * - use of the band
     - 58.9% of 56 rows
     - 45.5% of 72 rows (411,159 of 902,700 um2)
   * - global placement overflow
     - 0.0997
     - 0.0990
   * - scan chains
     - 3,569 flops on ``clk_core`` (chain 8), 142 on ``hclk`` (chain 9)
     - 3,573 flops on ``clk_core`` (chain 8), 140 on ``hclk`` (chain 9)

Setup at the slow corner with placement parasitics and ideal clocks, from
``build/lal_top/place/timing.txt``::

   clock clk_core  wns 1.082766 ns tns     0.000 ns failing 0
   clock rxclk0    wns 3.313345 ns tns     0.000 ns failing 0
   clock rxclk1    wns 3.317858 ns tns     0.000 ns failing 0
   clock rxclk2    wns 3.314272 ns tns     0.000 ns failing 0
   clock rxclk3    wns 3.318287 ns tns     0.000 ns failing 0
   clock hclk      wns 2.413426 ns tns     0.000 ns failing 0

Every clock keeps more than 5% of its period. The worst ``clk_core`` path
runs from the lane pin ``u_lane1/sts_code_errors[3]`` into the code error
count of the register block (+1.08 ns), the worst ``hclk`` path from the
read address register to ``hrdata[0]`` (+2.41 ns), and the worst lane clock
path from ``rx_data0[35]`` through its strip buffer into the lane pin
(+3.31 ns). The worst recovery is +1.82 ns, from ``rst_n`` into the deskew
controller.

The band is 45.5% used, and the placer keeps the cells at its target
density of 0.60, so the east end of the band above lane 3 stays almost
empty (see the picture).

Power grid
----------

The TopMetal1 straps of the top repeat 12 times a lane step, so that a pair
falls in the middle of every channel. Their pitch was 773.76 / 12 =
64.48 um and is now 821.76 / 12 = 68.48 um, since the old pitch would put
the pairs beside the three channels between the lanes (the thirteenth at
x = 853.1 um, over lane 1). With the new pitch a pair runs down every
channel to the port strip (x = 9.58, 831.34 um and so on), and the grid
generator lists five stretches of the strip without a TopMetal1 strap, such
as::

   [WARNING PDN-0178] Remaining channel (420.4600, -0.2200) - (1175.9400, 4.2800) on TopMetal1 for nets: VSS

where run top-place-3 reported one remaining channel along the whole
strip, from x = 9.58 to 3,106.82 um. The rails under each lane still have no
via up (PDN-0257 on each lane), as decided in run top-place-1.

Checks
------

The floorplan check in its top mode passes::

   note: outline 3316.8 x 1247.4 um, aspect 2.659
   note: channels [29.76, 29.76, 29.76, 29.76, 29.76] um
   note: band y = 975.24 to 1247.40 um, use 45.5% (411159 of 902700 um2)
   note: packet bus x = 1367.52 to 1949.28 um, centre 1658.40 um
   check_floorplan_top: 0 misses, 0 not on the pending list

``signoff run --early`` on the placed DEF passed lock, constrained (19
items), sdc (27) and exceptions (3).

.. figure:: top-place-4.png

   Placed top of run top-place-4 as a density map (picture of
   ``make top-place``).

Not run here: equivalence of the placed top, and hold, removal and clock
figures, which need the clock tree.
