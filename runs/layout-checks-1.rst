layout-checks-1: read latency stages, utilisation and channels of the final layouts
===================================================================================

The final layouts of runs lal_lane-route-2 and top-route-1 were measured with
``make read-latency`` and ``make utilisation`` (both run by ``make
layout-checks``). The read latency check reads the top's final netlist
(``build/lal_top/final/lal_top.v``) with the lane's final netlist
(``6_final.v`` of the lane database) for its four instances. The
utilisation check reads the final DEFs of the lane (``build/lal_lane/lal_lane.def``)
and the top (``build/lal_top/final/lal_top.def``), the lane abstract, and the
kit's standard-cell and SRAM LEFs. Other inputs can be given as
``LATENCY_TOP_NETLIST``, ``LATENCY_LANE_NETLIST``, ``UTILISATION_LANE_DEF``,
``UTILISATION_TOP_DEF`` and ``UTILISATION_LANE_LEF``. Both checks passed.

The lane's ``6_final.v`` was written again from the same database by
another make run while this record was made. The count was repeated on the
new file and gave the same figures.

Read latency stages
-------------------

``scripts/check_read_latency.py`` flattens the four lanes into the top and
builds the register graph. A register follows another when the other's
output reaches its data input through logic, or its clock through a clock
gate. The scan data, scan enable and reset pins of the scan flops are not
followed, because the scan shift is not a read path. The paths start at
every bit of ``B_DOUT`` (port B read data in the kit's Liberty and Verilog
model) of the three SRAMs of each lane and end at the output registers. An
output register is the one register behind a bit of ``pkt_data``,
``pkt_be``, ``pkt_valid``, ``pkt_sop`` or ``pkt_eop``, through buffers
alone. All 291 bus bits have one.

The rows of the stage table are found by the names that the RTL gives their
registers:

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers in the netlist
   * - E1
     - ``u_read_port.rd_data`` in each lane
   * - E2
     - ``u_readerN.slot_q[0]``, the head of the skid FIFO
   * - E3
     - ``u_merge.merge_*``
   * - E4
     - ``u_rotator.window_*``
   * - E5
     - the output registers

A path takes the table's registers in the order of the table. A register
that feeds itself counts once. Registers off the table that sit in a
feedback loop of several registers (1,244 of them, the pop, deskew, framing
and sequencer control) are not followed, because a path round such a loop
has no bounded length. Every other register off the table counts as an
extra stage (``+``).

The table and the text around it allow exactly three sequences, and no path
longer than 6 registers:

.. list-table::
   :header-rows: 1

   * - Sequence
     - Registers
     - Output register loads at
     - Case
   * - E1 E2 E3 E4 E5
     - 5
     - E5
     - ordinary beat
   * - E1 E2 E3 + E4 E5
     - 6
     - E6
     - second rotator step, one register between the merge register and the
       rotator register
   * - E1 E2 E3 E5
     - 4
     - E4
     - a parked beat released by the byte that decides its end, presented 4
       cycles after that entry's read

The check fails on a longer path, on any other sequence, on a bus bit
without its one register, on a lane without a path, on a read-data register
that leaves its lane on a port other than ``rd_data`` (the scan output
aside), and on any netlist statement it cannot read.

.. list-table::
   :header-rows: 1

   * - Lane
     - Fewest stages
     - Most stages
     - Bound
     - Most through waiting entries
     - Read bits with a path
     - Output registers reached
   * - ``u_lane0`` to ``u_lane3``
     - 4
     - 6
     - 6
     - 11
     - 72 of 80
     - 291 of 291

::

   note: u_lane0: registers off the table on counted paths: u_rotator.prev_data_q[], u_rotator.start_q[]
   note: u_lane0: 4 stages E1 E2 E3 E5: 8 read bits to 1 output registers (pkt_eop), release of a parked beat ...
   note: u_lane0: 5 stages E1 E2 E3 E4 E5: 72 read bits to 291 output registers, ordinary beat, output register at E5
   note: u_lane0: 6 stages E1 E2 E3 + E4 E5: 72 read bits to 288 output registers, second rotator step, output register at E6
   note: u_lane0: 72 of 80 read bits reach the bus, not u_buffer.u_sram_c.u_macro/B_DOUT[15:8]; ...
   check_read_latency: 0 misses

The register of the second step is the previous merged beat
(``u_rotator.prev_data_q``) or the rotation offset held for the packet
(``u_rotator.start_q``). The 4-stage path runs from the control flags of an
entry to ``pkt_eop``. The eight bits that reach no bus bit are the parity
bits of ``SRAM_C``, which only the reader's parity check reads. The four
lanes give the same figures, except that byte 7 of ``u_lane3`` (``SRAM_B``
bits 31:24) has paths of 6 stages alone. It is merged byte 31 in both
codings, which the rotator's window takes only from the previous merged
beat.

For the bad input, the top's netlist was copied with a ``sg13g2_dfrbpq_1``
put between ``rd_data[5]`` of ``u_lane2`` and its net, clocked by the lane's
``clk_core`` tap. The check found both sequences that the flop makes::

   u_lane2       4     7     6       11      72/80           291/291
   MISS: u_lane2: path E1 + E2 E3 E4 E5 is not in the stage table (from u_buffer.u_sram_a.u_macro/B_DOUT[5])
   MISS: u_lane2: path E1 + E2 E3 + E4 E5 has 7 stages, over the bound of 6 (from 1 read bits, such as u_buffer.u_sram_a.u_macro/B_DOUT[5])
   check_read_latency: 2 misses

A copy of the lane netlist with an ``always`` statement in it was refused
with its line number, and a missing netlist failed the check as well.

Utilisation and channels
------------------------

``scripts/check_utilisation.py`` sorts the components by their LEF class.
Fillers (``sg13g2_fill_*``), decaps, taps and antenna cells are listed apart
from the standard cells, which include the tie cells. The kit has no tap
cells and the layouts hold no decap. Macros are the SRAMs in the lane and the
four lane instances in the top. The core is the box of the rows, which
equals the die at both levels. Utilisation is the standard-cell area over
the core less the macros. The plan's figure (cells and macros over the core,
target 52%) is given beside it.

.. list-table::
   :header-rows: 1

   * - Partition
     - Standard cells (um2)
     - Fill (um2)
     - Antenna (um2)
     - Macros (um2)
     - Core (um2)
     - Utilisation
     - Cells and macros over core
   * - ``lal_lane``
     - 147,048 (8,683 cells)
     - 276,634 (77,315)
     - 5 (1)
     - 250,054 (3)
     - 766,403
     - 28.5%
     - 51.8%
   * - ``lal_top``
     - 458,381 (26,564 cells)
     - 526,958 (148,270)
     - 33 (6)
     - 3,065,610 (4)
     - 4,137,376
     - 42.8%
     - 85.2%
   * - top band, y = 975.24 to 1,247.40 um
     - 450,530 (25,995 cells)
     - 452,138 (127,638)
     - 33 (6)
     - 0
     - 902,700
     - 49.9%
     - 49.9%

The other 569 cells of the top (7,851 um2) stand in the port strip and the
channels. The lane boxes were measured from the placed instances and the
abstract's size (792.00 x 967.68 um). Every box lies on its planned origin to
the database unit (x = 29.76 + k x 821.76 um, y = 7.56 um), and the die is
3,316.80 x 1,247.40 um.

.. list-table::
   :header-rows: 1

   * - Channel
     - Planned (um)
     - Measured (um)
   * - west edge
     - 29.76
     - 29.76
   * - ``u_lane0`` to ``u_lane1``
     - 29.76
     - 29.76
   * - ``u_lane1`` to ``u_lane2``
     - 29.76
     - 29.76
   * - ``u_lane2`` to ``u_lane3``
     - 29.76
     - 29.76
   * - east edge
     - 29.76
     - 29.76
   * - band height
     - 272.16
     - 272.16
   * - port strip
     - 7.56
     - 7.56

The check fails on a lane box more than 0.01 um off the plan, a channel
narrower than planned, a lane over 60%, a die or abstract off the planned
size, and a component it cannot read or find in a LEF. It prints both
tables in Markdown for the README.

For the bad input, the top's DEF was copied with ``u_lane2`` moved 0.24 um
east, and the lane's DEF with every ``sg13g2_fill_2`` turned into
``sg13g2_inv_1``. The check found all three faults::

   MISS: lal_lane: utilisation 107.7% is over 60%
   MISS: u_lane2: box (1,673.52, 7.56, 2,465.52, 975.24) um is off the planned (1,673.28, 7.56, 2,465.28, 975.24) by more than 0.01 um
   MISS: u_lane2 to u_lane3: 29.52 um, narrower than the planned 29.76 um
   check_utilisation: 3 misses

Not covered
-----------

The stage table's registers are found by their RTL names, so a renamed
stage register makes paths break or show as extra stages. Either way the
check then fails, but it cannot tell which. A register inserted on the data
path that also joins a control loop is not followed. It shows as fewer read
bits with a path, which does not fail by itself, or as an output register
that a lane no longer reaches, which does.

The reader's skid slots behind the head and the output stage's skid entry
are taken as entries that wait (up to 11 stages through them). The
specification puts beats held for the link or by ``pkt_ready`` outside the
bound. The output skid entry also takes a beat whenever the output register
holds a parked beat, and a structural count cannot show when that happens
with ``pkt_ready`` high. Such beats, and the packets under 126 bytes of row
R8, are judged by the RTL assertion alone.

The count does not check that port B's data reaches the read-data register
with no logic between, and it gives no timing. Band use counts only the
cells that lie wholly inside the band.

On the layout of run top-signoff-1
----------------------------------

``make layout-checks`` was run again on the top of run top-signoff-1. The
stage counts were unchanged (4 to 6 on every lane). The top now holds
466,636 um2 of its own standard cells, 458,933 um2 of them in the band
(50.8% of it), and every channel and lane origin is still on the plan.

On the layout of run top-signoff-2
----------------------------------

Run again on the top of run top-signoff-2, both checks passed with 0
misses. The stage counts were unchanged (4 to 6 on every lane), the top
holds 458,971 um2 of its own standard cells, 451,258 um2 of them in the band
(50.0% of it), and every channel and lane origin is on the plan.
