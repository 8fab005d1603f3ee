read-latency-sweep-1: read latency by packet length
===================================================

The read latency was measured on the RTL of commit b0c725e, and the rows
of packets under 64 data bytes again on the RTL of commit de6ae7d with the
bench committed with this record, in the
four-state simulator, with back-to-back packets (no idle between them) and
``pkt_ready`` held high, at 5.15625 Gbaud in 64b/66b and at 2.5 Gbaud, the
fastest 8b/10b rate. The command was::

   make bench-latency

which runs ``+test=latency`` on the probe top ``lal_probe_tb`` once for each
coding and band of packet lengths, 20,000 measured core cycles each. The
probe records every read address that a lane presents to its SRAM port B
and the entry that the read returns. The bench places each read on its
entry of the link by content, and the scoreboard places every bus beat on
the merged stream. A beat's latency is counted, as the specification counts
it, from the edge at which port B takes the address of the entry that
completes the beat to the edge that loads the output register. That entry
is the last one read of the group beats whose bytes the bus beat carries
and of the one holding the first present byte after it, which decides the
beat's end. The bound is 6 cycles.

.. list-table::
   :header-rows: 1

   * - Coding
     - Data bytes
     - Beats
     - Worst, cycles
     - Beats over 6
     - Cycles (beats)
   * - 64b/66b
     - 7 to 31
     - 1,073 in 1,835 cycles, then lane 3 overflows
     - 10
     - 336
     - 5 (350), 6 (387), 7 (235), 8 (84), 9 (15), 10 (2)
   * - 64b/66b
     - 32 to 63
     - 4,383 in 6,744 cycles, then lane 3 overflows
     - 8
     - 239
     - 5 (2,574), 6 (1,570), 7 (231), 8 (8)
   * - 64b/66b
     - 64 to 93
     - 13,177
     - 7
     - 252
     - 5 (8,292), 6 (4,633), 7 (252)
   * - 64b/66b
     - 94 to 300
     - 12,287
     - 6
     - 0
     - 5 (10,970), 6 (1,317)
   * - 8b/10b
     - 1 to 31
     - 8,302
     - 10
     - 1,094
     - 5 (4,169), 6 (3,039), 7 (913), 8 (160), 9 (20), 10 (1)
   * - 8b/10b
     - 32 to 63
     - 5,939
     - 6
     - 0
     - 5 (4,491), 6 (1,448)
   * - 8b/10b
     - 64 to 93
     - 5,530
     - 6
     - 0
     - 5 (4,567), 6 (963)
   * - 8b/10b
     - 94 to 300
     - 5,011
     - 6
     - 0
     - 5 (4,634), 6 (377)

In every band the worst beat is the last beat of a packet, and the misses
grow as packets shorten, as design review row R8 expects. Packets of 94
data bytes and more stay within 6 cycles in both codings. At 2.5 Gbaud a
lane delivers an entry only every 4.3 cycles, which is the likely reason
why 8b/10b shows no miss down to 32 bytes; that was not traced. A 64b/66b
packet carries at least the 7 data bytes of its start block, so that band
starts at 7.

A late beat is printed and counted, and does not fail the run. A run fails
when the measurement did not run, that is, when fewer than one beat in 20
cycles is placed or more than 1% of the beats cannot be placed on their
reads, and when the scoreboard fails. Between 0 and 2 beats a run were not
placed. Reads made before the measurement began are not recorded, which
is the likely cause.

Short packets
-------------

The 8b/10b run of 1 to 31 bytes first failed in the scoreboard, which was
wrong. The bus beat at 1,688.091 ns carried the 4-byte packet
``74 42 ec 60`` (merged positions 1,124 to 1,127), which the link had sent
between the END of lane 2 at position 1,122 and the START of lane 0 at
1,128. The beat before it had closed the 14-byte packet ending at 1,121.
Lane 2 had no byte of its new entry delivered yet, so the scoreboard took
its END as a tentative close, but then took lane 0's START at 1,128 as the
close, because lane 0 was known to be present. Its cursor moved past the
next packet, which it then could not place::

   BENCH FAIL: a packet starts with bytes that match no data sent after the last delivered byte (first enabled byte 0 = 74) (at 1688.091 ns)

The design was right by the framing rules (``CODE_END`` closes the open
packet, and every data byte of a group lane is delivered once and in
order). A control byte of a present lane that follows a tentative close,
with no data byte delivered between them, now confirms the first tentative
close. The run then passes, with the figure in the table.

The 64b/66b runs of 7 to 31 and of 32 to 63 bytes fail in the design, but
they break no rule of the specification. The group reads fewer beats than
the links send, the buffers fill, and the full-buffer rule takes the first full
lane down, as the specification requires. The specification sets a
throughput only for the workload of 1,024 to 2,048 bytes, so the lost data
is a limit of the design for short packets at 5.15625 Gbaud and not a
fault. The likely cause is that with packets this short most group beats
hold a close and a start, so the rotator takes a second step and the
readers skip a read. That was reasoned from the rates below, not traced
beat by beat. The run prints the rates up to the lane's fall::

   LATENCY RATE 586 group beats sent and 455 read per 1000 cycles over 1835 cycles   (7 to 31 bytes)
   LATENCY RATE 587 group beats sent and 550 read per 1000 cycles over 6744 cycles   (32 to 63 bytes)

The scoreboard used to report the loss as ``data of lane 3 lost while the
lane kept running``, which hid the cause. The run now watches
``lane_up`` during the measurement. When a lane falls it stops measuring,
prints the figure of the cycles measured, releases every lane from the
strict check and fails with the lane's counts::

   BENCH FAIL: latency: lane 3 went down after 1835 measured cycles, with 1 overflows, 1 alignment losses and 1 restarts counted
   BENCH FAIL: latency: lane 3 went down after 6744 measured cycles, with 1 overflows, 1 alignment losses and 1 restarts counted

Both 64b/66b rows are therefore figures over the cycles before the
overflow, and both runs stay failing in ``make bench-latency``. No run with
idles between packets was made to find the longest back-to-back length at
which the design keeps up. The 8b/10b run at 2.5 Gbaud offers 235 group
beats per 1,000 cycles and keeps up.
