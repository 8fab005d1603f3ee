lal_lane-route-2: the widened lane routes
=========================================

The lane RTL of commit 730559b, with the reset synchronizer cleared from the
raw reset in test mode, was synthesized again (6,552 cells, 1,273 registers)
and taken from the floorplan to the final stage on the third outline,
792.00 x 967.68 um (1,650 sites by 256 rows). The SRAMs keep their order,
halos and channels, so each SRAM row now has a strip of 44.6 um on either
side where run lal_lane-route-1 had 20.6 um. Nothing else in the layout
flow changed but the fill cells and the hold margin below.

.. list-table::
   :header-rows: 1

   * - Figure
     - lal_lane-route-1 (744.00 x 1,050.84 um)
     - lal_lane-route-2 (792.00 x 967.68 um)
   * - placed cells
     - 8,290 cells, 141,204 um2
     - 8,205 cells, 140,237 um2
   * - utilization at placement
     - 50.0%
     - 50.9%
   * - global placement overflow
     - 0.0994
     - 0.0990
   * - global routing overflow
     - 1,518 tracks on 772 gcell edges
     - none
   * - tightest global routing area
     - 175% of what detailed routing can fill, beside SRAM_A
     - 82%, in the west strip beside SRAM_A
   * - detailed routing
     - not run
     - 0 violations, 0 antenna violations after repair
   * - final cells
     - not reached
     - 8,694 cells, 147,340 um2, 51.9%

Global routing usage by layer::

   Metal2           91234         14532           15.93%             0 /  0 /  0
   Metal3          107850         17697           16.41%             0 /  0 /  0
   Metal4           90358         14135           15.64%             0 /  0 /  0
   Metal5          145253         21021           14.47%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (14.4, 676.8) (43.2, 705.6) um: 82% of what detailed routing can fill; 0.0% of the die is above 100%.

The cells grew 5.1% from placement to the final stage, as the 5% that the
outline allows for the tree and hold repair.

Timing
------

Slack at global routing, global routing parasitics, from
``build/lal_lane/grt/timing.txt``::

   slow   max  rxclk>rxclk          worst    2.738 total     0.000 failing     0 of   3395
   slow   max  clk_core>clk_core    worst    1.134 total     0.000 failing     0 of    636
   fast   min  clk_core>clk_core    worst    0.151 total     0.000 failing     0 of    636
   fast   min  rxclk>rxclk          worst    0.150 total     0.000 failing     0 of   3395

The tree step gave::

   [INFO CTS-0901]  Latency 950.2 - 1137.8 ps, skew 187.6 ps, largest slew at a register 82.4 ps, wire 6533 um
   [INFO CTS-0901]  Latency 1177.5 - 1364.8 ps, skew 187.3 ps, largest slew at a register 83.4 ps, wire 21836 um

The first pass through the final stage repaired hold with the 0.1 ns margin
of the earlier runs. Sign-off's slack check then failed at the fast corner,
where it reads minimum RC::

   fail hold/func/fast_1p32V_m40C: -0.000852 ns (at least 0), u_writer.write_data_q[21]$_DFFE_PP0P_/Q to u_buffer.u_sram_a.u_macro/A_DIN[21]; 1 of 2650 endpoints miss, by 0.000852 ns in all

The SRAM's hold time at that pin is 0.359 ns at the fast corner. At global
routing every hold endpoint had kept at least 0.101 ns by the flow's own
parasitics, which sign-off scales down at the fast corner. The margin was
raised to 0.15 ns and the lane built again from the floorplan. Sign-off's slack and electrical checks
on the final lane (``--only slack,electrical``):

.. list-table::
   :header-rows: 1

   * - Check
     - Hold margin 0.10 ns
     - Hold margin 0.15 ns
   * - setup, worst over modes and corners
     - +1.093 ns
     - +1.137 ns (SRAM_A read data into ``u_read_port.rd_data[25]``, func, slow)
   * - hold, worst over modes and corners
     - -0.001 ns
     - +0.063 ns (shift, fast)
   * - slack items
     - 40 of 42
     - 42 of 42
   * - electrical items
     - 19 of 19
     - 19 of 19

The layout groups run on the same lane (``--only placement, macros, grid,
routing, antenna, clocks, sdc, constrained, exceptions, crossings``) passed
every item but one: the routing check found nothing under the pending row
for the lane's routing, which was then removed.

Views
-----

The abstract and the three timing views were written from ``6_final.odb``
with its extracted parasitics, each corner in a session of its own, from
the functional constraints without ``set_driving_cell``::

   [INFO FLW-0861] edge rails as pins: VSS, obstruction clipped to 792.0 x 967.68

.. figure:: lal_lane-route-2.png

   Routed lane of run lal_lane-route-2 with Metal2 and Metal4 shown: the
   wires between the channels and the receive logic pass SRAM_A and SRAM_B
   in the strips at the left and right edges.

Not run here: the bench on the netlist, equivalence of the routed netlist,
power, IR drop, DRC and LVS.
