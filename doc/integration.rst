Integration notes
=================

Hauerite-LAL is delivered as one hard block (``lal_top``) of
3,316.80 x 1,247.40 um that contains four copies of the lane partition. One block serves one 4x
port, so an adapter with two ports places it twice, and the two copies share
nothing. The ports, registers and reset behaviour that these notes refer to
are given in the Hauerite-LAL interface specification.

Placement
---------

The block is placed with the four SerDes interfaces on its south edge, lane 0
at the west end, so that each SerDes sits under its own lane. The packet bus
leaves the centre of the north edge toward the frame engine, and the scan
ports lie on the north edge west of the bus. AHB-Lite, ``irq``, ``hclk`` and
``hresetn`` are on the west edge at the north end, and ``clk_core`` enters at
the southwest corner with ``rst_n`` beside it on the west edge.

The block uses every layer up to TopMetal2. Its signals stay below
TopMetal2, and TopMetal2 carries its power, so chip-level signals must not be
routed over it. The chip grid joins the block's TopMetal2 supply stripes. The
block's own static drop is held to 3% of the supply (2.0% inside a lane and
1.0% at the top level), judged with the supply fed only at the west and east
ends of each TopMetal2 stripe, and any chip-level drop adds to it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``clk_core``
     - 133 MHz (timed at 7.518 ns)
     - adapter clock generator
   * - ``rxclk0`` to ``rxclk3``
     - 26.5625 to 128.906 MHz by rate (timed at 7.758 ns)
     - recovered clock of each SerDes
   * - ``hclk``
     - 100 MHz (timed at 10.0 ns)
     - fabric clock

The six clocks are asynchronous to each other, and no phase or frequency
relation between them is needed. Every lane clock must stay slower than
``clk_core``, because the sequencer detects a stopped lane clock by sampling
a toggle flop on ``clk_core``. A lane clock may stop at any time and may
restart at another rate. In the shift mode every clock is driven at 25 MHz.

Inside the block ``clk_core`` has up to 5.1 ns of insertion from its pin, and
each lane clock up to 2.7 ns. The port budgets count from the mean clock
arrival at the block's registers, so the insertion is not taken from them,
and the chip timing uses the block's Liberty view, which includes it.

From Release 2.1 most datapath registers sit behind clock gates: 23 in each
lane (the unused coding path, the stages behind the gearbox, the writer's
data) and 70 at the top (the readers' slots, the merge register, the
rotator's previous beat and window, the output skid and main register, the
register block). Every gate is the kit's latch gate with a test enable, and
the gated registers are balanced with the free ones inside the block, so the
chip sees the same clock pins, insertion limits and port budgets as before.
The power on the workload is in the README and run release-6.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
   * - SerDes word ``rx_dataN`` to ``rxclkN``
     - input 3.1 ns
   * - packet bus outputs
     - output 3.75 ns
   * - ``pkt_ready``
     - input 4.0 ns
   * - AHB-Lite inputs
     - input 4.5 ns
   * - AHB-Lite outputs and ``irq``
     - output 5.0 ns

``rx_lockN`` and ``rst_n`` are asynchronous and are synchronized inside the
block. ``hresetn`` is taken without a synchronizer and is timed as an hclk
input with the AHB-Lite input budget.

Reset sequencing
----------------

``rst_n`` and ``hresetn`` may be asserted and released in any order. ``rst_n``
must be held low for at least 8 ``clk_core`` cycles and ``hresetn`` for at
least 4 ``hclk`` cycles. ``hclk`` must run while ``rst_n`` is low, so that the
registers see the core reset, and ``clk_core`` must run while ``hresetn`` is
low and for the core side to leave reset. Asserting a reset needs no clock.
``hresetn`` is asserted asynchronously and must be released synchronously to
``hclk``, as is usual for AMBA.

The AHB-Lite master may start a transfer in the first ``hclk`` cycle after
``hresetn`` rises. After ``rst_n`` rises, accesses that need the core side get
an ERROR response for two to three ``hclk`` cycles, and the lanes stay down
for at least 32 ``clk_core`` cycles before the first release. After
``hresetn`` alone every lane is disabled by the reset value of its
configuration about 7 ``clk_core`` cycles after release, which counts a
restart of each lane, so software configures the lanes again in both
cases.

SerDes interface
----------------

Each SerDes delivers a 40-bit word per recovered clock cycle, first bit on
``rx_data[0]``, and ``rx_lock`` high while its CDR is locked. ``rx_lock`` must
be low while the recovered clock is not yet stable. The SerDes may stop its
clock at any time. The lane is then taken down 17 to 19 ``clk_core`` cycles
after the last clock edge, the other lanes of the group keep running, and the
lane rejoins at an align set once it is up again. The SerDes should drop
``rx_lock`` while its clock is stopped. A stopped clock with ``rx_lock`` held
high makes the lane retry every 80 ``clk_core`` cycles, and every retry counts
a restart and raises the lane-down interrupt.

A rate change proceeds as follows:

1. Software writes the lane's ``LANE_CFG`` with enable 0, and the lane goes
   down.
2. The SerDes is moved to the new rate, which may stop its clock for a while.
3. Software writes ``LANE_CFG`` with the new coding, protocol and rate code
   and enable 1, in one write.
4. The lane comes up when ``rx_lock`` is high, takes the new configuration at
   its release, and joins the group at the next align set.

A configuration write reaches the core side about 4 ``clk_core`` cycles
after its data phase, or up to 12 while another transfer is in flight, and it
is applied if it arrives before the lane's release. If it arrives later, the
lane keeps the old values until its next restart, which software can make
with ``LANE_CMD``. Until then it is not grouped with lanes of the new coding
or rate, and it can form a group of its own that leaves them out. Disabling
the lane first, as above, avoids that.

Software bring-up
-----------------

1. Release ``hresetn`` and ``rst_n`` with all clocks running.
2. Read ``ID`` (0x4C41_4C01) and ``PARAMS`` to find the block and its
   rotator setting.
3. Write ``IRQ_ENABLE`` with the events to be signalled.
4. Write each lane's ``LANE_CFG`` with its coding, protocol, rate code and
   enable 1. Lanes of one port must share coding and rate code to be grouped.
5. Wait for the group, by polling ``GROUP`` until its member mask shows the
   expected lanes or by the group-formed interrupt.
6. Read each ``LANE_STATUS`` to check the sequencer state (UP), the deskew
   state (GROUP), alignment and the applied configuration.
7. Write ``LANE_ERRORS`` and ``LANE_EVENTS`` to clear the counts of the
   bring-up, if wanted.

Status and counter reads, restart commands and counter clears take 9 to 10
wait states while the core clock domain is reached, also back to back, and
one more in the first hclk cycle after ``hresetn`` rises. Packets are delivered on the bus from the moment the group
has formed.

Interrupts
----------

``irq`` is a level, active high, on ``hclk``. It is the OR of the
``IRQ_STATUS`` bits enabled in ``IRQ_ENABLE``. A handler reads
``IRQ_STATUS``, reads the lane registers it needs, and writes 1 to the bits
it has handled. The event counters in ``LANE_EVENTS`` and ``GROUP`` give the
number of events, since one status bit may stand for several.

Scan
----

The block has ten scan chains, each inside one clock domain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
   * - 2N
     - lane N, ``rxclkN``
   * - 2N + 1
     - lane N, ``clk_core``
   * - 8
     - top, ``clk_core``
   * - 9
     - top, ``hclk``

For shifting, ``test_mode`` and ``scan_en`` are 1 and every clock runs at
25 MHz. With ``test_mode`` at 1 the reset synchronizers are bypassed, so
``rst_n`` drives every flop directly, and ``scan_en`` at 1 holds every clock
gate open through its test enable. In the functional mode
both are held at 0. The tester drives ``rst_n`` synchronously to the shift
clocks, which time its recovery and removal. The SRAMs are not on the chains, and their BIST ports are
held inactive, so the block offers no memory BIST. Only the shift mode is
timed for test.

Hand-off
--------

``make handoff`` writes the views of both levels from the final layouts into
``build/handoff``, one folder for each level (``lal_lane`` and ``lal_top``).
The views of Release 2.4 were built by run make-signoff-10 in a clean
checkout of commit 40adbed and are not committed. Their checksums are in
run release-9. The top was laid out again from the same outline, pins, pin
order and floorplan rules as Release 2.3, so its abstract has the same size
and pins, but its netlist, clock tree, spare places and timing views are
new and replace those of Release 2.3 as a whole. The lane's netlist,
abstract, timing views and spare list are those of Release 2.3. A chip
places and times the top's views. The lane's views come with them, because
the top's netlist and timing refer to the lane as a hardened block.

The timing reports are taken from the sessions of ``make flat-reports``,
which the target runs first where they are missing or out of date, so no
path is timed twice. The lane is timed alone, and the top with the four
lanes flat inside it, each from its own netlist and parasitics. The target
fails if any file of the table below is missing or empty. ``MD5SUMS`` holds
the checksum of every file, and ``SOURCES`` names the file that each view
was copied or made from, with a note where a view is less than its name
suggests.

In the file names, LEVEL is ``lal_lane`` or ``lal_top``, MODE is ``func``
or ``shift``, and CORNER is ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V,
25 C) or ``fast`` (1.32 V, -40 C). Timing reports are made at the slow and
fast corners only.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 10 36

   * - View
     - File
     - Made by
     - Run and commit
     - Not checked
   * - layout
     - ``LEVEL/LEVEL.gds``
     - The layout flow's final stage (``make final`` for the lane,
       ``make top-layout`` for the top, whose finish merges the lane's
       GDS).
     - make-signoff-10 (Release 2.4), 40adbed
     - Metal density and fill, because sign-off's DRC did not check
       density. The inside of the kit's SRAMs, which LVS takes as black
       boxes.
   * - abstract
     - ``LEVEL/LEVEL.lef``
     - ``make views`` for the lane, with its edge rails as supply pins and a
       notch in the obstruction at each signal pin; ``make handoff`` for
       the top.
     - make-signoff-10 (Release 2.4), 40adbed
     - The top's abstract has not been placed in a chip. The lane's is the
       one that the top's own layout and sign-off used.
   * - netlist
     - ``LEVEL/LEVEL.v``
     - Written from the final database by ``make final`` and
       ``make top-layout``.
       It contains the fill, decap and tap cells, and the top instantiates
       ``lal_lane`` four times.
     - make-signoff-10 (Release 2.4), 40adbed
     - The timing reports read the layout flow's netlist of the lane,
       which has the same 9,079 cells without the fill and antenna cells. The
       equivalence of the final netlists rests on sign-off's own run.
   * - Liberty
     - ``LEVEL/LEVEL_CORNER.lib``
     - One router session for each corner, which writes a timing model of
       the final database (``make views`` for the lane, ``make handoff``
       for the top).
     - make-signoff-10 (Release 2.4), 40adbed
     - Both models are written from the functional constraints alone, on
       the layout flow's nominal extraction rather than sign-off's
       extraction of the corner, so the shift mode has no model. The top's
       model is an estimate. It rests on the lane's model instead of the
       lane's netlist, and the model writer leaves out path exceptions given
       with ``-through`` or ``-to`` (among them the top's bounds between
       clocks), so it can be too tight. It has not been compared with the
       flat timing.
   * - parasitics
     - ``LEVEL/LEVEL.CORNER.spef``
     - Sign-off's extraction of that corner (``signoff run``). Where
       sign-off has made none, the layout flow's nominal extraction is
       handed off instead, with a comment as its first line and the word
       NOMINAL in ``SOURCES``.
     - make-signoff-10 (Release 2.4), 40adbed
     - The kit's extraction rules are nominal only. Sign-off makes the slow
       and fast corners from them by scaling the capacitance by 1.12 and
       0.88, so no corner is extracted from rules of its own.
   * - constraints
     - ``LEVEL/LEVEL.MODE.sdc``
     - ``make handoff``: the mode's constraints are read on the final
       database and written again with every helper resolved, so that each
       port budget counts from a named reference pin of the final clock
       tree and the chip needs no sign-off installation.
     - make-signoff-10 (Release 2.4), 40adbed
     - The reference pins hold only for this netlist. The written
       constraints have not been read back in a chip-level session.
   * - spare list
     - ``LEVEL/LEVEL.spares.tsv``
     - ``scripts/spare_list.py`` on the final DEF: every spare cell with its
       master, place (um) and group.
     - make-signoff-10 (Release 2.4), 40adbed
     - The list names the spares of the released layout; an ECO that uses
       one renames it, so a later layout's list is made again.
   * - timing
     - ``LEVEL/timing/LEVEL.MODE.CORNER.rpt``
     - ``make flat-timing``, one router session for each level, mode and
       corner. ``make handoff`` adds the worst slack and the total negative
       slack of each clock group to the session's worst setup, hold,
       recovery and removal paths in full, and fails where a worst path
       does not match the session's own table.
     - make-signoff-10 (Release 2.4), 40adbed
     - The typical corner is not timed. The top as a chip sees it, with the
       lanes as Liberty models, is timed by ``make flat-reports`` but is
       not handed off. The SRAMs are timed on the kit's Liberty models,
       whose fast corner is at -55 C against -40 C for the cells.

The ``lal_lane`` reports time one lane alone on its own constraints. The
``lal_top`` reports time the top's constraints with the four lanes flat
inside, and add the lane's own bounds and hold cuts between its clocks,
which the flat session reads from the lane's constraints of the same mode.

The restart test on the final netlists is recorded in run
restart-netlist-1, and its seeds on the layouts of Release 2.0 in run
release-5. The reset tree of every domain, with its insertion and
its worst recovery and removal slack at both corners and in both modes, is
given in the Reset report, which ``make reset-report`` writes with the run
and commit of the layouts it was made from.

Sign-off state
--------------

The sign-off state of both levels, the measured results and any target that
is not yet met are given in the README.
