lal_lane-place-3: the lane on its derived outline
==================================================

The lane RTL of commit 939803c was placed and taken through the clock tree
on the outline derived from the first synthesis, 744.00 x 1,050.84 um
(1,550 sites by 278 rows), with the flow of commit 3c0dfd7. The netlist is
the same as in run lal_lane-place-2 (6,553 cells, 1,273 registers). Only the
outline and the view step changed, so the SRAMs keep their order, halos and
channels.

.. list-table::
   :header-rows: 1

   * - Figure
     - lal_lane-place-2 (900 x 1,311.66 um)
     - lal_lane-place-3 (744.00 x 1,050.84 um)
   * - placed cells
     - 140,144 um2
     - 8,290 cells, 141,204 um2
   * - utilisation at placement
     - 33.1%
     - 50.0% (target 52%, window 47 to 53%)
   * - global placement overflow
     - not read
     - 0.0994
   * - ``clk_core`` WNS at placement
     - +1.285 ns
     - +0.567 ns
   * - ``rxclk`` WNS at placement
     - +2.387 ns
     - +1.940 ns

Slack at placement, slow corner, ideal clocks, from
``build/lal_lane/place/timing.txt``::

   slow   max  rxclk>rxclk          worst    1.940 total     0.000 failing     0 of   3395
   slow   max  clk_core>clk_core    worst    0.567 total     0.000 failing     0 of    635
   slow   max  clk_core>rxclk       worst    2.244 total     0.000 failing     0 of    208
   slow   max  rxclk>clk_core       worst    6.066 total     0.000 failing     0 of     24

The worst ``clk_core`` path is SRAM_B's read data into the read-data
register (6.39 ns of arrival against 6.96 ns required). It lost 0.7 ns
against the wider lane because the A/B channel now spans the whole lane and
the read-data registers spread along it.

The floorplan check passes with no miss::

   note: A/B channel 101.17 um
   note: SRAM_C channel 101.17 um (north edge)
   note: utilisation 50.0% (cells 141204 um2, macros 250054 um2)
   note: chain 0 on rxclk: 1099 flops
   note: chain 1 on clk_core: 174 flops
   check_floorplan: 0 misses, 0 not on the pending list

Clock tree
----------

The tree step of the flow, with the skew bound of run lal_lane-cts-1, gave::

   [INFO CTS-0901]  Latency 618.0 - 752.0 ps, skew 134.0 ps, largest slew at a register 66.1 ps, wire 5745 um
   [INFO CTS-0901]  Latency 910.1 - 1071.2 ps, skew 161.1 ps, largest slew at a register 84.6 ps, wire 23571 um
   [INFO RSZ-0032] Inserted 122 hold buffers.

Read on the tree with the constraints read again and placement parasitics
(estimates, since the lane is not routed):

.. list-table::
   :header-rows: 1

   * - Check
     - func
     - shift
   * - setup, slow corner
     - +0.905 ns
     - +6.410 ns
   * - hold and removal, fast corner
     - +0.101 ns
     - +0.069 ns
   * - recovery, slow corner
     - +2.979 ns
     - +19.156 ns
   * - SRAM clock pin slew, slow corner
     - 0.055 to 0.100 ns
     -

The SRAM clock pins stay under the 0.2 ns of the plan. In the shift mode
``rst_n`` is now timed as the tester drives it (Lane port budgets, section
Reset in the shift mode). Its worst removal is +0.069 ns at the core reset
synchronizer at the fast corner, and its worst recovery +19.2 ns.

Views
-----

The lane's abstract and its three timing views were written from the tree
database (``4_cts.odb``), the newest one, so the timing views rest on
placement parasitics and are estimates. The abstract's obstruction now ends
at the outline on every layer, the Metal1 obstruction leaves the two edge
rails free, and the rails are VSS pins::

   [INFO FLW-0861] edge rails as pins: VSS, obstruction clipped to 744.0 x 1050.84

With it the top's floorplan gave no PDN-9522 (rails on the lane's
obstruction), against one on each abutting rail in run top-place-2. The
lane's via stacks on those rails still reach 0.63 um past its outline on
Metal2 to TopMetal1, which the top keeps its own wires off.

.. figure:: lal_lane-place-3.png

   Placed lane of run lal_lane-place-3: SRAM_C, SRAM_A and SRAM_B from
   north to south across the whole width, the receive logic below them.

Not run here: routing (run lal_lane-route-1), extracted parasitics and
sign-off timing.
