framing-rejoin-1: framing errors at lane 3's rejoin in the framing test
=======================================================================

The framing test stops lane 3 inside a packet whose first data byte it
carries (merged offset 31, 402 data bytes, 8b/10b at 2.5 Gbaud), plans 30
packets that keep their start and end codes off lane 3, and brings the lane
back. Until this run it then expected the framing error count to be
unchanged. Seeds 20, 31 and 34 of 1 to 40 failed there in the four-state
simulator, at commit 1a002f2::

   make bench-seeds BENCH_SEEDS="20 31" BENCH_SEED_TESTS=framing BENCH_JOBS=2
   framing seed 31: FAIL (BENCH FAIL: lane 3 rejoined after it stopped inside a packet: 1 framing errors (at 61776.700 ns))
   framing seed 20: FAIL (BENCH FAIL: lane 3 rejoined after it stopped inside a packet: 2 framing errors (at 61776.700 ns))

The errors are those that the Framing section prescribes for a partial
group. The design keeps to it, and the check was wrong.

Trace
-----

The group stream was traced with a probe top in the build folder (not part
of the project), which prints every group pop with the merge's present
bytes, the deskew states and each framing event. In the lines below ``..``
is a byte of an absent lane, ``dd`` a data byte, and ``S``, ``E``, ``I``,
``P`` and ``A`` the start, end, idle, pad and align codes. Merged byte j is
lane (j mod 4) in 8b/10b, so lane 3 holds every fourth column. Seed 20:

.. code-block:: text

   c6885  mask 1111  dd dd dd dd ... dd dd dd dd          lane 3's last beat of the 402-byte packet
   c6897  mask 0111  dd dd dd .. dd dd dd .. ...          lane_up 3 fell at c6896, lane 3 OFF
   c7340                                                  lane 3 in ACQUIRE
   c7873  mask 0111  I  I  I  .. (x4) I I I .. dd dd dd .. dd dd dd ..   byte 20 opens, framing error
   c7883  mask 0111  dd dd dd .. (x4) dd dd dd .. P  P  P  .. P  P  P  ..   byte 20 closes, framing error
   c7888  mask 1111  A  A  A  A  (x4) I  I  I  I ...      set pop, lane 3 joins at the set
   c7889                                                  lane 3 in GROUP

The packet opened at c7873 was sent after the 30 planned ones and drew its
offset at random. Its start code is merged byte 19, on lane 3, so the first
present byte of the packet is its data byte 20 on lane 0. Its last data
byte is merged byte 18 of beat c7883 and its end code is byte 19, again on
lane 3, so the next present byte is the pad on lane 0 at byte 20, written
ahead of the align set. Lane 3 was in ACQUIRE for both beats and became a
member only at the set pop of c7888.

.. list-table::
   :header-rows: 1

   * - Seed
     - Beat (core cycle)
     - Lane 3 byte lost
     - What the merge sees
     - Rule of the Framing section
   * - 20
     - c7873
     - start code, merged byte 19
     - data byte 20 while no packet is open
     - a data byte while no packet is open opens one and counts a framing
       error (a stopped lane that carried the start code)
   * - 20
     - c7883
     - end code, merged byte 19
     - pad at byte 20 while the packet is open
     - any other control byte while a packet is open closes it and counts
       a framing error (a stopped lane that carried the end code)
   * - 31
     - c7880 (lane 3 in HOLD)
     - end code, merged byte 19
     - pad at byte 20 while the packet is open
     - as seed 20, c7883
   * - 34
     - c7901
     - start code, merged byte 3
     - data byte 4 while no packet is open
     - as seed 20, c7873

In every failing seed the 30 planned packets had all been sent before lane
3 was back. The bus showed the last of them open at c7788, c7797 and c7837,
while lane 3 joined at the set pops of c7888, c7884 and c7956. The lane is
away for its sequencer's restart and then up to one align interval in
ACQUIRE (128 entries, about 545 core cycles at 2.5 Gbaud), which is about
as long as the 30 planned packets last, so whether a random packet puts a
delimiter on lane 3 before the set depends on the seed. The pending list
records the same failure on the Release 1.1 bench, which was not run again
here.

Fix
---

The check now matches the count against the sent stream, as the join
rounds do. The framing test keeps its link's beats, takes the last align
set of lane 3 before the case as the start, and judges the count with
``round_framing``. That computes the framing errors of the sent beats with
lane 3 absent from its leave to its return, over every placement of the
leave and the join that the bus allows, and fails unless the count matches
one. A stream with no delimiter on lane 3 still has to count 0, and the
check that no error is counted while the lane is stopped is unchanged. The
RTL is not changed.

Bad inputs
----------

Both bad inputs were made with a second probe top in the build folder that
forces the merge's framing event register:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - seed 1, one extra framing event forced at 59,100 ns (lane 3 rejoins
       at 59,039 ns)
     - ``BENCH FAIL: lane 3 rejoined after it stopped inside a packet: 1
       framing errors counted, the partial group's bytes give 0 to 0 (lane 3
       away from beat 1646 to 1835 at the latest)``
   * - seed 20, the event of c7873 held at 0 (59,185 to 59,200 ns)
     - ``BENCH FAIL: lane 3 rejoined after it stopped inside a packet: 1
       framing errors counted, the partial group's bytes give 2 to 2 (lane 3
       away from beat 1605 to 1842 at the latest)``

Seeds
-----

Framing seeds 1 to 40 in the four-state simulator, ``make bench-seeds
BENCH_SEED_TESTS=framing BENCH_JOBS=4``:

.. list-table::
   :header-rows: 1

   * - Bench
     - Seeds that fail
     - Failure
   * - before (commit 1a002f2)
     - 14, 17, 20, 31, 34
     - 20, 31, 34 at the rejoin check; 14, 17 at the read-latency assertion
   * - after the fix
     - 14, 17
     - the read-latency assertion of ``lal_output`` (at 79.6 us on seed 14),
       in the empty-beat case, as in row read_latency

Seeds 14 and 17 reach ``BENCH PASS`` apart from the assertion. The 40 seeds
were run again after the empty-beat case gained its lane 3 round (run
empty-beat-mutants-1), with the same result.

Not checked
-----------

- The fix was run only in the four-state simulator. Sign-off's bench was
  not run, but the bench passes a Verilator lint with no error.
- The placements that the check accepts come from the bytes the bus shows,
  so an error counted in a beat where the leave or the join could lie is
  accepted if one placement gives the same count.
