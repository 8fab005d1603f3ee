flat-timing-1: the lanes timed flat inside the top
==================================================

The final top netlist (``build/lal_top/final/lal_top.v``) was linked with the
lane's final netlist (``6_final.v`` of the lane flow), so that the four lane
instances ``u_lane0`` to ``u_lane3`` are timed cell by cell. The top's SPEF was
read for the top and the lane's SPEF once for each lane instance, under its
instance path. Each level was also timed alone by the same scripts, the lane
with its own constraints and the top with the lane's timing views, to compare
them with sign-off. Every session is one router session for one level, one
mode and one corner, at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
corners, with the kit's SRAM views at 1.08 V, 125 C and 1.32 V, -55 C.

Both levels' parasitics are sign-off's own extraction for each corner, from
``build/signoff/s2-lane-full/parasitics`` and
``build/signoff/s2-top-full/parasitics``. Before the top's sign-off run had
written them, the same extraction was run alone with
``signoff run signoff/lal_top.toml --only parasitics --out build/flat/so-parasitics``.
Its two SPEFs equal those of s2-top-full except for the date line. The first
trials used the top flow's nominal ``6_final.spef``, on which the worst setup
read +0.586 ns against +0.129 ns on sign-off's extraction. Sign-off extracts
the slow corner with the largest wire resistance and capacitance, and the first
stage of that path drives 0.27 pF.

The reports are made with::

   make flat-timing     # slack by clock group, level, mode and corner
   make flat-clocks     # clock insertion and skew, SRAM clock slew
   make reset-report    # writes doc/reset_report.rst
   make flat-reports    # all three

The netlists and SPEFs are make variables (``FLAT_TOP_NETLIST``,
``FLAT_LANE_NETLIST``, ``FLAT_TOP_PARASITICS``, ``FLAT_LANE_PARASITICS``, or
``FLAT_TOP_SPEF_slow`` and the like for single files). Where sign-off has no
SPEF for a corner, the flow's nominal one is taken, and every report names the
files that it read.

Constraints of the flat design
------------------------------

The flat sessions read the top's constraints. These treat each lane as a block,
so they leave out two relations that the lane's own constraints set inside it,
and a first flat run at the slow corner timed the lanes' rxclk to clk_core
synchronizers as synchronous paths::

   flat func slow rxclk0 > clk_core setup: -0.47 ns
   u_lane0/u_control.u_disparity_errors.count_gray_q[3] to u_lane0/u_control.u_disparity_errors_sync.meta_q[3]

``flow/reports/flat_exceptions.tcl``, read after the top's constraints in flat
sessions only, adds the lane's bound on these crossings (``set_max_delay 7.5
-ignore_clock_latency`` from each ``rxclkN`` into ``clk_core`` in the
functional mode, and no hold check in either mode). In the shift mode the top
times ``rst_n`` against ``clk_core`` alone and cuts hold from ``clk_core`` into
the lane clocks, so removal at the lanes' rxclk reset pins would not be timed.
The same file gives ``rst_n`` an input delay against each lane clock too, with
the top's tester budget of 10.0 ns. With both, every group meets timing.

Slack
-----

No group misses setup, hold, recovery or removal in any session, so every
total negative slack and failing endpoint count is zero. The worst slack over
all groups, flat, in ns:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Recovery
     - Removal
   * - func slow
     - +0.129 (``u_reader0.slot_q[0][43]`` into ``u_merge.ev_framing_error``)
     - +0.267
     - +2.612
     - +0.695
   * - func fast
     - +2.482
     - +0.101 (``u_lane0/u_writer.write_data_q[28]`` into ``A_DIN[28]`` of ``u_sram_a``)
     - +4.456
     - +0.240 (lane core reset into ``u_read_port.rd_data[69]``)
   * - shift slow
     - +5.976
     - +0.267
     - +19.943
     - +0.663
   * - shift fast
     - +6.963
     - +0.101
     - +25.195
     - +0.269

By clock group in the functional mode, with setup at the slow corner, hold and
removal at the fast one, and ``rxclkN`` the worst of the four lanes:

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Setup
     - Hold or removal
     - Endpoints
   * - ``clk_core`` to ``clk_core``
     - +0.129
     - +0.126 (``pkt_be[31]``), removal +0.240
     - 8,841 and 4,258 reset pins
   * - ``rxclkN`` to ``rxclkN``
     - +1.573 (``rx_data2[37]`` into ``u_front_end.word_q[37]``)
     - +0.101, removal +0.326
     - 9,192 and 4,388 reset pins
   * - ``hclk`` to ``hclk``
     - +2.362
     - +0.125, removal +0.269
     - 301 and 140 reset pins
   * - ``clk_core`` to ``rxclkN`` (bounded)
     - +2.927
     - not timed
     - 824
   * - ``rxclkN`` to ``clk_core`` (bounded)
     - +5.884
     - not timed
     - 96
   * - ``hclk`` and ``clk_core``, both ways (bounded)
     - +6.449
     - not timed
     - 77
   * - ``rst_n``, ``rx_lock0`` to ``rx_lock3`` (bounded)
     - +4.333
     - not timed
     - 28

The full tables are ``build/flat/timing.txt`` and the worst path of each group
in full is in ``build/flat/timing/LEVEL_MODE_CORNER.paths``.

Flat against block level
------------------------

.. list-table::
   :header-rows: 1

   * - Worst over modes and corners
     - Lane, sign-off
     - Lane alone here
     - Top with lane views, sign-off
     - Top alone here
     - Flat
   * - setup
     - +1.186
     - +1.186
     - +0.128
     - +0.129
     - +0.129
   * - hold and removal
     - +0.060
     - +0.059
     - +0.039
     - +0.039
     - +0.101

The sessions reproduce sign-off's figures at each level alone, to within
about 1 ps. The difference comes from the port budgets, which count from the mean
clock arrival at the registers. A session linked from Liberty alone does not
mark the SRAMs as macros, so their clock pins count in that mean, where
sign-off leaves them out.

Flat setup equals the top's. Its worst path lies in the top, and flattening
does not change it. The lanes' own worst path (SRAM port B data into
``u_read_port.rd_data[7]``) reads +1.186 ns flat in each lane, as alone.

Flat hold is 62 ps better than the top's and 41 ps better than the lane's.
The top's worst hold (+0.039 ns, ``scan_in[0]`` into ``u_lane0``) is +0.623 ns
flat, at the lane's first chain flop
``u_lane0/u_read_port.u_read_gray_sync.meta_q[5]``. With the lanes as blocks,
``rxclk0`` reaches no register at the top, so the input counts from the clock
pin. Flat, it counts from the mean ``rxclk0`` arrival at the lane's registers
(0.596 ns early, fast corner). The lane's worst (+0.060 ns, removal of
``rst_n`` at ``u_control.u_core_reset.meta_q`` in the shift mode, fast) is
+0.293 ns flat in ``u_lane0``, because the top's own buffers on ``rst_n`` are
now in the path. The flat hold minimum is the lane's worst functional hold,
write data into the SRAM's ``A_DIN``, the same +0.101 ns as the lane alone.

The lane's serdes inputs lose setup flat: +2.769 ns alone against its 3.5 ns
budget, +1.573 ns flat from the top's port against the top's 3.1 ns budget,
where the top's hold delay cells on ``rx_dataN`` take about 1.2 ns.

Clock trees
-----------

The insertion of each register clock pin (flops and SRAM ports) is taken
midway between its early and late arrival from the clock's pin, in the
functional mode. Skew is the spread of that figure over the pins, across
partitions for the flat design. The limits are those of the specification
(Hauerite-LAL specification, sections Clock trees and SRAM read path).

.. list-table::
   :header-rows: 1

   * - Clock, level
     - Pins
     - Slow: min, mean, max
     - Slow skew
     - Fast: min, mean, max
     - Fast skew
     - Limit
   * - ``clk_core``, lane alone
     - 177
     - 0.880, 1.049, 1.075
     - 0.195
     - 0.363, 0.437, 0.445
     - 0.082
     - 5.1, 0.7
   * - ``rxclk``, lane alone
     - 1,102
     - 1.184, 1.362, 1.389
     - 0.204
     - 0.484, 0.575, 0.591
     - 0.107
     - 2.7, 0.5
   * - ``clk_core``, top alone
     - 3,572
     - 3.113, 3.271, 3.369
     - 0.256
     - 1.285, 1.350, 1.380
     - 0.095
     - 5.1, 0.7
   * - ``hclk``, top alone and flat
     - 140
     - 0.414, 0.621, 0.751
     - 0.337
     - 0.182, 0.272, 0.324
     - 0.142
     - none
   * - ``clk_core``, flat
     - 4,280
     - 2.987, 3.262, 3.369
     - 0.382
     - 1.232, 1.346, 1.384
     - 0.152
     - 5.1, 0.7
   * - ``rxclk0`` to ``rxclk3``, flat, worst lane
     - 1,102 each
     - 1.310, 1.491, 1.518
     - 0.204
     - 0.537, 0.629, 0.645
     - 0.107
     - 2.7, 0.5

Times in ns. The late arrivals with the 5% derate reach at most 3.538 ns
(``clk_core``) and 1.594 ns (``rxclk1``) at the slow corner. Flat at the slow
corner, ``clk_core`` reaches the top's registers at 3.114 to 3.369 ns and the
lanes' at 2.987 to 3.359 ns, the earliest being the SRAM port B clocks of
``u_lane0``. The top alone reads the same mean of 3.27 ns as sign-off. The
lanes' ``clk_core`` pins are reached at 2.136 to 2.308 ns at the slow corner,
and each ``rxclkN`` pin at 0.153 to 0.156 ns after its strip buffer.

Every SRAM clock pin has a slow-corner slew of at most 0.087 ns (port A, on
``rxclkN``, 0.077 to 0.087 ns; port B, on ``clk_core``, 0.038 to 0.039 ns),
under the 0.2 ns of design review DR9, at each level and flat.

Reset trees
-----------

The reset report (Reset report in the documents) lists 8,804 reset pins in
each mode, every one with a recovery check. Removal is timed at every pin,
except in the functional mode at the 18 synchronizer flops that ``rst_n`` and
``seq_rx_reset`` assert asynchronously, which the constraints bound by
``set_max_delay`` alone. The
worst slacks are recovery +2.612 ns (top core reset, slow) and removal
+0.240 ns (lane core reset, fast). The top's core reset tree is the longest in
the functional mode, 3.083 to 4.103 ns from its synchronizer at the slow
corner, and ``rst_n`` in the shift mode reaches ``u_lane3``'s rxclk flops after
up to 6.510 ns.

Checks seen to fail
-------------------

Each check was run once on a damaged input, each in a build folder of its own
under ``build/flat/bad``:

.. list-table::
   :header-rows: 1

   * - Input
     - Target
     - Result
   * - top constraints with ``clk_core`` at 4.5 ns and 0.8 ns of hold uncertainty (``FLAT_SDC_flat_func``)
     - ``flat-timing``
     - fails: setup -2.889 ns (3,196 endpoints), hold -0.323 ns, recovery -0.406 ns, removal -0.055 ns at func slow
   * - the same constraints
     - ``reset-report``
     - fails: recovery -0.406 ns on the top's core reset, removal -0.510 ns on the lane core resets
   * - ``set_false_path -to`` the ``u_writer.write_pointer_q`` reset pins of ``u_lane1``, and
       ``set_false_path -hold -to`` those of ``u_lane2``
     - ``reset-report``
     - fails: 9 pins with no recovery check and 9 of the 1,097 pins of ``u_lane2``'s receive reset with no removal
       check, at each corner
   * - lane netlist without ``lal_lane`` (``FLAT_LANE_NETLIST``)
     - flat session
     - fails: ``lal_top does not link``
   * - lane SPEF with its last 101 nets cut (``FLAT_LANE_SPEF_slow``)
     - flat session
     - fails: 404 drivers with loads lack parasitics, listed
   * - lane SPEF that does not exist
     - ``flat-timing``
     - fails: no rule to make it
   * - limits ``clk_core=5.1,0.3 rxclk*=1.4,0.5`` and 0.08 ns SRAM slew
     - ``flat-clocks``
     - fails: ``clk_core`` skew 0.382 ns, ``rxclkN`` insertion up to 1.518 ns, 10 port A slews of 0.084 and 0.087 ns
   * - a table with a short row, a missing table
     - ``scripts/flat_reports.py``
     - exit 2, naming the file and line

Run times
---------

``make flat-reports`` took 93 s from an empty ``build/flat`` for 22 sessions
of 4 threads each, one after another. Within the sessions, loading, timing and
writing took 6.9 to 12.6 s for a flat timing session, 5.0 to 6.6 s for a flat
clock or reset session, 1.6 to 4.1 s for the top alone and under 1 s for the
lane alone. The flat design has 209,588 instances with fill and tap cells.

What is weak or was not checked
-------------------------------

* The lane's ``6_final.v`` has no instance of the antenna diode ``ANTENNA_1``
  on ``rx_lock`` that the lane SPEF contains, so that pin's capacitance is
  dropped, with a warning, in every lane session. ``rx_lock`` is an
  asynchronous input bounded at 7.5 ns with over 5.9 ns of slack.
* ``flow/reports/flat_exceptions.tcl`` restates two relations of the lane's
  constraints by hand. A change there must be made in both files.
* The shift-mode input delay of ``rst_n`` against the lane clocks is the flat
  sessions' own. Sign-off times the same pins in the lane's shift mode.
* Drivers without any load (the SRAMs' port A read data, 80 in each lane, and
  19 unused top inputs) carry no parasitics and are counted apart.
* Clock trees are reported in the functional mode only, and at the slow and
  fast corners, not the typical one.
* The per-group figures take the worst path to each endpoint within each
  launch and capture pair. Unclocked inputs take up to 20 paths an endpoint.
* No target runs in CI.
