lal_lane-route-1: the derived lane outline does not route
==========================================================

The lane of run lal_lane-place-3 was taken into global routing by
``make route``. The router stopped with congestion it could not remove::

   [WARNING GRT-1285] 198 nets must cross the edge of the area from (0.0, 0.0) to (744.0, 655.2) um, but at these settings the router counts 120 tracks across it, so the route can't finish. Macros there: u_buffer.u_sram_a.u_macro, u_buffer.u_sram_b.u_macro.
   [INFO GRT-9038] Overflow: 1518 tracks on 772 gcell edges, 525 edges short of tracks.
   [ERROR GRT-0116] Global routing finished with congestion.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflowed gcell edges
   * - Metal2
     - 16.1%
     - 710
   * - Metal3
     - 15.2%
     - 1
   * - Metal4
     - 17.7%
     - 815
   * - Metal5
     - 12.8%
     - 4

Cause
-----

The SRAM stack with its halos is 742.83 um wide in a lane of 744.00 um, so
no row and almost no routing room lies beside it. The macros block Metal1 to
Metal4 (their LEF obstructs Metal1 to Metal3 over the whole macro and Metal4
in 113 bars across it), and Metal5 runs across them. Every vertical
wire between the channels and the receive logic therefore passes each SRAM
row in the two strips of about 20.6 um at the lane's left and right edges,
on Metal2 and Metal4. Of the gcells in the congestion report, 292 lie over
SRAM_A and 105 in the strips beside it, where wires that must cross the
macro row find no track (tightest at x = 86 um, y = 662 um, 175% of what
detailed routing can fill).

Every SRAM row is crossed by all 80 data bits of an entry, as write data
from the south or as read data on their way north, together with the
addresses, the Gray pointers, the status counts and the scan and reset
wires. That is about 150 nets at the least and 198 in this placement,
against 120 tracks at the flow's layer derating and about 170 without it.
In the first outline (run lal_lane-signoff-1) each side of the stack had
98.6 um, and the lane routed with no violation.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tracks across the SRAM_A row
     - Overflow
   * - flow as committed (layer adjustment 0.3 on Metal2 to Metal5)
     - 120 for 198 nets
     - 1,518 tracks, 772 gcell edges
   * - no adjustment on Metal2 and Metal4 in the two strips
       (``set_global_routing_region_adjustment``, scratch flow)
     - 120 for 198 nets
     - 1,518 tracks, unchanged

The region adjustment did not change the router's count. Neither attempt
touches the cause, which is the width beside the stack. At the router's
density of about 2.9 tracks a micron of strip, 198 nets at 80% use need
about 86 um of strips, so a lane of at least 702.83 + 2 x 20 + 46 = 789 um
(1,644 sites). The outline is the specification's, so the miss is listed as
pending with this figure, and the lane's views come from its tree database.

.. figure:: lal_lane-route-1.png

   Placed lane of run lal_lane-route-1 as a placement density map (the top's
   density picture script on the lane's placed DEF): the three SRAMs span
   the lane, and only the narrow strips at its left and right edges are left
   for the wires between the channels and the receive logic.

Not run: detailed routing, the final stage and every sign-off check that
needs them, and a third attempt.
