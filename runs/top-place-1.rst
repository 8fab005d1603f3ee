top-place-1: first floorplan and placement of the top
=====================================================

The top RTL of commit a30216b, with the sequencer of commit 3f87740, was
synthesized with the lanes as black boxes and placed by ``make top-place`` on
the planned outline of 3,720 x 1,500 um. Two inputs were not yet in the
repository and were stood in for by throw-away versions kept outside it: the
deskew controller (not yet written, 417 cells in its stand-in) and the lane's
abstract and timing views (the lane was not yet routed). The stand-in abstract
has the planned size, the SerDes pins on the south edge, every other pin on the
north edge and TopMetal1 supply pins. The stand-in timing view uses each lane
pin's whole budget (Lane port budgets, sections Core inputs and Core outputs):
outputs 3.792 ns after the lane clock, inputs due 4.292 ns before it. Paths
across the lane pins therefore read as tight as the budgets allow, and every
figure below is an estimate on those views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top cells after synthesis
     - 21,034 (3,662 registers), ``ROT_POSITIONS`` = 32
   * - placed cells
     - 24,661, with port, strip, repair and fanout buffers
   * - use of the band (47 rows above the lanes)
     - 60.5% of the row area
   * - scan chains
     - 3,520 flops on ``clk_core`` (chain 8), 142 on ``hclk`` (chain 9)
   * - global placement overflow
     - 0.099

Sizing
------

The lane synthesizes to 6,725 cells (run lal_lane-place-1), so four lanes and
this top come to about 48,000 cells, far from the 75,000 of the plan. The top
was therefore also synthesized at 16 and 8 rotator positions. Fewer positions
only shrink the rotator, so 32 stays nearest 75,000 and is kept, and the
planned size is what has to change. The deskew stand-in's 417 cells are in
every row below.

.. list-table::
   :header-rows: 1

   * - ``ROT_POSITIONS``
     - top cells
     - registers
     - with four lanes
   * - 32
     - 21,034
     - 3,662
     - 47,934
   * - 16
     - 20,038
     - 3,662
     - 46,938
   * - 8
     - 19,199
     - 3,662
     - 46,099

Timing
------

Setup at the slow corner with placement parasitics and ideal clocks, from
``build/lal_top/place/timing.txt``::

   clock clk_core  wns -0.551109 ns tns   -21.223 ns failing 124
   clock rxclk0    wns 1.116462 ns tns     0.000 ns failing 0
   clock rxclk1    wns 1.788937 ns tns     0.000 ns failing 0
   clock rxclk2    wns 1.156427 ns tns     0.000 ns failing 0
   clock rxclk3    wns 1.251918 ns tns     0.000 ns failing 0
   clock hclk      wns 1.579696 ns tns     0.000 ns failing 0

The target at placement is 5% of each period (-0.38 ns on ``clk_core`` and
the lane clocks, -0.50 ns on ``hclk``). ``clk_core`` misses it by 0.17 ns;
the recovery checks of the core reset meet with 0.89 ns to spare.

Failing paths
-------------

Every failing ``clk_core`` endpoint lies on a path between a lane pin and
logic of the register block or a sequencer. Grouped by start and end:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ns)
   * - ``u_lane3/sts_code_errors``
     - ``u_regs.u_core.g_lane[3]`` counters
     - 16
     - -0.551
   * - ``u_lane3/sts_rx_toggle``
     - ``u_seq3.timer_q``
     - 6
     - -0.487
   * - ``u_lane3/sts_overflows``, ``sts_disp_errors``
     - ``u_regs.u_core.g_lane[3]`` counters
     - 24
     - -0.373
   * - ``u_lane3/sts_rx_toggle``
     - ``u_seq3`` reset requests
     - 2
     - -0.311
   * - ``u_regs.u_core.config_q``
     - ``u_lane3/cfg_protocol``, ``cfg_rate``
     - 3
     - -0.266
   * - lanes 0 to 2, ``sts_*``
     - their counters
     - 68
     - -0.183
   * - ``u_lane2``, ``u_lane3``, ``rd_count``, ``rd_data``
     - readers, deskew stand-in, snapshot
     - 5
     - -0.192

The register block and the sequencers sit at the west end beside the AHB-Lite
pins, as the plan places them. A lane output arrives 3.79 ns into the cycle
(3.98 ns with the late derate), and the counters then decode the Gray count
and add it in the same cycle (2.65 ns of logic), after up to 3,000 um of band
for lane 3 (0.8 ns). The sequencer's stop timer does the same with the
toggle. The lane's output budget assumes a register above the lane, and its
input budget a flop no more than about 400 um away (Lane port budgets,
sections Core inputs and Core outputs); neither holds for these units. The fix
belongs in the RTL: one register stage in the top above each lane for
``sts_*`` and ``rd_count`` on their way to the register block and the
sequencer, and for ``cfg_*`` on their way to the lane. Each costs one cycle of
latency on a status or configuration path, where none is counted.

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
  reset's recovery at the east readers at -1.93 ns (RTL of commit 0d24bdc).

.. list-table::
   :header-rows: 1

   * - Run (RTL of commit 0d24bdc unless stated)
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
   * - the flow as committed, RTL of commit a30216b
     - -0.551 ns
     - -21.2 ns
     - 124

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
