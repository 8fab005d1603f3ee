read-latency-sweep-2: throughput and read latency by packet length
===================================================================

The RTL of commit 1a002f2 (Release 1.2 with ECO 1 folded in) was run with the
bench of commit 11791da in the four-state simulator, on the probe top, with
back-to-back packets and ``pkt_ready`` held high, at 5.15625 Gbaud in 64b/66b
and 2.5 Gbaud in 8b/10b, seed 1, 20,000 measured core cycles a band. The
command was::

   make bench-latency BENCH_JOBS=4

A packet of n data bytes takes 2 + floor((n - 7) / 8) blocks in 64b/66b and
n + 2 bytes in 8b/10b, and ceil(n / 32) bus beats. The bus carries a band
when no length in it needs more than one beat a cycle, which holds from 15
data bytes in 64b/66b and from 6 in 8b/10b. The needed rate below is the
highest in the band, and the densest carried lengths are 33 to 38 bytes in
64b/66b and 6 bytes in 8b/10b (940 beats per 1,000 cycles). A carried band
fails when a lane overflows or restarts. A band outside the set may
overflow, and its figures then stop at the first lane that goes down.

Rates are per 1,000 cycles over the cycles measured. Reads are those of the
lane that read least, and overflows and restarts are counted by lane from
reset (lanes 0 to 3).

.. list-table::
   :header-rows: 1

   * - Coding
     - Data bytes
     - Needed
     - Cycles
     - Sent
     - Read
     - Bus beats
     - Overflows / restarts
     - Beats
     - Worst
     - Over 6
     - Result
   * - 64b/66b
     - 7 to 14
     - 1,175
     - 935
     - 587
     - 334
     - 666
     - 2/1 2/1 1/1 2/1
     - 617
     - 11
     - 514
     - not carried, passes
   * - 64b/66b
     - 15 to 22
     - 783
     - 1,525
     - 587
     - 428
     - 570
     - 1/1 1/1 1/1 1/1
     - 868
     - 7
     - 432
     - fails
   * - 64b/66b
     - 23 to 31
     - 587
     - 2,458
     - 587
     - 488
     - 471
     - 1/1 2/1 1/1 1/1
     - 1,159
     - 8
     - 111
     - fails
   * - 64b/66b
     - 32 to 38
     - 940
     - 1,755
     - 587
     - 450
     - 662
     - 1/1 1/1 1/1 1/1
     - 1,160
     - 8
     - 351
     - fails
   * - 64b/66b
     - 39 to 63
     - 783
     - 14,402
     - 587
     - 570
     - 641
     - 1/1 0/0 0/0 1/1
     - 9,232
     - 7
     - 201
     - fails
   * - 64b/66b
     - 64 to 93
     - 783
     - 20,000
     - 587
     - 587
     - 658
     - none
     - 13,179
     - 7
     - 252
     - passes
   * - 64b/66b
     - 94 to 300
     - 723
     - 20,000
     - 587
     - 587
     - 614
     - none
     - 12,287
     - 6
     - 0
     - passes
   * - 8b/10b
     - 1 to 5
     - 2,506
     - 2,954
     - 235
     - 149
     - 945
     - 1/1 1/1 1/1 1/1
     - 2,789
     - 34
     - 2,789
     - not carried, passes
   * - 8b/10b
     - 6 to 31
     - 940
     - 20,000
     - 235
     - 235
     - 365
     - none
     - 7,311
     - 8
     - 402
     - passes
   * - 8b/10b
     - 32 to 63
     - 430
     - 20,000
     - 235
     - 235
     - 297
     - none
     - 5,939
     - 6
     - 0
     - passes
   * - 8b/10b
     - 64 to 93
     - 337
     - 20,000
     - 235
     - 235
     - 276
     - none
     - 5,531
     - 6
     - 0
     - passes
   * - 8b/10b
     - 94 to 300
     - 304
     - 20,000
     - 235
     - 235
     - 250
     - none
     - 5,012
     - 6
     - 0
     - passes

The run fails, on four bands of the carried set. In 64b/66b from 15 to 63
data bytes the group reads 428 to 570 entries per 1,000 cycles while the
links send 587, so the buffers fill and lane 3 goes down first in each
band::

   BENCH FAIL: latency: 64b/66b lengths 15 to 22: lane 3 went down after 1525 measured cycles, with overflows/restarts by lane 1/1 1/1 1/1 1/1
   BENCH FAIL: latency: 64b/66b lengths 39 to 63: lane 3 went down after 14402 measured cycles, with overflows/restarts by lane 1/1 0/0 0/0 1/1

The bands from 64 bytes up keep up with lengths drawn at random, but not
every length in them does. The linerate run of sign-off's bench, which holds
one length at a time, was also run with one length held for 10,000 cycles in
a copy of the run with its occupancy limit lifted (not committed). The
buffers kept 1 to 3 entries at 63, 64 and 200 bytes, and filled at 94 bytes
(541 to 545 bus beats per 1,000 cycles against 587 needed, a lane down after
about 5,000 to 6,200 cycles, with align sets 128, 256 or 1,024 entries apart)
and at 126 bytes (568 against 587, 173 entries held after about 10,000
cycles). At 94 and 126 bytes every packet takes exactly 3 or 4 group beats,
so each packet's start and end fall in the first and last lane of a beat.
That the extra rotator steps of those beats are the cause was not traced.

The two bands outside the set overflow as expected and pass with their
figures up to the fall. Beats later than 6 cycles are printed and do not fail
the run (design review row R8). Between 0 and 6 beats a band were not placed
on their reads. Only seed 1 and the bench's lane clock offsets were run, and
lengths between those named above were not held one at a time.
