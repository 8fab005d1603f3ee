throughput-trace-1: read slots and rotator steps of short packets
==================================================================

Back-to-back 64b/66b packets of 7 to 31 and of 32 to 63 data bytes fill the
lane buffers at 5.15625 Gbaud, because the group reads fewer beats than the
links deliver (run read-latency-sweep-1). This run follows those packets
cycle by cycle to find where the read slots go. It was made on the RTL of
commit 1a002f2, which is that of Release 1.2 with the ``GROUP`` clear folded
in and an unchanged read path, in the four-state simulator with the trace top
``lal_trace_tb`` of commit b2bf9b2::

   make bench-trace BENCH_JOBS=4

The target runs ``+test=latency`` (seed 1, ``pkt_ready`` high, 3,000
measured cycles) once for each band, and prints cycles 1,200 to 1,260 of each
run. The trace top holds the probe top and samples at the falling edge of
``clk_core`` inside ``lal_reader``, ``lal_deskew``, ``lal_merge`` and
``lal_rotator``. A read slot is a cycle in which the readers decide the next
``rd_pop``. A slot without a read is charged to the first term that stopped
it, in this order: the five terms of ``read_skip`` (boundary,
``ready && !group_pop``, leaving, discarding, drain), then credit, then no
entry (``rd_count`` not above the read in flight). The counts cover the
measured cycles while all four lanes are up, so they end at the overflow.
The lane figures below are lane 3's, and the other lanes differ by at most
one slot. A sweep of fixed lengths used the same target with
``BENCH_TRACE_BANDS`` set to every length from 7 to 126 bytes and to one
length of each count of blocks and bus beats from 127 to 399 bytes, with
``BENCH_TRACE_TO=0``.

Cause
-----

The readers skip a read after every complete group beat that holds a data
byte and a control byte, and in these workloads almost every beat does. In
the band of 7 to 31 bytes the boundary term fired at 815 of the 818 beats
completed, and the other three were align beats. Only 494 of those beats
needed a second rotator step, so 321 skips (178 per 1,000 cycles) paid for a
step that never came. Packets of 31 and 32 bytes show the skip alone. Every
group beat holds a ``CODE_START`` or a ``CODE_END``, no beat needs a second
step, and the readers read three cycles in a row and then skip three, so
they read 501 beats per 1,000 cycles against the 587 that the links deliver.
The hold term (``ready && !group_pop``) adds a skipped read in each cycle in
which a busy rotator step keeps the merge register full while every head is
ready, 90 per 1,000 cycles in the band and 142 at 15, 23 and 40 bytes. The
drain term fired only in runs with third steps, which hold the merge
register for two cycles. Leaving and discarding took no slot before the
overflow, credit took at most one slot in 1,000, and an entry was always
available, because the buffers only fill.

A rotator merge step taken with no packet open emits nothing. In every run
the merge steps that emitted nothing were exactly those with no packet open,
and no busy step emitted nothing. A packet that starts and ends inside one
group beat therefore costs two steps, the merge step that takes its beat in
and the busy step that emits it. At 23 to 30 bytes every group beat holds one
whole packet, so the rotator takes two steps a beat and can pass at most 501
group beats per 1,000 cycles even with no skipped read. At 7 to 14 bytes it
takes three, and at 33 to 38 bytes 1.80 (556 beats per 1,000 cycles). The
bus itself would carry every length from 15 bytes on (section Throughput of
the specification).

Both suspected causes are confirmed. The boundary skip follows
every beat with a data byte and a control byte, while the second steps that
it is there for follow only 60% of them in the band of 7 to 31 bytes, 45% in
the band of 32 to 63 bytes and none at 31 bytes. Narrowing the skip alone
would not reach the line rate where the rotator needs two steps a beat
(23 to 30 bytes) or 1.80 (33 to 38 bytes), because there the empty merge
step is the bound.

Counts
------

Read slots and rotator steps per 1,000 cycles, 64b/66b at 5.15625 Gbaud
(587 group beats delivered per 1,000 cycles). The rotator bound is the group
beats per 1,000 cycles that the measured steps per beat allow when every
cycle takes a step.

.. list-table::
   :header-rows: 1

   * - Data bytes
     - Beats read
     - Skipped, boundary
     - Skipped, hold
     - Skipped, drain
     - Merge steps emitting nothing
     - Second steps
     - Third steps
     - Bus beats
     - Rotator bound
     - Lane down
   * - 7 to 31
     - 453
     - 452
     - 90
     - 4
     - 155
     - 274
     - 14
     - 586
     - 612
     - lane 0, cycle 1,805
   * - 32 to 63
     - 552
     - 413
     - 34
     - 0
     - 83
     - 185
     - 0
     - 656
     - 748
     - not within 3,000 cycles
   * - 7
     - 332
     - 334
     - 223
     - 110
     - 334
     - 333
     - 333
     - 666
     - 334
     - lane 3, cycle 935
   * - 15
     - 429
     - 427
     - 142
     - 0
     - 144
     - 285
     - 0
     - 571
     - 601
     - lane 3, cycle 1,525
   * - 23
     - 430
     - 428
     - 142
     - 0
     - 430
     - 428
     - 0
     - 428
     - 501
     - lane 3, cycle 1,519
   * - 31
     - 501
     - 499
     - 0
     - 0
     - 101
     - 0
     - 0
     - 399
     - 1,000
     - lane 3, cycle 2,811
   * - 33
     - 441
     - 441
     - 118
     - 0
     - 89
     - 353
     - 0
     - 705
     - 556
     - lane 3, cycle 1,651
   * - 40
     - 429
     - 427
     - 142
     - 0
     - 144
     - 285
     - 0
     - 571
     - 601
     - lane 3, cycle 1,525

In the fixed-length sweep the figures depend only on the number of blocks a
packet takes and on its bus beats. These lengths read fewer group beats than
the links deliver, so ``rd_count`` rose over the 3,000 cycles.

.. list-table::
   :header-rows: 1

   * - Data bytes
     - Beats read per 1,000 cycles
     - ``rd_count`` of lane 3
   * - 7 to 14, 15 to 22, 23 to 30
     - 332, 429, 430
     - full after 935 to 1,525 cycles
   * - 31 to 32, 33 to 38, 39 to 46
     - 501, 441, 429
     - full after 2,811, 1,651 and 1,525 cycles
   * - 47 to 54
     - 584
     - 5 to 14
   * - 55 to 62
     - 462
     - full after 1,932 cycles
   * - 65 to 70, 71 to 78
     - 563, 556
     - 7 to 78, 5 to 98
   * - 87 to 94
     - 546
     - 6 to 130
   * - 119 to 126
     - 572
     - 5 to 51

The others (63 and 64, 79 to 86, 95 to 118, and the sampled lengths from 127
to 399 bytes) read 587 and held ``rd_count`` steady. A run of 10,000 cycles
(``BENCH_TRACE_MEASURE=10000``) at 90 bytes took lane 3 down after 5,897 cycles, and one at 65 bytes lost data
of lane 3 at about 10,000 cycles.

Trace
-----

Columns: cycle, ``rd_pop`` of lanes 3 to 0, the terms of ``read_skip``
raised in the cycle (boundary, hold, leaving, discarding, drain), the skid
places at which a group beat completes, ``group_pop``, the rotator step, a
held merge register, the bus beat and ``rd_count`` of lanes 0 to 3. A merge
step is ``M`` with a packet open (``o``), an emitted window (``e``) and a
second step to follow (``2``), then the data bytes, closes and starts of the
merged beat. A busy step is ``B``. At 23 bytes, seven cycles give three
reads, three boundary skips, one hold skip, six rotator steps and three bus
beats::

   TRACE   1206  1111  00000  0000  0  B-e-             hold beat sop eop   84  83  84  85
   TRACE   1207  1111  00000  0000  0  M--2 d23 c1 s1   -    -              84  82  83  84
   TRACE   1208  1111  10000  0001  0  B-e-             -    beat sop eop   83  82  83  84
   TRACE   1209  0000  10000  0010  1  -                -    -              83  81  82  84
   TRACE   1210  0000  10000  0010  1  M--2 d23 c1 s1   -    beat sop eop   83  82  83  84
   TRACE   1211  0000  01000  0000  0  B-e-             hold -              84  83  83  85
   TRACE   1212  0000  00000  0000  1  M--2 d23 c1 s1   -    -              85  83  84  85

At 31 bytes no beat needs a second step, and the boundary term alone halves
the reads::

   TRACE   1206  1111  00000  0000  0  Moe- d23 c1 s1   -    beat sop eop   48  47  48  49
   TRACE   1207  1111  00000  0000  0  -                -    -              48  46  47  48
   TRACE   1208  1111  10000  0001  0  -                -    beat sop eop   47  46  47  48
   TRACE   1209  0000  10000  0010  1  -                -    -              47  45  46  48
   TRACE   1210  0000  10000  0010  1  Moe- d23 c1 s1   -    -              47  46  47  48
   TRACE   1211  0000  00000  0000  1  Moe- d23 c1 s1   -    -              48  47  47  49

Not traced or not checked
-------------------------

Only seed 1 was run, for 3,000 cycles a band. The sweep gives rates and
counts, not traces, and it did not run the slow fills (47 to 54, 119 to 126
bytes) to their overflow. The 7 to 31 band now takes lane 0 down, as in run
read-latency-forming-1 after its change, where run read-latency-sweep-1
named lane 3. The leaving term appears only in the last
counted cycle, when the full lane leaves. Align beats came every 256
entries and were seen only in passing. At 7 and 23 bytes the latency test
places no beat, because no lane reads an entry of eight data bytes, so no
latency was measured there.

8b/10b at 2.5 Gbaud was counted with ``BENCH_TRACE_CODING=0`` at 1 to 10,
15, 23, 31 and 33 bytes and over 1 to 31 bytes, but not traced cycle by
cycle. At every length tested from 7 bytes on the group read all 235 beats
per 1,000 cycles. At 6
bytes, which the bus could carry, it read 200 and ``rd_count`` rose from 1
to 105, because each group beat holds four whole packets and costs one merge
step that emits nothing and four busy steps, so the rotator steps every
cycle. No change to the read skip or to the rotator was tried, and whether
the readers could know at completion which beats need a second step is not
settled. The throughput requirement of section Throughput is not met at the
lengths above, and the pending list is not updated by this run.
