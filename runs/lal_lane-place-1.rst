lal_lane-place-1: first synthesis and placement of the lane
============================================================

The lane RTL of commit 10d3e80 was synthesized and placed with the flow of
commit bc6a488 on the planned outline of 900 x 1,311.66 um. Synthesis gave
6,725 cells, 1,411 of them registers, with no clock gate (the reason is in
``tools/README.rst``). The top had no ``lal_top`` module yet, so its count and
the total are still open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - lane cells after synthesis
     - 6,725 (1,411 registers, 3 SRAMs), 117,173 um2 of cells
   * - planned lane cells
     - 15,000
   * - placed instances
     - 8,380 cells and 3 SRAMs, 149,410 um2 of cells after scan and repair
   * - utilisation at placement
     - 33.8% (target 52%)
   * - scan chains
     - 1,237 flops on ``rxclk`` (chain 0), 174 on ``clk_core`` (chain 1)
   * - global placement overflow
     - 0.0999

Slack at placement, slow corner::

   slow   max  rxclk>rxclk          worst    2.653 total     0.000 failing     0 of   3809
   slow   max  clk_core>rxclk       worst    2.674 total     0.000 failing     0 of    208
   slow   max  clk_core>clk_core    worst    1.257 total     0.000 failing     0 of    644
   slow   max  rxclk>clk_core       worst    5.871 total     0.000 failing     0 of     24

The worst ``clk_core`` path is the one the plan expected, SRAM_B's read data
into the read-data register (5.58 ns clock to output, 1.26 ns of slack).
Every ``rxclk`` path meets with more than 2.6 ns to spare.

The floorplan check passes on every item but utilisation::

   MISS: utilisation: utilisation 33.8% lies outside 47.0..53.0% around the 52.0% target; at 900.0 um that area takes 226 rows (854.28 um)

The lane is 45% of its cell estimate, so the planned outline is too large by a
third. The width cannot shrink below the SRAM stack (702.83 um plus two halos,
743 um), so the correction is in the height: 226 rows (854.28 um) at 900 um
give 52% for the placed area, and the clock tree will add a little. That
changes the top's band and die height too, and is left to the specification.
The SRAM stack and both channels need 611 um of that height, which leaves
about 223 um of rows for the receive logic in the south.

.. figure:: lal_lane-place-1.png

   Placed lane of run lal_lane-place-1: SRAM_C, SRAM_A and SRAM_B from north
   to south, the receive logic in the south half under the SerDes pins.

Not run here: routing, sign-off timing with extracted parasitics, and hold
at the SRAM inputs after the tree.
