read-latency-sweep-1: read latency by packet length
===================================================

The read latency was measured on the RTL of commit b0c725e in the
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
     - no figure
     -
     -
     - the run fails, see below
   * - 64b/66b
     - 32 to 63
     - 3,254 in 5,000 cycles
     - 8
     - 182
     - 5 (1,902), 6 (1,170), 7 (177), 8 (5)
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
     - no figure
     -
     -
     - the run fails, see below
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

Runs that failed
----------------

Back-to-back packets shorter than 32 data bytes fail the scoreboard in both
codings before any figure is printed, so the shortest band has no figure::

   64b/66b, 7 to 31 bytes:  BENCH FAIL: latency: data of lane 3 lost at beat 1241 while the lane kept running (at 19505.751 ns)
   8b/10b, 1 to 31 bytes:   BENCH FAIL: a packet starts with bytes that match no data sent after the last delivered byte (first enabled byte 0 = 74) (at 1688.091 ns)

The 20,000-cycle run of 64b/66b packets of 32 to 63 bytes failed in the same
way at 56,434 ns, so its row is from a run of 5,000 measured cycles. With
idles of 4 to 24 symbols between packets, the 8b/10b band of 1 to 31 bytes
passed the scoreboard (worst 7 cycles, 28 of 931 beats over 6), but 229
beats could not be placed on their reads, so that figure is not taken. It
was not found whether these failures are in the design or in the bench's
scoreboard, which has not been run on packets this short and this close
before.
