top-place-2: the top placed on the lane's own views
===================================================

Run top-place-1 repeated with the lane's abstract and its slow, typical and
fast timing views as the lane flow wrote them from the routed lane (run
lal_lane-signoff-1), in place of the stand-ins at the lane's whole pin
budgets. The top RTL is that of commit a30216b with the sequencer of commit
3f87740, and the deskew controller is still a throw-away stand-in of 417
cells kept outside the repository. The flow is that of commit afb62de.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top cells after synthesis
     - 20,855 (3,662 registers), ``ROT_POSITIONS`` = 32
   * - placed cells
     - 23,915, with port, strip, repair and fanout buffers
   * - use of the band (47 rows above the lanes)
     - 59.9% of the row area
   * - scan chains
     - 3,520 flops on ``clk_core`` (chain 8), 142 on ``hclk`` (chain 9)
   * - global placement overflow
     - 0.100

Setup at the slow corner with placement parasitics and ideal clocks, from
``build/lal_top/place/timing.txt``::

   clock clk_core  wns 0.948339 ns tns     0.000 ns failing 0
   clock rxclk0    wns 3.640774 ns tns     0.000 ns failing 0
   clock rxclk1    wns 3.638922 ns tns     0.000 ns failing 0
   clock rxclk2    wns 3.640346 ns tns     0.000 ns failing 0
   clock rxclk3    wns 3.436792 ns tns     0.000 ns failing 0
   clock hclk      wns 1.615974 ns tns     0.000 ns failing 0

Every clock meets the placement target of 5% of its period, and the recovery
checks of the core reset meet with 1.31 ns to spare. The lane's status outputs
leave it 1.34 to 2.63 ns after its clock, not the 3.79 ns of its budget, so
the counters and sequencers at the west end now meet; the worst ``clk_core``
path runs from ``u_lane1/sts_code_errors`` into its counter (+0.95 ns). The
register stage proposed in run top-place-1 is therefore not needed at these
views, but the lane keeps only 1.2 ns of its output budget in hand on those
pins, and the top would miss again if the lane used it.

Cause and fix
-------------

Two things surfaced only with the real views.

* The lane's view checks ``seq_rx_reset`` against ``rxclk``, since the
  request asserts the receive reset asynchronously. At the top that is a path
  from ``clk_core`` into each lane clock, which was timed as synchronous::

     Startpoint: u_seq0.seq_rx_reset$_DFF_PP1_   Endpoint: u_lane0   -1.329 slack (VIOLATED)

  The constraints now bound it like the lane's own crossings (7.5 ns with
  ``-ignore_clock_latency``, hold not timed), and the crossing check lists it
  with the lane's core reset and SerDes lock inputs, whose synchronizers lie
  inside the lane.
* The lane's TopMetal1 supply pins reach 0.22 um below its outline, so the
  TopMetal2 VSS stripe that straddled the lane's south edge met them over only
  1.16 um and got no via (72 PDN-0110 warnings). Each pair is now spaced by
  4 um, and that stripe lies wholly over the lanes.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_core`` WNS
     - lane clocks WNS
     - PDN-0110 warnings
   * - stand-in lane views (top-place-1)
     - -0.551 ns
     - +1.117 ns
     - 0
   * - lane views, constraints and grid of top-place-1
     - +0.607 ns
     - -1.334 ns
     - 72
   * - receive reset bounded
     - +0.649 ns
     - +3.388 ns
     - 72
   * - receive reset bounded and pairs spaced (the lane views written again)
     - +0.948 ns
     - +3.437 ns
     - 0

Open
----

The lane's abstract obstructs Metal1 to TopMetal1 from 0.63 um below its
outline to 0.63 um above it. The top's rows abut the lanes, so the Metal1
rails at y = 7.56 um (VSS) and 1,319.22 um (VDD) lie on that obstruction
(PDN-9522), as do the edge rails of the cells in those rows. The lane's own
edge rails are on the same nets at the same places, so the silicon is sound,
but a check that reads the abstract sees supply wires in the lane's
obstruction. The abstract needs its obstruction kept to the outline with the
edge rails as supply pins; otherwise the top has to give up its second strip
row and first band row.

The port strip's bottom VSS rail is fed only by the channel straps, 929.76 um
apart (PDN-0257), as run top-place-1 decided; its drop is not measured yet.

.. figure:: top-place-2.png

   Placed top of run top-place-2 as a density map (picture of
   ``make top-place``).

Not run here: the clock tree, routing, hold, sign-off timing with extracted
parasitics, the power grid and drop analysis, and equivalence of the placed
top. ``clock_trunk.tcl`` run on this placement alone gives 2.51 ns at the slow
corner from the pin to the last trunk buffer ahead of each lane's tap. On the
placed DEF, ``signoff run --early`` passed lock, constrained, exceptions and
sdc, and ``--only crossings`` passed.
