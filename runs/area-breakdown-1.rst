area-breakdown-1: standard-cell area of the Release 2.1 layouts by kind and unit
================================================================================

The Release 2.1 lane holds 150,534 um2 of standard cells beside 250,054 um2
of SRAM in its 766,403 um2 core, 52.27% where the specification (section
Lane size) sized the outline for 52.0%. At 52.0% the cells may take
0.52 x 766,403 - 250,054 = 148,476 um2, so 2,058 um2 must go before any
spare cell is counted. This record measures where the area lies, on the
layouts of Release 2.1 (commit e936d5e, run make-signoff-7) and on a
Release 2.0 lane rebuilt here from commit 6174aae with `make final`. Nothing
in the design or flow was changed, and no target is judged here.

``scripts/area_breakdown.py`` reads a DEF, its netlist and the kit's cell
LEF, and sorts every standard cell into one kind. Registers, clock gates
and tie cells go by master. Buffers and inverters on a net traced from a
clock port (through buffers, inverters and clock gates) are clock tree,
split at the first gate. The top's trunk, feed and balancing cells are
named by the clock tree step. Hold, repair and port buffers go by the
resizer's and the top's own instance names, and each repair name has its
own line. Fill and antenna cells and the macros are left out. On both
levels the cell total equals the utilisation check's figure for the same
DEF (150,534 and 501,910 um2), and the script stops when it does not.

Hold multiplexers
-----------------

Synthesis builds the hold of an enabled register from ``a22oi``,
``nand2``, ``o21ai`` and the like, not from a multiplexer cell. The rule implemented is: a cell belongs to a register's hold
path when the register was named as enabled by synthesis
(``$_DFFE_`` and the like), the cell lies in the register's D cone at most
two logic cells deep (buffers are passed through and not counted), it takes
the register's own Q directly or through one buffer or inverter, it is not
an ``xor`` or ``xnor``, and it drives nothing outside that cone. This is the
"cells with Q" figure. The "with the D cell" figure adds the cell that
drives D when the hold cell feeds it, which is the upper bound, because
that cell often also forms the load value. A register is gated when its
clock pin traces back to an ``sg13g2_slgcp_1``. Its gate's enable "holds a
select" when the enable net, or an input of the cell that drives it, is
(ahead of buffers and inverters) also an input of the hold cells other than
Q. This is the case where the load condition is kept behind the gate.

The rule finds 346 of the lane's 419 enabled registers. It misses holds
built deeper than two cells or merged into shared logic, and it takes
equal enables only where they are the same net. Registers without an
enable whose D cone takes their own Q (Gray counters, toggles; 12 in the
lane, 193 at the top, 109 and 2,159 um2) are not counted.

.. list-table::
   :header-rows: 1

   * - Registers with a hold path
     - Lane registers
     - Lane um2, cells with Q
     - Lane um2, with the D cell
     - Top registers
     - Top um2, cells with Q
     - Top um2, with the D cell
   * - gated, the enable holds a select
     - 166
     - 1,745
     - 2,805
     - 1,171
     - 12,572
     - 22,411
   * - gated, other
     - 168
     - 1,540
     - 2,974
     - 261
     - 3,371
     - 3,553
   * - free
     - 12
     - 114
     - 161
     - 125
     - 1,286
     - 1,860

By kind
-------

Final DEF beside the synthesized netlist, in um2 with cell counts. The
registers grow by the scan flops, which the floorplan swaps in
(``sg13g2_sdfrbpq``, whose scan multiplexer is inside the flop, so there is
no separate scan multiplexer). Their area over the same flops without scan
is 18,492 um2 in the lane and 54,795 um2 at the top.

.. list-table::
   :header-rows: 1

   * - Kind
     - Lane, final
     - Lane, synthesized
     - Top, final
     - Top, synthesized
   * - registers
     - 80,928 (1,274)
     - 62,412
     - 240,217 (3,775)
     - 184,944
   * - clock gates
     - 709 (23)
     - 709
     - 2,159 (70)
     - 2,159
   * - clock tree ahead of the gates
     - 3,021 (245)
     - 0
     - 3,344 (178)
     - 0
   * - clock tree below the gates
     - 2,395 (199)
     - 0
     - 22,413 (1,038)
     - 0
   * - clock trunk and gate feeds (top)
     -
     -
     - 802 (34)
     - 0
   * - gate balancing delays (top)
     -
     -
     - 2,967 (246)
     - 0
   * - hold buffers and delay cells
     - 2,867 (263)
     - 0
     - 40,764 (3,116)
     - 0
   * - repair: ``rebuffer``
     - 7,582 (1,083)
     - 0
     - 40,682 (5,021)
     - 0
   * - repair: ``max_cap``
     - 234 (18)
     - 0
     - 0
     - 0
   * - repair: ``fanout``
     - 477 (61)
     - 0
     - 5,759 (623)
     - 0
   * - repair: ``load_slew``
     - 1,270 (118)
     - 0
     - 1,323 (136)
     - 0
   * - repair: ``remap``
     - 167 (17)
     - 0
     - 947 (92)
     - 0
   * - port buffers
     - 1,201 (163)
     - 0
     - 4,897 (548)
     - 0
   * - tie cells
     - 4,739 (653)
     - 29 (4)
     - 44 (6)
     - 22 (3)
   * - hold multiplexers (cells with Q)
     - 3,400 (349)
     - 3,524 (363)
     - 17,230 (1,737)
     - 18,966 (1,964)
   * - other logic
     - 41,543 (4,607)
     - 45,521 (5,073)
     - 118,362 (12,688)
     - 129,597 (14,176)
   * - standard cells
     - 150,534 (9,073)
     - 112,195 (6,737)
     - 501,910 (29,308)
     - 335,688 (19,988)

No ``split``, ``wire`` or ``sizeup`` cell is left in either level. The
"other logic" of the final netlist is smaller than the synthesized one,
because the floorplan's setup repair removed 153 of synthesis's buffers and
the placement step 308 more, and the resizer renamed cells that it
replaced.

The lane by unit
----------------

A cell named in the hierarchy goes to its first-level unit, or to its
second level where that holds 100 cells or more (the three SRAM wrappers,
whose tie cells are named after the macro). A cell without a hierarchical
name goes to the one unit that all it drives lies in, followed through other
such cells, else to "shared", or to "ports" when it drives output ports
alone. The same rule is applied to the synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Clock tree
     - Hold buffers
     - Repair
     - Ties
     - Hold mux
     - Other logic
     - Final
     - Synthesized
   * - ``u_front_end``
     - 7,620
     - 361
     - 659
     - 191
     -
     -
     - 0
     - 9,121
     - 5,879
   * - ``u_comma_align``
     - 3,302
     - 183
     - 44
     - 582
     -
     - 40
     - 6,352
     - 10,504
     - 9,694
   * - ``u_decoder``
     - 7,049
     - 316
     - 167
     - 234
     -
     - 9
     - 6,666
     - 14,441
     - 12,276
   * - ``u_set_detector``
     - 5,588
     - 243
     - 7
     - 44
     -
     -
     - 1,860
     - 7,742
     - 6,227
   * - ``u_packer``
     - 13,336
     - 784
     - 181
     - 680
     -
     - 118
     - 5,730
     - 20,829
     - 16,745
   * - ``u_gearbox``
     - 4,699
     - 249
     -
     - 974
     -
     - 713
     - 7,080
     - 13,715
     - 13,062
   * - ``u_block_lock``
     - 762
     - 71
     - 7
     - 5
     -
     - 129
     - 245
     - 1,219
     - 992
   * - ``u_descrambler``
     - 7,938
     - 398
     - 15
     - 367
     -
     - 1,339
     - 2,549
     - 12,605
     - 10,409
   * - ``u_block_decoder``
     - 4,699
     - 220
     -
     - 310
     -
     - 325
     - 3,344
     - 8,898
     - 7,599
   * - ``u_writer``
     - 12,073
     - 684
     - 102
     - 891
     -
     - 691
     - 5,251
     - 19,692
     - 15,930
   * - ``u_buffer.u_sram_a``, ``_b``, ``_c``
     -
     - 87
     - 1,238
     - 1,265
     - 4,717
     - 5
     -
     - 7,312
     - 0
   * - ``u_read_port``
     - 9,794
     - 675
     - 16
     - 989
     -
     - 36
     - 951
     - 12,476
     - 8,620
   * - ``u_control``
     - 4,066
     - 350
     - 45
     - 78
     - 22
     -
     - 1,183
     - 5,804
     - 4,333
   * - ports (port buffers 813)
     -
     -
     - 365
     -
     -
     -
     -
     - 1,178
     - 15
   * - shared (port buffers 24)
     -
     - 1,506
     - 22
     - 3,121
     -
     -
     - 327
     - 4,999
     - 406

Clock tree includes the unit's clock gates. The front end, control and
read port also carry 290, 60 and 15 um2 of port buffers. The top's table by unit is in the
script's output (``top.txt``). There the four readers take 32,752 to
34,889 um2 each, the rotator 109,595, the output 59,449, the register
block's core part 50,257 and the merge 49,945, and 34,102 um2 is shared
(12,675 of repair, 9,282 of hold buffers and 2,809 of clock tree).

Release 2.0 against Release 2.1 in the lane
-------------------------------------------

The rebuilt Release 2.0 lane holds 147,048 um2 of cells, 51.81% with the
SRAMs, as in the release's records. Release 2.1 adds 3,486 um2.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 2.0
     - Release 2.1
     - Change
   * - registers
     - 80,877 (1,273)
     - 80,928 (1,274)
     - +51 (``rx_coding_q``)
   * - clock gates
     - 31 (1)
     - 709 (23)
     - +678
   * - clock tree ahead of the gates
     - 4,442 (338)
     - 3,021 (245)
     - -1,421
   * - clock tree below the gates
     - 16 (2)
     - 2,395 (199)
     - +2,379
   * - hold buffers
     - 2,341 (186)
     - 2,867 (263)
     - +526
   * - repair buffers (five names)
     - 10,188 (1,339)
     - 9,730 (1,297)
     - -458
   * - port buffers
     - 1,207
     - 1,201
     - -6
   * - tie cells
     - 4,739 (653)
     - 4,739 (653)
     - 0
   * - hold multiplexers, cells with Q
     - 3,542 (357, all free)
     - 3,400 (349, 334 gated)
     - -142
   * - other logic
     - 39,666
     - 41,543
     - +1,877
   * - standard cells
     - 147,048
     - 150,534
     - +3,486

Of the 3,486 um2, 2,222 were already in the synthesized netlist (109,973
against 112,195 um2): the 22 new clock gates (678 um2) and the enables and
the held SerDes words, which add 76 ``and2``, 81 ``nand2`` and 37
``nand3`` cells among others. The hold multiplexers did not shrink: the
registers behind the gates keep their hold paths (334 of them, 3,285 um2
with Q, in the final lane). The layout adds 1,264 um2 more than it did in
Release 2.0, mostly the clock tree (+958 um2, the gated branches' 147
``inv_4`` pairs and more) and hold buffers (+526), while the repair buffers
fall by 458 um2.

The repair's share
------------------

Each stage database of the Release 2.1 lane was listed by instance and
master (``flow/reports/stage_cells.tcl``) and sorted by the same name
rules. The stage logs give the same totals (``Design area`` less 250,054
um2 of SRAM). Some lines of the logs::

   [INFO RSZ-0042] Inserted 486 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 170 tie sg13g2_tiehi instances.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 8057.751 um^2 (+6.03%)
   [INFO GPL-0107] Timing-driven: repair_design delta area: -843.696 um^2 (-0.60%)
   [INFO RSZ-0038] Inserted 175 buffers in 145 nets.
   [INFO RSZ-0032] Inserted 225 hold buffers.
   [INFO RSZ-0032] Inserted 38 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage (database)
     - Cells, um2
     - Change
     - What changed
     - Release 2.0 change
   * - synthesis (``1_synth``)
     - 112,195
     -
     -
     - 109,973
   * - floorplan (``2_1_floorplan``)
     - 134,941
     - +22,746
     - scan flops +18,492, ties +4,732 (652 cells), setup repair's
       ``rebuffer`` +1,009 with 153 buffers removed (other logic -1,488)
     - +22,710
   * - placement (``3_3_place_gp``)
     - 140,781
     - +5,840
     - timing-driven ``repair_design`` at overflow 0.50 and 0.23:
       ``rebuffer`` +7,051 (971 cells); port buffers +1,185; 308 buffers
       removed (other logic -2,393); two ties fewer (-15, ``3_2``)
     - +5,924
   * - resize (``3_4_place_resized``)
     - 142,739
     - +1,958
     - ``load_slew`` +1,375, ``fanout`` +352, ``max_cap`` +221
     - +1,534
   * - clock tree (``4_1_cts``)
     - 149,804
     - +7,065
     - tree +5,416, hold +2,506 (225), setup repair -579 of ``rebuffer``,
       ``remap`` +167
     - +6,297
   * - global route (``5_1_grt``)
     - 150,534
     - +730
     - hold +361 (38), ``fanout`` +257, ``rebuffer`` +85
     - +610

Between synthesis and the final layout the lane grows by 38,339 um2: scan
18,492, ties 4,710, the floorplan's setup repair -479, the placement step
5,855 (of which 1,185 port buffers), resize 1,965, clock tree and hold
repair 7,065, and the routed repair 730. Of the final lane's ``rebuffer``
cells (7,582 um2), 174 came from the floorplan's setup repair and the rest
from the placement's timing-driven ``repair_design``, less 478 um2 that
the later repairs took out. The lane's setup slack at sign-off is
+1.148 ns.

What a plan could take back
---------------------------

Figures for the lane, each measured on the Release 2.1 layout and none of
them tried in a layout. The items overlap where one change would move
another's cells.

.. list-table::
   :header-rows: 1

   * - Candidate
     - um2
     - Basis and limits
   * - tie cells shared between SRAM pins
     - 4,101
     - 653 ties each drive one SRAM input (BIST, mask and data pins). The
       library's default maximum fanout is 8, so at 8 inputs a tie, per
       macro and value, 88 ties serve the same pins. Wire length to the
       pins was not checked
   * - the placement's kept buffers
     - up to 7,051
     - ``rebuffer`` cells added by the timing-driven ``repair_design`` of
       global placement (net +5,855 for the step with its port buffers and
       removals). The share that setup needs is unknown until a layout is
       built without that repair
   * - hold paths of gated registers whose enable holds the select
     - 1,745 to 2,805
     - 166 registers. The load condition is kept behind the gate by design
       (specification, section Clock gating), so removing it is a change of
       RTL that the lock-step and unit proofs must see again. The other 168
       gated registers hold 1,540 to 2,974 um2
   * - downsizing
     - about 950
     - area of repair, hold and logic cells above the smallest drive of
       their function (``rebuffer`` 401, ``load_slew`` 354, ``max_cap``
       103, ``fanout`` 34, logic 53, hold 9). Timing was not checked

At the top the same rules give 12,572 to 22,411 um2 of hold paths behind
gates whose enable holds the select, 40,682 um2 of ``rebuffer`` cells and
about 15,800 um2 above the smallest drive, while its six tie cells leave
nothing to share.

How it was made
---------------

In a checkout of the project, with the Release 2.1 build of commit e936d5e
in ``B`` and a clone at commit 6174aae built with ``make final`` in
``R``::

   make area-breakdown AREA=build/area-breakdown/rel21 \
     AREA_LANE_DEF=$B/lal_lane/lal_lane.def AREA_LANE_NETLIST=$B/lal_lane/lal_lane.v \
     AREA_LANE_SYNTH=$B/lal_lane/synth/lal_lane.v \
     AREA_LANE_RESULTS=$B/lal_lane/flow/results/ihp-sg13g2/lal_lane/base \
     AREA_LANE_LOGS=$B/lal_lane/flow/logs/ihp-sg13g2/lal_lane/base \
     AREA_TOP_DEF=$B/lal_top/final/lal_top.def AREA_TOP_NETLIST=$B/lal_top/final/lal_top.v \
     AREA_TOP_SYNTH=$B/lal_top/synth/lal_top.v AREA_LANE_LEF=$B/lal_lane/views/lal_lane.lef
   make area-breakdown AREA=build/area-breakdown/rel20 (the lane's variables on $R/lal_lane, the top's as above)
   scripts/area_breakdown.py --label lane-r20 --def $R/lal_lane.def --netlist $R/lal_lane.v \
     --synth $R/synth/lal_lane.v
   scripts/check_utilisation.py --lane-def $B/lal_lane/lal_lane.def --top-def $B/lal_top/final/lal_top.def \
     --lane-lef $B/lal_lane/views/lal_lane.lef

The script takes about 2 s for the lane and 5 s for the top. On bad input
it exits 1: a lane netlist cut at 2,000,000 bytes ("the pin list of
FILLER_38_ is cut off"), the Release 2.0 netlist against the Release 2.1
DEF ("3932 cells differ from the DEF's") and the top's netlist without the
lane's LEF (it cannot read the ``lal_lane`` instance).

Not done
--------

* No layout was built with any candidate, so the take-back figures are
  bounds from the Release 2.1 layout, not results.
* The Release 2.0 top was not rebuilt, so the top has no Release 2.0
  comparison, and its stage databases were not listed.
* The hold-path rule is structural and is not a proof: holds deeper than
  two cells, shared with other logic or selected by an equal but different
  net are not found, and 73 of the lane's enabled registers show none.
* A unit of unnamed logic is assigned by what it drives, so logic that
  feeds several units is "shared" and is not divided.
* The tie-sharing figure ignores where the pins lie, and downsizing ignores
  slack and slew.
