lane-area-1: taking lane area back for Release 2.2
==================================================

The Release 2.1 lane holds 150,534 um2 of cells, 52.27% of its core with the
SRAMs, where section Lane size of the specification allows 52.0%
(148,476 um2). Run area-breakdown-1 lists the causes. This record gives the
three attempts made on them, each judged on the lane at placement or global
routing with the lane's own flow (4 threads, `make place` and `make grt`),
before the spare cells were added. Cell areas leave out fill and antenna
cells and the SRAMs.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause in area-breakdown-1
     - Result
     - Kept
   * - 1. tie cells shared between neighbouring SRAM pins
     - 653 tie cells, 4,739 um2, one for each tied SRAM input
     - the router's design repair puts them back
     - no
   * - 2. timing-driven placement without kept buffers
     - 1,083 buffers, 7,582 um2, from placement's design repair
     - 1,385 um2 more at placement
     - no
   * - 3. hold paths of two gated register groups, hold margin by
       endpoint, downsizing after global routing
     - 3,400 um2 of hold paths, 2,867 um2 of hold buffers, cells above
       the smallest drive
     - 150,533 to 146,302 um2 at global routing
     - yes

Attempt 1: shared tie cells
---------------------------

A script after macro placement gave each run of up to eight neighbouring
SRAM inputs of one value, within 20 um, one tie cell: 656 tie cells became
140. The design repair after global placement put a buffer behind every
shared tie for each pin that had lost its own, so the area came back:

::

    [INFO FLW-0940] tie cells shared between macro pins: 656 before, 140 after
    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 516, moved 0, removed 0 buffers behind them.

Sharing by two or four pins gave the same result (122 and 414 buffers, one
for each pin moved). With the shared tie cells and nets under dont_touch the
repair left them, with a warning that the constant outputs hold too many
pins or too much wire:

::

    [WARNING RSZ-9918] 126 constant output(s), such as u_buffer.u_sram_a.u_macro_3/L_LO, hold too many pins or too much wire and were left so.

The router keeps one tie cell or buffer on every tied macro input, and a
layout that works against that rule only under a warning was not taken. The
script was not kept.

Attempt 2: placement without kept buffers
-----------------------------------------

Timing-driven placement runs a design repair at half-spread placement and
keeps its buffers (7,214 um2 in Release 2.1). With the repair's changes not
kept, placement added nothing, but the design repair after placement then
buffered 89 fanout, 104 slew and 52 capacitance violations with 562
buffers, and the placed lane held 1,385 um2 more than in Release 2.1 (the
tie buffers of attempt 1 taken out of the sum). The buffers answer the
kit's fanout limit of 8 and slew limits, wherever they are inserted, so the
setting was left as it was.

Attempt 3: hold paths, hold margin and downsizing
-------------------------------------------------

Three changes were measured one after the other at global routing:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells (um2)
     - Hold buffers
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - Release 2.1
     - 150,533
     - 263
     - +1.097
     - +0.150
   * - hold paths removed from the descrambler's history, header and
       payload registers and the writer's SRAM data registers
     - 149,298
     - 341
     - +0.951
     - +0.144
   * - hold margin 0.06 ns at the registers, 0.15 ns at the SRAM inputs
     - 147,683
     - 203
     - +1.038
     - +0.068
   * - cells sized down after global routing, 0.3 ns of setup kept
     - 146,302
     - 203
     - +0.543
     - +0.068

The slacks are the flow's own estimates at global routing (clk_core for
setup, the worst clock for hold), not sign-off's.

The hold-path change removes 3,749 um2 at placement, but the paths into
those registers became shorter and hold repair gave 78 more buffers, so
1,235 um2 remained at global routing. The registers sit behind gates that
open on their load condition and from the reset to the first edge after it,
where every next value equals the reset value (specification, section Spare
cells and area, and the assertions ``hold_unneeded`` and
``write_hold_unneeded``). The block decoder's entry registers were left,
because their next value at that edge is an error block.

The hold margin of Release 2.1 (0.15 ns everywhere) was set for an SRAM
data input. Its cause was measured on the Release 2.1 lane: the fast
corner timed once with the flow's placement estimate and once with
sign-off's extraction at minimum RC, endpoint by endpoint:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Estimate less extraction, 95th percentile (ns)
     - Largest (ns)
   * - register D inputs
     - 1,237
     - 0.039
     - 0.166
   * - register scan inputs
     - 1,274
     - 0.038
     - 0.434
   * - SRAM data inputs
     - 80
     - 0.145
     - 0.184
   * - SRAM address inputs
     - 48
     - 0.211
     - 0.328

The SRAM clock pins therefore carry 0.14 ns of hold uncertainty in the flow
(the clock's 0.05 ns and 0.09 ns more), and the margin elsewhere is
0.06 ns. Sign-off's own constraints are unchanged.

The downsizing runs ``repair_timing -recover_power 100`` after the last
repair at global routing, keeping 0.3 ns of setup margin: 200 cells went
down a size and 82 buffers left.

Result
------

The candidate built from these settings with the spare groups (commit
73e82ba) holds 146,251 um2 of cells before its 6,267 um2 of spares
(38 groups and 2 clock gates): 152,518 um2, 52.53% of the core. The lane
stays over the 52.0% of section Lane size by about 4,040 um2, which is less
than its spares take. Row utilisation-lane stays open with the figure of
the release run.

Not done
--------

Attempts 1 and 2 were judged at placement only and never routed. The
downsizing was not tried at other margins. The RTL change was not tried on
the block decoder or on the gated registers whose gates open on another
condition than their load.
