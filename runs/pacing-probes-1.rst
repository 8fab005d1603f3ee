pacing-probes-1: the read latency and the throughput margin under a dropping sink
=================================================================================

The readers of a 64b/66b group skip the read after a complete beat with a
data byte and a control byte only when some group lane read in both cycles
between (``reads_close`` in ``lal_deskew``). This run puts that read pacing
under a sink that drops ``pkt_ready``, in three parts: the new pacing test
and a deskew mutant that it must kill, a probe of the read-latency assertion
under a periodic sink, and the throughput margin of short packets under a
random sink. Every run was made on the RTL of commit 9469425 in the
four-state simulator, with the bench of this record's commits, unless a
section says otherwise.

Pacing test and the AND mutant
------------------------------

``+test=pacing`` stops the sink for 60, 150 or 290 cycles under
back-to-back 64b/66b packets of 100 data bytes at 5.15625 Gbaud, with lane 3
started 2, 0, 3 and 1 blocks behind the other lanes (two stop lengths for
each lag, eight stops in all). The bench then requires the buffers to drain
and to stay drained for 500 cycles at the line rate, with the scoreboard
clean and no overflow or restart, and the RTL's read_latency assertion
judges the beats read after each stop. ``scripts/deskew_mutants.sh`` writes
a scratch copy of the deskew in which the skip is kept only when every
group lane read in both cycles (``&(~active | rd_pop_late) && &(~active |
rd_pop)``), and runs the test on the RTL and on the copy::

   SEEDS="1 2 3 4 5 6" scripts/deskew_mutants.sh

.. list-table::
   :header-rows: 1

   * - Design
     - Seeds 1 to 6
     - Stops at which the assertion fired (seed 1)
   * - RTL
     - pass
     - none
   * - mutant reads-every-lane
     - fail, read_latency assertion
     - lag 3 after 150 cycles, lag 1 after 60 and after 150 cycles, each within about 30 cycles of the sink's rise; also at cycles 10,252 and 10,253, before the first stop at lag 3, with ``pkt_ready`` high

On the mutant the assertion did not fire at lag 0, nor at lag 2 in this
order of rounds (an earlier draft with 600-cycle windows saw it fire at
lag 2 after 60 and 290 cycles). Sign-off's bench (Verilator) passed the
test on the RTL in 0.27 s, against 0.30 s for the backpressure test (19,435
and 18,825 core cycles). A sign-off bench run of the mutant's scratch copy,
from a configuration under ``build/mutants`` that names it, failed the test
at 9,950 ns, in the first stop (lag 2, 60 cycles)::

   [9950000] %Error: lal_output.sv:168: Assertion failed in lal_tb.dut.u_output.read_latency: 'assert' failed.

Periodic sink, 94 to 128-byte packets
-------------------------------------

The latency test ran with ``pkt_ready`` low for one cycle in every k, for k
from 5 to 40, on back-to-back 64b/66b packets of 94 to 128 data bytes, with
lane 3 a further 20 entries behind (17 to 23 entries of skew), seeds 1 to 3
(108 runs of 20,000 measured cycles)::

   make bench-latency BENCH=build/probes/gapK-sS BENCH_LATENCY_BANDS=1:94:128 \
     BENCH_LATENCY_SEED=S BENCH_LATENCY_PLUSARGS="+ready_gap=K +skew=20" BENCH_JOBS=1

The read_latency assertion fired in none of the 108 runs. The bench's own
count, which takes no exemption, found beats of 7 and 8 cycles in every run.
For each such beat the bench also checks whether ``pkt_ready`` was low at an
edge between the completing read and the load. Every late beat had such an
edge, so each lies in the row of the Read latency section for the cycle
after one with ``pkt_ready`` low, which the assertion does not judge.

.. list-table::
   :header-rows: 1

   * - k
     - Bus beats per 1,000 cycles
     - Beats over 6 cycles (3 seeds)
     - Worst
     - Late with ``pkt_ready`` high since the read
     - Assertion
   * - 5
     - 626 to 628
     - 3,767
     - 8
     - 0
     - silent
   * - 7
     - 626 to 628
     - 2,471
     - 8
     - 0
     - silent
   * - 8
     - 626 to 628
     - 2,210
     - 7
     - 0
     - silent
   * - 10
     - 626 to 628
     - 1,683
     - 7
     - 0
     - silent
   * - 20
     - 626 to 628
     - 846
     - 7
     - 0
     - silent
   * - 30
     - 626 to 628
     - 559
     - 7
     - 0
     - silent
   * - 40
     - 626 to 628
     - 432
     - 7
     - 0
     - silent

The other values of k lie between these rows. The 7-cycle beats of the
reviewed model are therefore beats that a sink low cycle delayed. This run
finds no hole in the design there, and no beat was traced.

Throughput margin of 33 to 38-byte packets
------------------------------------------

Back-to-back 64b/66b packets of 33 to 38 data bytes at 5.15625 Gbaud, with
``pkt_ready`` low at random in a given share of cycles, seeds 1 to 3, 60,000
measured cycles or until the first lane went down::

   make bench-latency BENCH=build/margin/pP-sS BENCH_LATENCY_BANDS=1:33:38 BENCH_LATENCY_SEED=S \
     BENCH_LATENCY_MEASURE=60000 BENCH_LATENCY_PLUSARGS="+ready_percent=P" BENCH_JOBS=1

The links delivered 587 group beats per 1,000 cycles in every run. Group
reads are lane 0's reads, and every group lane reads the same entries.

.. list-table::
   :header-rows: 1

   * - ``pkt_ready`` low
     - Group reads per 1,000 cycles
     - Bus beats per 1,000 cycles
     - Buffers
   * - 0%
     - 587
     - 936
     - never full in 60,000 cycles
   * - 1%, 2%
     - 587
     - 936
     - never full in 60,000 cycles
   * - 3%
     - 586 to 587
     - 934 to 936
     - never full in 60,000 cycles
   * - 4%
     - 574 to 575
     - 915 to 917
     - full after 19,237 to 21,701 cycles, lane restarted
   * - 5%
     - 564 to 565
     - 899 to 901
     - full after 10,638 to 11,520 cycles, lane restarted
   * - 8%
     - 538 to 543
     - 858 to 866
     - full after 5,080 to 5,706 cycles, lane restarted

The buffers fill at 4% of sink low cycles and more, below the 6% that the
reviewed model gave from its 624 group beats per 1,000 cycles. With the
sink low 5% of the time the group reads 565 beats per 1,000 cycles, 22
short of the line rate, so a backlog grows until the full-buffer rule
restarts a lane. Section Throughput of the specification requires the line
rate with ``pkt_ready`` high only, which the 0% row meets. The late beats
that these runs count with ``pkt_ready`` high are those of packets under 94
data bytes (row R8 of the Design review). The assertion, which leaves the
rotator's marked beats unjudged, did not fire.

Not run
-------

- ``+test=pacing`` is not in the top's sign-off bench list. The top already
  has 12 runs, the most that sign-off's design check allows, and with the
  pacing run it failed that check (bench/runs: 13 runs). The test runs in
  the lane's list, whose bench builds the top's RTL with the assertion.
- The periodic-sink probe used one skew (lane 3 about 20 entries behind) and
  three seeds. No cycle trace was made, because the assertion never fired.
- The margin was measured at 33 to 38 bytes in 64b/66b only, with the
  bench's independent random sink (no bursts), and 8b/10b was not run.
