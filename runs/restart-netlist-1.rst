restart-netlist-1: lane restarts under traffic on the final netlists
====================================================================

The top's final netlist (``build/lal_top/final/lal_top.v``) was simulated
with the lane's final netlist (``6_final.v`` of the lane database) in all
four lane places, the kit's cell models with their primitives and both SRAM
models in their functional form. The specify blocks were off, so the runs
are zero-delay, and every flop, latch and SRAM word started at X. Both
layouts were made from the RTL of commit b82baeb, and ``rtl/`` is unchanged
from that commit to commit b0c725e, which adds the testbench.

.. list-table::
   :header-rows: 1

   * - Netlist
     - MD5
   * - ``lal_top.v``
     - 1f757eef76bb3a47cfd36812feb782dd
   * - ``6_final.v``
     - dd2d2e4bec49af8d25b76d6578e4e422

Testbench
---------

``tb/gate/restart_tb.sv`` drives the ports of ``lal_top`` and takes the line
serializer, the link model and the scoreboard of the RTL bench from
``tb/lal_line.sv`` and ``tb/lal_model.sv``. The runs below used
``tb/lal_model.sv`` as committed in f13e509, copied to the build folder,
because the working copy was being changed during the runs.

Both resets are asserted from time zero for their minimum lengths, as in the
four-state reset run of gatesim-1, while the lane clocks run with no line and
``rx_lock`` low. After the release the testbench reads ``ID`` and
``PARAMS``, writes 0x3FFF to ``IRQ_ENABLE`` and brings all four lanes up at
5.15625 Gbaud (64b/66b), each ``LANE_CFG`` written over AHB-Lite. Each lane
then, in a random order, stops its clock for 200 to 2,000 core cycles and
restarts at an 8b/10b rate. Its ``LANE_CFG`` is written once the sequencer
shows DOWN, so the new rate is applied at the release (Hauerite-LAL
interface specification, section LANE_CFG). Once the group is whole at the
new rate, every lane moves back up to 5.15625 Gbaud in the same way. One
lane in each phase keeps ``rx_lock`` high while its clock is off, so that
the sequencer finds the stop itself. The 8b/10b rate code is the seed
modulo 3. At the end the traffic stops and the bus drains.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - packets at 64b/66b
     - 256 to 1,024 bytes, align sets every 256 entries
   * - packets at 8b/10b
     - 64 to 400 bytes, align sets every 128 entries
   * - lane clocks
     - off by -40, +25, +60 and -10 ppm, random phase at every start
   * - skew at a restart
     - 0 to 3 units (blocks or symbols) behind the lanes on the link
   * - gap between restarts
     - 200 to 800 core cycles
   * - ``pkt_ready``
     - high throughout

A run fails on the first of these checks to fail, and ends with the line
``restart netlist: PASS`` or ``restart netlist: FAIL``.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - lost or duplicated byte
     - the scoreboard follows every data byte sent. A byte of a lane that
       kept running must be delivered once, in order and in its place, and
       only a lane that was stopped may leave gaps until it rejoins.
   * - unknown outputs
     - ``pkt_valid``, ``pkt_sop``, ``pkt_eop`` and ``pkt_be`` 0.1 ns after
       every ``clk_core`` edge, ``hreadyout``, ``hresp`` and ``irq`` after
       every ``hclk`` edge, from the first rising edge after both releases,
       and ``pkt_data`` whenever ``pkt_valid`` is high. Read data must be
       known, and no transfer may end with ERROR.
   * - realignment
     - after the last restart of each phase ``GROUP`` must show all four
       lanes at the new coding and rate before the link has sent more than
       four align sets
   * - schedule
     - the last restart within 40,000 core cycles of the release, and the
       run ended within 60,000

Command
-------

::

   make -j3 restart-netlist RESTART_NETLIST=build/restart-D \
     RESTART_BENCH="tb/lal_line.sv <f13e509 copy of tb/lal_model.sv> tb/gate/restart_tb.sv"
   make restart-netlist-bad RESTART_NETLIST=build/restart-D RESTART_BENCH=...

``RESTART_SEEDS`` holds the seed list (1 2 3 by default), and every seed is
a make target of its own, so ``make -j3`` runs three at once. The simulator
ran on 4 threads each.

Results
-------

.. list-table::
   :header-rows: 1

   * - Seed
     - 8b/10b rate
     - Core cycles
     - Wall time
     - Down: cycles, sets
     - Up: cycles, sets
     - Bytes checked
     - Result
   * - 1
     - 2.125 Gbaud
     - 14,341
     - 10 s
     - 327, 1
     - 446, 1
     - 95,349 in 5,000 beats
     - PASS
   * - 2
     - 2.5 Gbaud
     - 16,645
     - 10 s
     - 518, 1
     - 470, 1
     - 123,418 in 6,530 beats
     - PASS
   * - 3
     - 1.0625 Gbaud
     - 15,491
     - 9 s
     - 1,118, 1
     - 641, 2
     - 95,220 in 4,584 beats
     - PASS

The three runs side by side took 10.5 s. The last restart came at core cycle
12,996, 15,286 and 13,921. No sample of a checked output was unknown (28,666
to 33,274 ``clk_core`` samples and 21,551 to 25,015 ``hclk`` samples a run).
Seed 3 printed::

   restarts:
     lane 1, fast-64b66b to slow-8b10b-rate0: clock off at cycle 1113 for 1940 cycles, rx_lock low while off, last restart step at 3077
     lane 2, fast-64b66b to slow-8b10b-rate0: clock off at cycle 3433 for 671 cycles, rx_lock held high, last restart step at 4124
     ...
     lane 3, slow-8b10b-rate0 to back-64b66b: clock off at cycle 13167 for 742 cycles, rx_lock low while off, last restart step at 13921
   realignment:
     slow-8b10b-rate0: realigned 1118 core cycles and 1 align sets after the last restart (limit 4)
     back-64b66b: realigned 641 core cycles and 2 align sets after the last restart (limit 4)
   bytes checked 95220 in 4584 beats and 263 packets
   simulated 15491 core cycles (15483 after release), 116.5 us
   restart netlist: PASS

Seeds 4 to 43 were run the same way, and the 43 seeds again with align sets
every 128 entries at 64b/66b, the least spacing the link may use
(``RESTART_PLUSARGS=+block_spacing=128``). Every run passed. Repeated runs of
the 43 seeds gave the same logs.

.. list-table::
   :header-rows: 1

   * - Runs
     - Core cycles
     - Wall time
     - Realigned at 8b/10b
     - Realigned at 5.15625 Gbaud
     - Bytes checked
   * - seeds 4 to 43
     - 11,877 to 20,000
     - 6 to 14 s
     - 87 to 1,457 cycles, 1 set every time
     - 207 to 858 cycles, 1 set 22 times and 2 sets 18 times
     - 4,240,100
   * - seeds 1 to 43, sets every 128 entries
     - 11,669 to 19,729
     - 6 to 12 s
     - the same
     - 182 to 614 cycles, 1 set 8 times, 2 sets 28 times and 3 sets 7 times
     - 4,544,406

The first lanes on a new rate cannot join the old group. By the forming rule
the three that hold align sets form the new group when the last old lane
stops, so the lane that restarts last joins a group that is already running,
and every run has a join at 5.15625 Gbaud after a restart. This follows from
the sequence and the rule, and the testbench does not record how each lane
entered the group. The loop of case D5 (Protocol
models, section Deskew model), in which a lane that restarts one to a few
entries behind the group at 5.15625 Gbaud never rejoins, was not seen in any
of the 86 runs. That is no evidence that it cannot happen, because the
testbench does not aim the restart at the group's align set, and no join rule
for the case is settled yet.

Bad inputs
----------

``make restart-netlist-bad`` runs seed 1 on four bad inputs, and passes only
if every run ends with the FAIL line.

.. list-table::
   :header-rows: 1

   * - Damage
     - Cycles run
     - What it printed
   * - lane netlist copy, D of ``u_read_port.read_pointer_q[7]`` tied to 0
     - 1,401
     - ``fast-64b66b: bus byte 31 is bd, expected f6 (position 25544, lane 1,
       beat 798)``
   * - top netlist copy, RESET_B of ``u_output.pkt_sop`` tied high
     - 9
     - ``unknown on the packet bus: pkt_valid 0 pkt_sop x pkt_eop 0 pkt_be
       00000000``
   * - the bench drops the last enabled byte of beat 1,000
       (``+define+RESTART_DROP_BYTE``)
     - 2,416
     - ``fast-64b66b: data of lane 3 lost at beat 1394 while the lane kept
       running``
   * - realignment limit set to 0 align sets (``+set_limit=0``)
     - 7,597
     - ``slow-8b10b-rate1: not realigned 1 align sets and 376 core cycles
       after the last restart``

Not covered
-----------

- Timing. The runs are zero-delay without SDF, so they show connectivity and
  logic, and no cell or wire delay. Setup, hold, recovery and removal, and the
  synchronizers' behaviour at a real clock crossing, are left to static
  timing.
- Backpressure. ``pkt_ready`` stayed high, so a beat held while the sink
  waits, and a restart with a large group backlog, were not run on the
  netlists.
- Other resets. Neither ``rst_n`` nor ``hresetn`` was asserted during
  traffic, and no ``LANE_CMD`` restart was issued.
- Only Fibre Channel was sent (protocol bit 0), the layout's
  ``ROT_POSITIONS`` of 32 was the only one, and the faults of the link model
  (code, disparity and header errors) were not used.
- The align sets counted for the realignment limit are those the link sent
  after the last restart, not those seen at the lane buffers.
- The value of ``irq`` and the counters of ``LANE_EVENTS`` were not
  compared with the restarts, and only their being known was checked.
- The run is not among the CI steps.

Together with run gatesim-1 this run brings traffic to the four-state
netlist simulations. ``pkt_valid``, ``pkt_sop``, ``pkt_eop`` and
``pkt_be`` were checked while the bus carried packets, and ``pkt_data`` in
the 16,114 valid beats of seeds 1 to 3 alone.
