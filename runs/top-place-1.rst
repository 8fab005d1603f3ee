top-place-1: first floorplan and placement of the top
=====================================================

The top RTL of commit 0d24bdc was synthesized with the lanes as black boxes and
placed with the flow of ``flow/lal_top`` on the planned outline of 3,720 x
1,500 um. Two inputs were not yet in the repository, and stood in for by
throw-away versions kept outside it: the deskew controller and the sequencer
(not yet written), and the lane's abstract and timing views (the lane was not
yet routed). The stand-in abstract has the planned size, the SerDes pins on
the south edge, every other pin on the north edge and TopMetal1 supply pins.
The stand-in timing view uses each lane pin's whole budget from the
specification (outputs 3.792 ns after the lane clock, inputs due 4.292 ns
before it), so paths across the lane pins read as tight as the budgets allow.
Every figure below is an estimate on those views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top cells after synthesis
     - 20,952 (3,530 registers), ``ROT_POSITIONS`` = 32
   * - placed cells
     - 24,395, with port, strip, repair and fanout buffers
   * - use of the band (47 rows above the lanes)
     - 58.9% of the row area
   * - scan chains
     - 3,388 flops on ``clk_core`` (chain 8), 142 on ``hclk`` (chain 9)
   * - global placement overflow
     - 0.099

Sizing
------

The lane synthesizes to 6,725 cells (run lal_lane-place-1), so four lanes and
this top come to about 47,800 cells, far from the 75,000 of the plan. The top
was therefore also synthesized at 16 and 8 rotator positions. Fewer positions
only shrink the rotator, so 32 stays nearest 75,000 and is kept, and the
planned size is what has to change. The stand-ins for the deskew controller
and the four sequencers account for 610 of the cells in each row below, so the
figures rise by what the real units add.

.. list-table::
   :header-rows: 1

   * - ``ROT_POSITIONS``
     - top cells
     - registers
     - with four lanes
   * - 32
     - 20,952
     - 3,530
     - 47,852
   * - 16
     - 19,852
     - 3,530
     - 46,752
   * - 8
     - 18,916
     - 3,530
     - 45,816

Timing
------

Setup at the slow corner with placement parasitics and ideal clocks, from
``build/lal_top/place/timing.txt``::

   clock clk_core  wns -0.495775 ns tns   -14.844 ns failing 78
   clock rxclk0    wns 1.117332 ns tns     0.000 ns failing 0
   clock rxclk1    wns 1.797491 ns tns     0.000 ns failing 0
   clock rxclk2    wns 1.151344 ns tns     0.000 ns failing 0
   clock rxclk3    wns 1.265577 ns tns     0.000 ns failing 0
   clock hclk      wns 1.104535 ns tns     0.000 ns failing 0

The target at placement is 5% of each period (-0.38 ns on ``clk_core`` and
the lane clocks, -0.50 ns on ``hclk``). ``clk_core`` misses it by 0.12 ns.

Failing paths
-------------

All 78 failing endpoints are counter flops of the register block for lane 3
(``u_regs.u_core.g_lane[3].*``), reached from ``u_lane3/sts_code_errors``,
``sts_disp_errors`` and ``sts_overflows``. The register block sits at the west
end beside the AHB-Lite pins, so lane 3's Gray counts cross about 3,000 um of
band (six inverter stages, 0.78 ns) and are then decoded and added in the same
cycle (2.65 ns of logic). With the lane using its whole output budget this
leaves -0.50 ns. The lane's output budget (Lane port budgets, section Core
outputs) assumes that every ``sts_*`` output ends in a register above its lane,
which does not hold for the counts. The fix belongs in the RTL: one register stage on ``sts_*``
above each lane before the decode, which costs a cycle of count latency and
nothing else.

Decisions
---------

* Rows are cut at the lane outlines by the flow's own script. ``cut_rows``
  with no halo also took the strip rows under the lanes, so the strip buffers
  of the SerDes pins landed in the band at y = 1,319 um and their wires added
  2.5 ns to ``rx_data3`` (slack fell to 0.15 ns on ``rxclk3``). With exact
  cuts every strip buffer sits under its pin.
* The channels between lanes hold no rows. With rows, 1,584 cells of the band
  drifted down the channels as far as y = 600 um, 700 um from the logic they
  belong to.
* The first TopMetal2 pair puts VDD on the port strip's middle rail. The
  wide-metal spacing to the lane keeps TopMetal1 under y = 4.41 um in the
  strip, so no pair fits there (PDN-0110 and PDN-0178 with pairs at the strip
  bottom). The strip's VSS comes from the lane edge rail and, for the bottom
  rail, from the channel straps (PDN-0257 stays as a warning for that rail).
* In the flow, ``scan_en`` and ``test_mode`` are free and timed on
  ``clk_core`` and ``hclk`` only. Timed on every clock, they gave false paths
  from the lane clocks into ``hclk`` flops (-2.63 ns) that repair then worked
  on.
* The ports are buffered ahead of global placement and each port net is held
  on its buffer. Timing-driven placement had replaced the buffers of
  ``scan_in[7]`` and ``scan_out[6]`` by inverter pairs.
* Setup is repaired once after placement. Without it, weak cells with slews
  above 1 ns left the merge stage's framing path at -1.41 ns and the core
  reset's recovery at the east readers at -1.93 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_core`` WNS
     - ``clk_core`` TNS
     - failing
   * - placement, no setup repair
     - -1.405 ns
     - -122.8 ns
     - 270
   * - with setup repair
     - -0.472 ns
     - -14.9 ns
     - 67
   * - with setup repair and a placement region for each lane's counters
     - -0.969 ns
     - -26.1 ns
     - 67
   * - with setup repair and the port nets held (the flow as committed)
     - -0.496 ns
     - -14.8 ns
     - 78

The region was dropped. Regions are closed to every other cell here, and in
the flat netlist only the flops carry the module name, so the counters' logic
had to stay outside the box and the paths grew.

.. figure:: top-place-1.png

   Placed top of run top-place-1 as a density map: the four lanes, the band
   above them and the TopMetal1 straps (picture of ``make top-place``).

Not run here: the clock tree, routing, hold, sign-off timing with extracted
parasitics, the power grid and drop analysis, and equivalence of the placed
top. The trunk script ``clock_trunk.tcl`` was run on this placement alone and
gave 2.40 ns at the slow corner from the pin to the last trunk buffer ahead of
each lane's tap. ``signoff run --early`` on the placed DEF passed lock,
constrained, exceptions and sdc, and ``--only crossings`` passed on it.
