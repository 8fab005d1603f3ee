top-place-3: the top on its derived outline
===========================================

The top RTL of commit ae18abf, which holds the deskew controller, was
synthesized with the lanes as boxes and placed by ``make top-place`` on the
outline of 3,124.80 x 1,270.08 um with the flow of commit ffe7890 and the
constraints of commit af059c4. The lane's abstract and timing views come
from the tree database of run lal_lane-place-3, so every figure that crosses
a lane pin rests on placement parasitics and is an estimate. No stand-in was
needed. The design description did not yet list the sequencer and the
deskew controller, so the run gave synthesis the file list with both added.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-2 (3,720 x 1,500 um)
     - top-place-3 (3,124.80 x 1,270.08 um)
   * - top cells after synthesis
     - 20,855 (deskew stand-in)
     - 21,605, 3,711 registers
   * - placed cells
     - 23,915
     - 24,344
   * - use of the band
     - 59.9% of 47 rows
     - 58.9% of 56 rows (389,905 of 661,458 um2)
   * - global placement overflow
     - 0.100
     - 0.0997
   * - scan chains
     - 3,520 and 142 flops
     - 3,569 flops on ``clk_core`` (chain 8), 142 on ``hclk`` (chain 9)
   * - PDN-9522 (rails on a lane's obstruction)
     - one on each abutting rail
     - none

Setup at the slow corner with placement parasitics and ideal clocks, from
``build/lal_top/place/timing.txt``::

   clock clk_core  wns 0.976675 ns tns     0.000 ns failing 0
   clock rxclk0    wns 3.640862 ns tns     0.000 ns failing 0
   clock rxclk1    wns 3.640862 ns tns     0.000 ns failing 0
   clock rxclk2    wns 3.640862 ns tns     0.000 ns failing 0
   clock rxclk3    wns 3.637194 ns tns     0.000 ns failing 0
   clock hclk      wns 2.009001 ns tns     0.000 ns failing 0

Every clock meets the placement target of 5% of its period. The worst
``clk_core`` path runs from ``u_lane2`` into ``u_deskew.set_request_q``
(+0.98 ns), and the worst ``hclk`` path from ``haddr[3]`` into the read
data register (+2.01 ns).

Resets, with ideal clocks (hold and removal at placement are for reference
only):

.. list-table::
   :header-rows: 1

   * - Mode
     - Recovery, slow
     - Removal, fast
   * - func
     - +2.27 ns
     - +0.22 ns (``hresetn`` into the bus reset synchronizer)
   * - shift
     - +23.92 ns
     - +0.15 ns (``rst_n`` into the core reset synchronizer)

``hresetn`` is now timed as a bus input on ``hclk`` in both modes, and
``rst_n`` in the shift mode against ``clk_core`` (Lane port budgets,
section Resets at the top). ``signoff run --early`` on the placed DEF passed
lock, constrained, exceptions and sdc in both modes, and ``--only
crossings`` on it, with a scratch configuration that points at the placed
DEF, passed 9 of 9 items.

The floorplan check in its top mode passes::

   note: outline 3124.8 x 1270.08 um, aspect 2.460
   note: channels [29.76, 29.76, 29.76, 29.76, 29.76] um
   note: band y = 1058.40 to 1270.08 um, use 58.9% (389905 of 661458 um2)
   note: packet bus x = 1271.52 to 1853.28 um, centre 1562.40 um
   check_floorplan_top: 0 misses, 0 not on the pending list

Open
----

* The port buffer of ``scan_out[9]`` misses the slew and capacitance limits
  less the repair margin after placement (RSZ-9430, RSZ-9601). Its net to
  the port is held, so repair leaves it. The electrical check at sign-off
  decides it.
* Repair reports one net ahead of reset pins that switching neighbours could
  disturb (RSZ-9971, net ``_00926_``).
* The bottom rail of the port strip still has no via up under the lanes
  (PDN-0257 on each lane), as decided in run top-place-1.

.. figure:: top-place-3.png

   Placed top of run top-place-3 as a density map (picture of
   ``make top-place``).

Not run here: the clock tree, routing and every later stage of the top,
since the lane does not route (run lal_lane-route-1), and equivalence of the
placed top.
