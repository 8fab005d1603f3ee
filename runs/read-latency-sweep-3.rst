read-latency-sweep-3: throughput and read latency on the Release 2.0 read path
=============================================================================

The RTL of commit 0992569 (the changed read pacing and the fused rotator step)
was run with the bench of commit cac1d4b in the four-state simulator, on the probe
top, with back-to-back packets and ``pkt_ready`` held high, at 5.15625 Gbaud
in 64b/66b and 2.5 Gbaud in 8b/10b, seed 1, 20,000 measured core cycles a
band. Two runs were made: the bands of ``make bench-latency`` as committed,
and every fixed length from 7 to 130 data bytes and 150, 190, 255 and 300 in
64b/66b, and 1 to 40, 64, 94, 200 and 300 in 8b/10b::

   make bench-latency BENCH_JOBS=4
   make bench-latency BENCH_JOBS=6 BENCH=build/bench-fixed BENCH_LATENCY_BANDS="1:7:7 1:8:8 ... 0:300:300"

Every band and every fixed length of the carried set (15 data bytes and more
in 64b/66b, 6 and more in 8b/10b) was read at the links' rate, 587 and 235
entries per 1,000 cycles, with no overflow, restart or scoreboard error. The
lengths outside the set overflow as expected: 7 to 14 bytes in 64b/66b are
read at 500 per 1,000 cycles, the rotator's two steps for each group beat
that holds two whole packets, and 1 to 5 bytes in 8b/10b at 92 to 219.

Bands of ``make bench-latency``:

.. list-table::
   :header-rows: 1

   * - Coding
     - Data bytes
     - Read / sent
     - Bus beats
     - Worst
     - Over 6 / beats
     - Release 1.2 (sweep-2)
   * - 64b/66b
     - 7 to 14
     - 500 / 587
     - 998
     - 10
     - 2,806 / 2,806
     - 334 read, worst 11, not carried
   * - 64b/66b
     - 15 to 22
     - 587 / 587
     - 780
     - 7
     - 667 / 15,600
     - 428 read, overflow
   * - 64b/66b
     - 23 to 31
     - 587 / 587
     - 568
     - 6
     - 0 / 11,363
     - 488 read, overflow
   * - 64b/66b
     - 32 to 38
     - 587 / 587
     - 867
     - 8
     - 5,368 / 17,351
     - 450 read, overflow
   * - 64b/66b
     - 39 to 63
     - 587 / 587
     - 660
     - 7
     - 107 / 13,197
     - 570 read, overflow
   * - 64b/66b
     - 64 to 93
     - 587 / 587
     - 658
     - 7
     - 68 / 13,176
     - 587 read, worst 7
   * - 64b/66b
     - 94 to 300
     - 587 / 587
     - 614
     - 6
     - 0 / 12,287
     - 587 read, worst 6
   * - 8b/10b
     - 6 to 31
     - 235 / 235
     - 365
     - 8
     - 402 / 7,311
     - 235 read, worst 8
   * - 8b/10b
     - 32 to 300
     - 235 / 235
     - 250 to 297
     - 6
     - 0
     - 235 read, worst 6

Fixed lengths in 64b/66b, worst cycles from read to output with
``pkt_ready`` high: 15 to 22 bytes 7, 27 to 30 bytes 6, 31 and 32 bytes 5,
33 to 38 bytes 8, 39 to 46 bytes 7, 47 to 64 bytes 6 or less, 65 to 78 bytes
7, and 6 or less for every length from 79 on. In 8b/10b: 6 bytes 9, 7 to 9
bytes 8, 10 to 14 bytes 7, and 6 or less from 15 bytes on. Lengths whose
packets fill whole group beats, 94 and 126 bytes for example, which
overflowed on Release 1.2, are read at 587.

The bands of run read-latency-sweep-1 were also run on this RTL, with the
bench of commit 1a002f2 (``BENCH_LATENCY_BANDS="1:7:31 1:32:63 1:64:93
1:94:300 0:1:31 0:32:63 0:64:93 0:94:300"``, random lengths in each band). No
worst figure has grown against Release 1.1 and 1.2:

.. list-table::
   :header-rows: 1

   * - Coding
     - Data bytes
     - Release 1.2 worst
     - Release 2.0 worst
     - Release 2.0 read / sent
   * - 64b/66b
     - 7 to 31
     - 10 (up to the overflow)
     - 8
     - 587 / 587
   * - 64b/66b
     - 32 to 63
     - 8 (up to the overflow)
     - 8
     - 587 / 587
   * - 64b/66b
     - 64 to 93
     - 7
     - 7
     - 587 / 587
   * - 64b/66b
     - 94 to 300
     - 6
     - 6
     - 587 / 587
   * - 8b/10b
     - 1 to 31
     - 10
     - 10
     - 235 / 235
   * - 8b/10b
     - 32 to 300
     - 6
     - 6
     - 235 / 235

The read_latency assertion in the RTL did not fire in any run.

Not measured: the latency of fixed 64b/66b lengths 23 to 26 bytes, where
every lane's entries hold fewer than four data bytes in some lanes, so the
latency test places no read (it fails its own placement check there and
says so); their throughput was measured (587 read, no overflow), and the 23
to 31 band places 11,363 beats. 8b/10b at 1.0625 and 2.125 Gbaud was not
run. Beats read from a backlog after a sink stop are not measured by
length; the pacing test and run pacing-probes-1 judge them at 100 and 94 to
128 bytes.
