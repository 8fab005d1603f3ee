Spare cells
~~~~~~~~~~~

Each lane and the top band carry groups of spare cells, so that a logic fix
found after tape-out can be made by changing metal alone. A group is placed
on two abutting rows and holds the cells below, with its own tie cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``sg13g2_nand2_1``
     - 2
     - 14.5
   * - ``sg13g2_nor2_1``
     - 2
     - 14.5
   * - ``sg13g2_inv_1``
     - 2
     - 10.9
   * - ``sg13g2_a21oi_1``
     - 1
     - 9.1
   * - ``sg13g2_o21ai_1``
     - 1
     - 9.1
   * - ``sg13g2_xor2_1``
     - 1
     - 14.5
   * - ``sg13g2_mux2_1``
     - 1
     - 18.1
   * - ``sg13g2_buf_2``
     - 1
     - 9.1
   * - ``sg13g2_dfrbpq_1``
     - 1
     - 49.0
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1 each
     - 14.5
   * - group
     - 14 cells
     - 163.3

Each level also carries two spare clock gates (``sg13g2_slgcp_1``, the
kit's latch gate, 30.8 um2), each added to a group of its own, for an ECO
that gates or ungates a register group. A group is 21.60 um wide, or
29.76 um with a clock gate, and 7.56 um tall.

Placement rule
^^^^^^^^^^^^^^

No standard cell lies more than 150 um (Manhattan, cell centre to group
centre) from a spare group. The group centre is the centre of the bounding
box of its cells. Groups are placed only where the level places its logic:
in the lane, on the rows outside the three SRAM halos, the A/B channel and
the north channel included, and at the top, in the band above the lanes. No
group lies in an SRAM halo, a channel between or beside the lanes, or the
port strip.

The sites are computed by a greedy cover of those rows with a radius of
140 um, which leaves 10 um for the cells that legalisation moves. Among the
sites that cover nearly the most rows still open, the one with the least
placed cell area around it is taken, and groups that the others make
redundant are dropped. The groups are created after global placement and
before the clock tree, so that every later step sees them, and are placed
FIRM at legal sites, so the detailed placer moves the logic around them.

The top places buffers and hold delay cells of its own below the band (the
four ``rxclk`` strip buffers, port buffers, repair buffers and the
``clk_core`` trunk buffers in the west channel). They are out of reach of a
band group and need no spare, because an ECO removes or bypasses such a cell
in metal. Any other cell below the band breaks the rule.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Spare area (um2)
     - Worst row point, cover (um)
     - Worst cell, placed (um)
   * - lane (each of four)
     - 34
     - 478
     - 5,614
     - 139.95
     - 140.0
   * - top band
     - 61
     - 856
     - 10,023
     - 139.74
     - 139.5

The figures are those of the placed layouts of the spares branch. The four
lanes and the band carry 32,478 um2 of spares. In the lane they add 0.73
points of utilization over the lane core (766,403 um2), and in the band 1.1
points over its 902,700 um2.

Names and tie-off
^^^^^^^^^^^^^^^^^

Spare cells are named ``spare_g<N>_<kind><k>`` (for example
``spare_g7_nand1``), and every script of the project that walks flops or
clock gates tells spares by this prefix alone. The group's tie nets are
``spare_g<N>_lo`` and ``spare_g<N>_hi``.

Every input of a group's cells is tied to the group's own tie cells and
every output is left open. The flop's ``RESET_B`` goes to the tie-high cell
so the flop never resets, and its ``CLK`` and ``D`` go to the tie-low cell.
The clock gate's ``CLK``, ``GATE`` and ``SCE`` go to the tie-low cell. The
combinational spares, the tie cells and the tie nets are dont_touch, so that
repair and the clock tree keep them. The flop is left free, because the
tree builder stops on a dont_touch flop.

Use in an ECO
^^^^^^^^^^^^^

An ECO takes the cells that it needs from the nearest group, disconnects
their inputs from the tie nets, connects them to the logic and routes the
changed nets on the existing layers. A spare flop that joins the design gets
its clock from the nearest leaf buffer of its clock, and its reset from the
nearest reset net of its domain. The hand-off views list every spare cell
of each level with its master, place and group (``<level>.spares.tsv``).

Scan and clock tree
^^^^^^^^^^^^^^^^^^^

The spare flops are on no scan chain. They carry no function to test, a
flop with its clock tied would stop the shift of any chain it joined, and
the chains are stitched before the spares exist, so the chains of Release
2.1 are unchanged. The spare flops and clock gates are not clock sinks
either. On the tree they would only add load and skew for no function, and
an ECO that uses one connects its clock then.

Verification
^^^^^^^^^^^^

The spare check reads each level's final DEF and fails on a group short of
any cell of the mix, a level with fewer than two spare clock gates, an input
not on the group's own tie, a connected output, a group cell in a keep-out
area, a group spread over more than 40.00 x 22.68 um, or a standard cell
more than 150 um from every group centre. It was seen to fail on a lane
without one XOR2 and on a lane without the group nearest to the most cells.
