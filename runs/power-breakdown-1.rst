power-breakdown-1: where the power of Release 2.0 goes
======================================================

This is a measurement of Release 2.0 as released, made before any change for
power. The layouts of both levels were built from commit 419f0c3, whose RTL,
constraints and flow are those of Release 2.0 (commit 6174aae). The commits
after 6174aae change records, documents and scripts only, and the sign-off
reports below list the same hashes for every RTL, constraint, design and
bench file as commit 6174aae holds. The netlists are the release's hand-off
files (``lal_lane.v`` 5a48489e7f924f258c2fc30305c1e1ea and ``lal_top.v``
73029b810a5618cb5f8d6020efeed56d, as are the lane's abstract and slow
Liberty view), while the GDS files differ as a rebuild does.

The sign-off command (signoff 1.6d) ran its power check alone on each level.
Both runs took the bench's sustained workload (``test=workload``, seed 1),
which carried 9,565 beats and 302,848 data bytes in 17,565 core cycles
(132.05 us, 590.6 beats per 1,000 cycles) over four lanes in 64b/66b at
5.15625 Gbaud, with ``pkt_ready`` high throughout. Power is taken at the
typical corner (typ_1p20V_25C) with extracted parasitics and the activity
that sign-off recorded in a simulation without cell delays, so glitches are
not counted. Every pin was annotated (30,527 in the lane, 102,385 at the
top). Nothing in the design was changed, and no target is judged here.

Sign-off's figures
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lal_lane``
     - ``lal_top``, own cells
   * - total (``power_mw``)
     - 23.428 mW
     - 44.847 mW
   * - internal
     - 18.548 mW
     - 29.881 mW
   * - switching
     - 4.878 mW
     - 14.959 mW
   * - leakage
     - 0.002 mW
     - 0.006 mW
   * - clock
     - 2.910 mW
     - 9.176 mW
   * - sequential
     - 9.999 mW
     - 24.004 mW
   * - combinational
     - 3.261 mW
     - 11.667 mW
   * - macro
     - 7.258 mW
     - 0.000 mW
   * - workload
     - 132,050.7 ns, 3,093.7 nJ
     - 132,050.7 ns, 5,922.0 nJ

The top's instance table lists ``u_lane0`` to ``u_lane3`` as ``lal_lane``
instances of 0 W each. The lane's Liberty view carries no power data, and
sign-off adds a hardened block's own figure only in a whole run, so this run
noted that "the power of lal_lane is only what Liberty and power.macro_mw
state, if anything". The top's 44.847 mW is therefore its own cells alone.
The top with its four lanes took 138.561 mW in run make-signoff-6 (record
release-5), which is 44.847 mW plus four times the lane's 23.428 mW, so the
two runs here reproduce the release's figure.

Lane by unit
------------

``scripts/power_breakdown.py`` sums sign-off's ``power/instances.tsv`` by
the first level of the RTL hierarchy. Registers keep their RTL names in the
flat netlist (``u_packer.entry_q[1][3]$_DFFE_PP0P_``), so each is counted in
its unit. Combinational cells lost their hierarchy in the flat netlist.
Synthesis names them by number (``_01234_``) and timing repair names its
buffers by purpose (``rebuffer``, ``load_slew``, ``hold``), so they are given
as one pool, split by that name. The clock tree was traced in the run's
final netlist from the clock ports through buffers, inverters and clock
gates. "Changes per cycle" is the mean number of output transitions of a
unit's registers per clock cycle, from the run's activity file.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - mW
     - uW per register
     - Changes per cycle
   * - ``u_front_end``
     - 120
     - 1.196
     - 9.96
     - 0.499
   * - ``u_comma_align``
     - 52
     - 0.470
     - 9.04
     - 0.400
   * - ``u_decoder``
     - 111
     - 0.943
     - 8.50
     - 0.451
   * - ``u_set_detector``
     - 88
     - 0.693
     - 7.88
     - 0.310
   * - ``u_packer``
     - 210
     - 1.853
     - 8.83
     - 0.418
   * - ``u_gearbox``
     - 74
     - 0.582
     - 7.86
     - 0.313
   * - ``u_block_lock``
     - 12
     - 0.071
     - 5.94
     - 0.099
   * - ``u_descrambler``
     - 125
     - 0.933
     - 7.47
     - 0.295
   * - ``u_block_decoder``
     - 74
     - 0.553
     - 7.47
     - 0.262
   * - ``u_writer``
     - 190
     - 1.368
     - 7.20
     - 0.259
   * - ``u_buffer.u_sram_a`` (256x32)
     - SRAM
     - 2.861
     -
     -
   * - ``u_buffer.u_sram_b`` (256x32)
     - SRAM
     - 2.860
     -
     -
   * - ``u_buffer.u_sram_c`` (256x16)
     - SRAM
     - 1.538
     -
     -
   * - ``u_read_port``
     - 154
     - 0.972
     - 6.31
     - 0.179
   * - ``u_control``
     - 63
     - 0.365
     - 5.80
     - 0.047
   * - registers, all units
     - 1,273
     - 9.999
     - 7.85
     -
   * - clock tree from ``rxclk`` (275 buffers and inverters)
     -
     - 2.337
     -
     -
   * - clock tree from ``clk_core`` (65) and the clock gate
     -
     - 0.573
     -
     -
   * - combinational pool: synthesis logic (4,728 cells)
     -
     - 1.817
     -
     -
   * - combinational pool: timing repair buffers (1,317)
     -
     - 1.212
     -
     -
   * - combinational pool: hold buffers (186), port buffers (163), remapped
       logic (22)
     -
     - 0.232
     -
     -
   * - total
     -
     - 23.428
     -
     -

The four groups equal sign-off's sequential, clock, macro and combinational
figures to the last digit given. The pool holds 6,416 cells and 3.261 mW.
Fill, tap, tie and antenna cells (77,969) draw no power. A register whose
output changed in fewer than 1% of its cycles took 5.72 uW on ``rxclk`` (145
registers) and 5.48 uW on ``clk_core`` (65), which is what an idle but
clocked register costs. The four applied-configuration registers behind the
lane's clock gate took 0.02 uW each.

To place the pool, the script also follows each flat cell's fan-in through
other flat cells back to registers, SRAMs and ports. Of the 3.261 mW, 2.20
mW lies in cells driven from one unit alone (0.43 mW from the comma aligner,
0.41 mW from the gearbox, 0.39 mW from the byte packer, 0.30 mW from the
writer and 0.26 mW from the front end), 0.97 mW in cells with several units
in their fan-in and 0.08 mW in cells behind the input ports. By cell type,
``sg13g2_inv_1`` (1,133 cells, 0.676 mW), ``sg13g2_buf_1`` (931, 0.647 mW)
and ``sg13g2_a22oi_1`` (979, 0.393 mW) take the most.

Top by unit
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - mW
     - uW per register
     - Changes per cycle
   * - ``u_reader0`` to ``u_reader3``
     - 303 each
     - 1.949, 2.060, 1.939, 1.966
     - 6.43, 6.80, 6.40, 6.49
     - 0.169, 0.109, 0.152, 0.169
   * - ``u_deskew``
     - 156
     - 0.915
     - 5.87
     - 0.007
   * - ``u_merge``
     - 420
     - 2.861
     - 6.81
     - 0.169
   * - ``u_rotator``
     - 782
     - 5.204
     - 6.65
     - 0.180
   * - ``u_output``
     - 584
     - 4.186
     - 7.17
     - 0.241
   * - ``u_seq0`` to ``u_seq3``
     - 14 each
     - 0.088, 0.087, 0.086, 0.086
     - 6.13 to 6.32
     - 0.074
   * - ``u_regs``
     - 560
     - 2.567
     - 4.58
     - 0.040
   * - ``u_core_reset``
     - 2
     - 0.012
     - 5.79
     - 0.000
   * - ``u_lane0`` to ``u_lane3`` (``lal_lane``)
     - partition
     - 0 in the table (see above)
     -
     -
   * - registers, all units
     - 3,772
     - 24.004
     - 6.36
     -
   * - clock tree from ``clk_core`` (658 buffers and inverters)
     -
     - 8.964
     -
     -
   * - clock tree from ``hclk`` (56) and the four ``rxclk`` strip buffers
     -
     - 0.179
     -
     -
   * - clock gates (22, all on ``hclk``)
     -
     - 0.033
     -
     -
   * - combinational pool: timing repair buffers (6,036 cells)
     -
     - 6.739
     -
     -
   * - combinational pool: synthesis logic (16,393)
     -
     - 3.512
     -
     -
   * - combinational pool: port buffers (548), hold buffers (1,104),
       remapped logic (217)
     -
     - 1.416
     -
     -
   * - total
     -
     - 44.847
     -
     -

Again the groups equal sign-off's sequential, clock and combinational
figures. The traced tree includes the trunk buffers of the top's own
floorplan (``clk_core_east``, ``clk_core_leg_u_lane0`` and the like) and the
strip buffers that take each ``rxclk`` to its lane. Their 28 cells (0.482 mW)
are not named ``clkbuf``, so without the netlist they would fall into the
pool. The pool holds 24,298 cells and 11.667 mW. By fan-in, 6.61 mW of it has
several units behind it, 1.60 mW lies behind one reader alone (the four
together), 1.25 mW behind the output register (about half of it the output
pins' buffers), 0.86 mW behind the lanes' outputs, 0.70 mW behind the input ports
and 0.54 mW behind the rotator. By cell type, ``sg13g2_buf_2`` (2,840 cells,
2.586 mW), ``sg13g2_inv_1`` (4,552, 1.935 mW) and ``sg13g2_inv_2`` (842,
1.623 mW) take the most, more than half of them as timing repair buffers. A
``clk_core`` register whose output changed in fewer than 1% of its cycles
took 5.63 uW (1,534 registers), an ``hclk`` one 4.31 uW (38). The 102
``hclk`` registers behind the 22 gates took 0.01 uW or less each.

The SRAMs from their Liberty
----------------------------

Each lane entry of 80 bits is written across the three SRAMs on ``rxclk``
(port A) and read across all three on ``clk_core`` (port B). The wrapper ties
each port's memory enable to its write or read enable, so port A sees MEN
and WEN high together and port B MEN and REN. The kit's typical Liberty of
``RM_IHPSG13_2P_256x32_c2_bm_bist`` and ``RM_IHPSG13_2P_256x16_c2_bm_bist``
(typ_1p20V_25C) gives the internal energy of the clock pin by state, on the
rising edge only:

.. list-table::
   :header-rows: 1

   * - State at the clock edge
     - 256x32
     - 256x16
     - Entry (two 256x32, one 256x16)
   * - write (MEN, WEN)
     - 33.4496 pJ
     - 18.4562 pJ
     - 85.355 pJ
   * - read (MEN, REN)
     - 26.0060 pJ
     - 14.1920 pJ
     - 66.204 pJ
   * - idle (MEN, WEN and REN low)
     - 0
     - 0
     - 0
   * - WEN or REN high with MEN low
     - 0.5036 or 0.3024 pJ
     - 0.4920 or 0.2984 pJ
     - never reached here
   * - leakage
     - 159.45 nW
     - 79.73 nW
     - 0.40 uW

The data pins take 0.1176 pJ a rise and 0.0493 pJ a fall (256x32) or
0.0591 and 0.0246 pJ (256x16), and the address and enable pins far less.

The access rates are those of sign-off's own activity file. The write enable
was high at 59.93% of the 128.901 MHz ``rxclk`` edges, 77.24 million writes a
second (the lowest write address bit changed 77.24 million times a second,
once a write), and the read enable at 58.05% of the 133.013 MHz ``clk_core``
edges, 77.21 million reads a second. The specification, section Throughput,
gives 78.125 million entries a second at 5.15625 Gbaud (0.606 an ``rxclk``
cycle, 0.587 a core cycle), and the workload's average is 98.9% of that
because it includes the bring-up. An idle edge costs nothing, because MEN is
low whenever its port is not accessed.

.. list-table::
   :header-rows: 1

   * - Part
     - At the workload's rates
     - At the specification's 78.125 M entries a second
   * - writes (85.355 pJ each)
     - 6.593 mW
     - 6.668 mW
   * - reads (66.204 pJ each)
     - 5.112 mW
     - 5.172 mW
   * - data, address and enable pins (from their activity)
     - 0.245 mW
     - 0.25 mW
   * - leakage
     - 0.0004 mW
     - 0.0004 mW
   * - three SRAMs of a lane
     - 11.950 mW (11.969 mW with the read data's switching)
     - 12.09 mW

Sign-off gives the three SRAMs 7.258 mW, 39% less than the Liberty at the
same rates. The whole difference lies in the clock-pin energies. Sign-off's
figure comes out when the write state is weighted by the square of the write
enable's duty (0.599 x 0.599 = 0.359) instead of the duty, the read state by
0.580 x 0.580 = 0.337, and the remaining states with MEN low (WEN or REN
high alone) take the rest, which is what follows when the duties of MEN and
WEN (and of MEN and REN) are taken as independent although each pair is one
net. Weighted so, the tables give 7.239 mW of internal power and leakage per
lane, and with the 0.019 mW of read-data switching that sign-off also counts
in the macros, 7.258 mW, sign-off's figure to within 0.01%.

The SRAMs therefore take 11.97 mW of a lane by their Liberty, and 7.26 mW of
sign-off's 23.43 mW. The standard cells take 16.17 mW of sign-off's figure:
registers 10.00 mW, of which about 7.22 mW is the clock cost of 1,099
``rxclk`` registers at 5.72 uW and 170 ``clk_core`` registers at 5.48 uW and
about 2.78 mW comes with output changes, the clock tree 2.91 mW and the
combinational pool 3.26 mW. Clock gating can at most take from these 16.17
mW (the clock cost of the idle cycles, the output changes of registers that
load only to be overwritten, the tree behind the gates and the logic that
only stopped registers drive). It cannot take the SRAMs' energy, which
follows the entry rate, since every entry is written once and read once. If
the SRAMs were counted at their Liberty figure, the lane would take 28.14 mW
and the top with four lanes 157.4 mW.

At the top there is no SRAM. Its 44.85 mW holds 24.00 mW of registers (the
clock cost of 3,632 ``clk_core`` registers at 5.63 uW is 20.45 mW), 9.18 mW
of clock tree and gates and 11.67 mW of combinational cells, of which the
timing repair buffers alone take 6.74 mW.

What clock gating can give
--------------------------

The estimates below take a register group's own clock cost as its idle
register cost (5.72, 5.48 or 5.63 uW as above) times the share of cycles in
which it would not load, with the clock buffers that load only that group
scaled the same way. A group that would never load also gives up the logic
that only it drives. The registers, logic and buffers of each group come from
the script's groups (``--group``), traced in the final netlist. The load
shares are assumptions, stated in each row, and the savings are estimates:
no gated layout was built, the enable multiplexers that a gate makes
redundant are not counted, and the gates' own power (about 1.5 uW each,
from the top's 22) is left out.

In a 64b/66b lane the whole 8b/10b path (comma aligner, decoder, ordered-set
detector and byte packer) is clocked on every ``rxclk`` cycle, and its
registers change on 0.40 of their cycles, because the path takes in every
SerDes word whatever the coding. The 64b/66b stages behind the gearbox load
only on a block (40 of 66 cycles, 0.61). The gearbox and the front end load
on every cycle and give nothing.

.. list-table::
   :header-rows: 1

   * - Lane group
     - Registers, mW
     - Logic only they drive, mW
     - Clock buffers only they load, mW
     - Load share assumed
     - Estimated saving
   * - 8b/10b path (461 registers)
     - 3.960
     - 0.898
     - 0.663
     - 0 in 64b/66b
     - 5.52 mW
   * - 64b/66b stages behind the gearbox (211)
     - 1.557
     - 0.162
     - 0.269
     - 0.61, a block
     - 0.58 mW
   * - writer entry register (``write_data_q``, ``pending_q``, 152)
     - 1.153
     - 0.244
     - 0.184
     - 0.60, the write enable's duty
     - 0.42 mW
   * - read-data register (``rd_data``, 80)
     - 0.572
     - 0.066
     - 0.141
     - 0.58, the read enable's duty
     - 0.24 mW
   * - all four
     -
     -
     -
     -
     - 6.76 mW

No receive-side enable is gated today, because every one depends on the
configuration crossing from ``clk_core``, which is excepted from timing (the
specification, section Units and pipeline). A gate on the 8b/10b path would
take its enable from the applied coding, which crosses the same way, and it
needs the argument that the lane's existing gate has. This record does not
make it.

At the top, the readers' skid slots shift on every pop, so slots 0 to 2 load
at the pop rate (0.58, ``rd_pop``'s duty). Slot 3 held an entry in 0.03% of
cycles (the duty of the count's top bit), and its registers never changed.
The merge register loads on a merged beat (0.565, ``merge_valid``'s duty),
and the rotator's window and previous-beat registers and the output stage on
a window (0.545, ``window_valid``'s duty). The output skid copies every
window it takes so that ``pkt_ready`` reaches only its valid flag. Its gate
would open on the same condition (``take``) and not on ``pkt_ready``, because
``pkt_ready`` goes only into flops (the specification, section Units and
pipeline). The register block's 420 ``clk_core`` registers (the lane counters
and the event and configuration transfers) never changed in the workload. Of
its 140 ``hclk`` registers, 102 are already behind the 22 gates.

.. list-table::
   :header-rows: 1

   * - Top group
     - Registers, mW
     - Logic only they drive, mW
     - Clock buffers only they load, mW
     - Load share assumed
     - Estimated saving
   * - reader slots 0 to 2 (864 registers)
     - 5.944
     - 1.448
     - 0.320
     - 0.58
     - 2.18 mW
   * - reader slot 3 (288)
     - 1.533
     - 0.000
     - 0.000
     - 0
     - 1.53 mW
   * - merge register (417)
     - 2.844
     - 0.102
     - 0.256
     - 0.565
     - 1.13 mW
   * - rotator window (292)
     - 2.065
     - 0.207
     - 0.120
     - 0.545
     - 0.80 mW
   * - rotator previous beat (384)
     - 2.584
     - 0.005
     - 0.086
     - 0.545
     - 1.02 mW
   * - output skid (292)
     - 1.990
     - 0.046
     - 0.053
     - 0.545
     - 0.77 mW
   * - output register (291)
     - 2.189
     - 1.196
     - 0.100
     - 0.545
     - 0.79 mW
   * - register block on ``clk_core`` (420)
     - 2.402
     - 0.000
     - 0.502
     - 0
     - 2.90 mW
   * - all eight
     -
     -
     -
     -
     - 11.14 mW

The deskew controller's 156 registers (0.915 mW) changed on 0.007 of their
cycles and would add up to 1.0 mW more, but its state follows the lanes'
status in every cycle, and no enable for it was worked out.

Against the targets
~~~~~~~~~~~~~~~~~~~

The targets are at most 21.0 mW for the lane and 120.0 mW for the top with
its four lanes, which leaves 36.0 mW for the top's own cells when every lane
meets its own. On sign-off's figures the lane must give 2.43 mW (15% of its
16.17 mW of standard cells), and the top with four lanes 18.56 mW.

.. list-table::
   :header-rows: 1

   * - Case (sign-off's SRAM figure)
     - Lane
     - Top, own cells
     - Top with four lanes
   * - Release 2.0 as measured
     - 23.43 mW
     - 44.85 mW
     - 138.56 mW
   * - 8b/10b path gated in the lanes only
     - 17.91 mW
     - 44.85 mW
     - 116.48 mW
   * - every lane group gated, top unchanged
     - 16.67 mW
     - 44.85 mW
     - 111.52 mW
   * - every lane and top group gated
     - 16.67 mW
     - 33.71 mW
     - 100.38 mW

On sign-off's figures the breakdown supports both targets. The 8b/10b path
alone brings the lane 3.1 mW under 21.0 mW, and the eight top groups bring
the top's own cells 2.3 mW under 36.0 mW, so each level meets its own share
of the 120.0 mW.

The lane's figure rests on sign-off's SRAM figure. With the SRAMs at their
Liberty figure (4.71 mW more a lane), the lane takes 28.14 mW as it is and
21.38 mW with every lane group gated, 0.38 mW over 21.0 mW. The bound is the
SRAMs: their 11.97 mW leave 9.03 mW of the 21.0 mW for the standard cells,
against 9.41 mW left after the estimated gating, and gating does not reduce
them. The top with four lanes would then take 119.23 mW with every lane and
top group gated, 0.77 mW under 120.0 mW, and 130.36 mW with the top
unchanged.

The script on bad input
-----------------------

The bad copies were made from the lane's run with ``head``::

   R=build/signoff/power-lane-r20
   mkdir -p build/bad-input/cut-line/power build/bad-input/cut-row/power
   head -c 2000000 $R/power/instances.tsv > build/bad-input/cut-line/power/instances.tsv
   head -n 85003 $R/power/instances.tsv > build/bad-input/cut-row/power/instances.tsv
   cp $R/report.json build/bad-input/cut-line/; cp $R/report.json build/bad-input/cut-row/
   head -c 1900000 $R/activity/activity.tcl > build/bad-input/activity-cut.tcl
   head -n 30000 $R/activity/activity.tcl > build/bad-input/activity-rows.tcl

Each of the runs below exits 1 with its message. The table cut in the
middle of a line::

   $ scripts/power_breakdown.py build/bad-input/cut-line
   power_breakdown: build/bad-input/cut-line/power/instances.tsv:44303: cannot parse 'FILLER_252_1569\tsg13g2_'

The table cut after 85,003 lines, at a line boundary, beside the run's
``report.json``::

   $ scripts/power_breakdown.py build/bad-input/cut-row
   power_breakdown: build/bad-input/cut-row/power/instances.tsv sums to 15.4941 mW, report.json gives 23.4285 mW

The top's table with the lane's netlist, the lane's run with an activity
file cut in a line, and with one cut after 30,000 lines::

   $ scripts/power_breakdown.py build/signoff/power-top-r20 --netlist build/signoff/power-lane-r20/layout/final.v
   power_breakdown: 340 clock cells of the netlist are not in build/signoff/power-top-r20/power/instances.tsv, first clkbuf_0__00161_
   $ scripts/power_breakdown.py build/signoff/power-lane-r20 --activity build/bad-input/activity-cut.tcl
   power_breakdown: build/bad-input/activity-cut.tcl:30378: cannot parse 'set "::so::activity(u_writer.write_data_q\\[51\\]\\$_DFFE_PP0P_.D)" {3.'
   $ scripts/power_breakdown.py build/signoff/power-lane-r20 --activity build/bad-input/activity-rows.tcl
   power_breakdown: 116 registers have no activity in build/bad-input/activity-rows.tcl, first u_writer.read_pointer_q[0]$_DFF_PP0_

A missing table and a run folder without ``report.json`` stop it too. Given
the table alone, with no ``report.json``, a copy cut at a line boundary is
not seen (the cut copy above then exits 0 with 15.4941 mW), so the run
folder should be given.

How it was made
---------------

In the checkout that built the layouts of commit 419f0c3 (``make final``,
``make views``, ``make top-layout``)::

   signoff run signoff/lal_lane.toml --only power --out build/signoff/power-lane-r20
   signoff run signoff/lal_top.toml --only power --out build/signoff/power-top-r20

Both ended with ``SIGNOFF PARTIAL``, because the other checks were not run,
and the power check passed::

   PASS  power        4 of 4 items passed, 366 s
           note: activity comes from a run without cell delays, so glitch power is left out
   figures: power_mw=23.428
   PASS  power        8 of 8 items passed, 392 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of lal_lane is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=44.847

Then, with this record's script (``make power-breakdown`` runs it on
``POWER_RUN``, with ``POWER_BREAKDOWN_FLAGS`` for the groups)::

   R=build/signoff/power-lane-r20
   scripts/power_breakdown.py $R --netlist $R/layout/final.v --activity $R/activity/activity.tcl --by-cell \
     --group '8b/10b path=^u_(comma_align|decoder|set_detector|packer)\.' \
     --group '64b/66b stages behind the gearbox=^u_(block_lock|descrambler|block_decoder)\.' \
     --group 'writer entry register=^u_writer\.(write_data_q|pending_q)' \
     --group 'read-data register=^u_read_port\.rd_data'
   R=build/signoff/power-top-r20
   scripts/power_breakdown.py $R --netlist $R/layout/final.v --activity $R/activity/activity.tcl --by-cell \
     --group 'reader slots 0 to 2=^u_reader\d\.slot_q\[[012]\]' --group 'reader slot 3=^u_reader\d\.slot_q\[3\]' \
     --group 'merge register=^u_merge\.merge_' --group 'rotator window=^u_rotator\.window_' \
     --group 'rotator previous beat=^u_rotator\.prev_' --group 'output skid=^u_output\.skid_' \
     --group 'output register=^u_output\.pkt_' --group 'register block, clk_core=^u_regs\.u_core\.' \
     --group 'deskew=^u_deskew\.'

Its summary and its first lane group read::

   group 8b/10b path: registers matching ^u_(comma_align|decoder|set_detector|packer)\.
     group                                         cells  flops  flops mW  uW/flop  Q/cycle  internal  switching  leakage  total mW
     registers                                       461    461    3.9599     8.59    0.403    3.6654     0.2941  0.00033    3.9599
     logic driven only from them                    1785      0    0.0000                      0.2609     0.6365  0.00019    0.8976
     clock buffers loading only them                  69      0    0.0000                      0.3035     0.3593  0.00002    0.6628
     total                                          2315    461    3.9599     8.59    0.403    4.2298     1.2899  0.00054    5.5202
   registers in units: 1273 cells, 9.9993 mW
   macros: 3 cells, 7.2584 mW
   registers clocked at 133.0 MHz whose output changed in under 1% of their cycles: 65, 5.48 uW each on average
   registers clocked at 128.9 MHz whose output changed in under 1% of their cycles: 145, 5.72 uW each on average
   registers clocked at 0.5 MHz whose output changed in under 1% of their cycles: 1, 0.02 uW each on average
   sum of all groups: 23.4285 mW
   sum of the table: 23.4285 mW

The SRAM figures were worked by hand from the two typical Liberty files of
the kit and the macro pins' densities and duties in
``activity/activity.tcl``. Each script run takes about 1 s for the lane and
3 s for the top.

Not done
--------

* Sign-off's SRAM figure is 39% below the SRAMs' Liberty at the workload's
  rates, for the reason given above. This record changes neither sign-off's
  figure nor its configuration, and the targets are compared with sign-off's
  figures.
* The savings are estimates from one workload. No gated RTL or layout was
  built, the gates' enable timing was not checked, and the clock tree that a
  gated layout gets will differ.
* Only the 64b/66b workload at 5.15625 Gbaud with ``pkt_ready`` high was
  measured. An 8b/10b lane, where the 64b/66b path would be the idle one, and
  a stalling sink (which loads the output skid's valid flag) were not.
* Glitch power is not in sign-off's figures.
* The split of the combinational pool by fan-in is rebuilt from the netlist,
  not taken from names, and a cell with several units behind it is not shared
  out among them.
