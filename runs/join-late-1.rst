join-late-1: late joins in the join test
========================================

The join test (``+test=join``) was reworked so that its late-join rounds
reach a late join, and run on the RTL of commit 95c643c (unchanged since)
with the bench committed with this record. The four-state runs used the
probe top ``lal_probe_tb``, which reports the kind of every join seen inside
the design, its set distance P and the cycles of ``lane_up``, HOLD and the
join. Sign-off's simulator ran the bench top ``lal_tb`` without probes, where
the join is judged from the bus alone.

Cause
-----

The first late-join round restarted lane 2, 16 entries behind at
1.0625 Gbaud, 14 cycles after the set S was sent, on the assumption that the
group pops S about 25 cycles after it is sent. The probe shows that the group
of the other three lanes presents S about 70 cycles after it is sent, while
``lane_up`` follows the start of the restart write by 56 to 57 cycles. A
restart at 14 cycles therefore raises ``lane_up`` at about 71 cycles, right
at the group's presentation of S. On seeds 1 to 6 the old round still joined
late (P 16 or 17) and failed only on its framing count, but a measurement
with a one-off variant of the bench (not committed), which restarted the lane
at chosen delays, shows how narrow the margin was. With ``lane_up`` up to 67
cycles after S was sent the group waited at S for the lane in ACQUIRE and the
lane joined at the set. From 78 cycles on it joined late. The window for ``lane_up`` runs from the group's pop of S (about 72)
to the arrival of the lane's own S at its head (about 230).

.. list-table::
   :header-rows: 1

   * - ``lane_up`` after S was sent, cycles
     - Join seen in the design
   * - 56 to 57 (six restarts)
     - at the set
   * - 67, 67
     - at the set
   * - 78, 79, 84, 89
     - late, P 17

The round's framing expectation (0 errors, 1 for lane 0) was also wrong.
While the lane is away the partial group counts an error for every packet
whose end code the lane carried, and the four-state runs counted 1 to 5 of
them.

At 5.15625 Gbaud a restarted lane needs 64 valid headers for its block lock
after ``lane_up``, over 100 core cycles, which is more than the 36-entry
window (61 cycles). It is therefore always in ACQUIRE when the group presents
the set that it will hold, and the group wait brings it in at that set unless
the group's own count passes 36 first. Within the skew tolerance that never
happens: 72 restarts at 31 and 32 entries behind all joined at the set, and
in the one-off measurement 12 restarts each at 33, 34 and 35 entries behind
did too, while at 36 one of 12 joined late with P 2. A
late join at this rate is reached only at the edge of the window, 36 to 40
entries behind, where the synchronizer phase decides between a join at the
set, a late join and a refusal. The Deskew model's bench scenarios for
counterexamples D5 and D6, which restart a lane 1 to 32 entries behind at
this rate and expect a late join, cannot be set up on this design for that
reason.

Fix on the bench side
---------------------

In 8b/10b the lane's ``rx_lock`` falls as S is sent, so the group is no
longer held back by the lane and pops S as soon as its own copies arrive. The
lock rises again once the bus shows that pop, and ``lane_up`` follows within
about 20 cycles, some 130 cycles before the lane's own S reaches its head.
With the sink stopped, ``pkt_ready`` falls once the bus shows the group half
the lag past S, and rises 48 cycles after ``GROUP`` shows the lane. The
round checks the first entry delivered against P (the probe's P, or from the
bus 13 to 19 entries after S with the sink running), and the framing count
of the whole round against the partial group's bytes from the model. Lanes 2
and 0 are run, each with the sink running and stopped.

At 5.15625 Gbaud lane 3 is placed 36 entries behind and moved a third of a
block further eleven times. At each place it joins once and is restarted once
more with the sink stopped from the group's pop of the set that it holds
until its discards are done. A refusal is allowed at each place. The
four-state run must see at least one late join and one with the sink stopped
over the discards, and sign-off's run at least one whose first delivered
entry lies 2 or more after the set.

The round with lane 1 44 entries behind expected the lane to return to
ACQUIRE at once with at most 12 entries. The count test of the Deskew
section takes a holder more than 36 entries behind for a holder of the
group's next set, so it keeps its set until the group's next set pop and is
refused there. The round now checks that it never joins, returns to ACQUIRE
at least twice in four sets and holds at most 128 - 44 + 8 entries. It
returned 3 times with 80 or 81 entries in every run.

Results
-------

Four-state simulator, ``+test=join``, seeds 1 to 12, 1.3 s each:

.. list-table::
   :header-rows: 1

   * - Round
     - Join seen in the design, every seed
     - First entry delivered
   * - lane 2, 16 entries behind, 1.0625 Gbaud
     - late, P 16 or 17
     - entry P
   * - the same, sink stopped over the discards
     - late, P 8 to 10
     - entry P
   * - lane 0, 16 entries behind
     - late, P 16 or 17
     - entry P
   * - lane 0, sink stopped
     - late, P 8 to 10
     - entry P
   * - lane 3, 31 and 32 entries behind, 5.15625 Gbaud (72 restarts)
     - at the set, every one
     - entry 0 or 1
   * - lane 3, 36 to 39 2/3 entries behind (24 restarts a seed)
     - late 4 to 12 times a seed, P 2 to 38, 2 to 5 of them with the sink
       stopped over the discards; 0 to 10 refusals
     - entry P

Every framing count matched the partial group's. Seeds 3 and 5 end in
``BENCH PASS`` but fail as runs, because the design's read-latency
assertion fires in the round with lane 1 44 entries behind::

   ERROR: rtl/top/lal_output.sv:168: [ProcAssertFail] concurrent assertion failed
          Time: 137854107  Scope: lal_probe_tb.tb.dut.u_output.read_latency

Seed 3 was traced with the probe top. Lanes 0, 2 and 3 waited in HOLD for
lane 1, which is in ACQUIRE, until their counts passed 36, and formed the
group at core cycle 18,322. The burst that empties their backlog presented
a beat at age 7 at cycle 18,336, with ``pkt_ready`` high and no latency
exemption. Seed 5 fails in the same place at 137,861,625 ps. The cause in the
design was not traced further.

The rest of the test, without that round, runs as ``+test=latejoin``, and
sign-off's bench now runs it. The whole test stays in ``make bench-seeds``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - four-state, probe top, ``join``, seeds 1 to 12
     - every check passes; seeds 3 and 5 fail on the design's assertion
   * - four-state, probe top, ``latejoin``, seeds 1 to 12
     - 12 pass, 4 to 10 late joins at 5.15625 Gbaud a seed
   * - ``make bench-seeds`` (``BENCH_SEEDS`` 1 to 6, 3 jobs), default list
     - restart 6 of 6, rejoin 6 of 6, join 4 of 6 (3 and 5); 11 s
   * - ``make bench-seeds``, ``latejoin``, seeds 1 to 12
     - 12 of 12; 7 s
   * - sign-off's simulator, ``join``, seeds 1 to 8
     - 6 pass; seeds 3 and 5 stop on the same assertion (137,862 ns and
       137,899 ns)
   * - sign-off's simulator, ``latejoin``, seeds 1 to 8
     - 8 pass, 6 to 14 joins a seed at 5.15625 Gbaud whose first delivered
       entry lies 2 or more after the set, 1 to 10 refusals
   * - ``signoff run signoff/lal_top.toml --only bench`` with
       ``+test=latejoin`` added
     - PASS, 19 of 19 items, 202 s with the bench build (about 3 minutes
       beside a layout run); the ``latejoin`` run itself takes 0.5 s

In sign-off's bench the 8b/10b rounds delivered from entries 16 and 9
after the set with the sink running and stopped, and the 5.15625 Gbaud
place scan gave 11 joins whose first entry lies 2 or more after the set.

Runs with a bad input
---------------------

Each check was run once with a copy of the bench changed, seed 1, and
failed:

.. list-table::
   :header-rows: 1

   * - Change
     - First failing line
   * - scoreboard expects entry P + 1 of a late join
     - ``late join with P 16 should deliver from entry 17 after the set of
       beat 280, but the first entry delivered lies between 16 and 16``
   * - probe kinds at the set and late swapped
     - ``set join of lane 1: lane 1: late join with a set distance of 0``
   * - framing predicted with every lane present
     - ``4 framing errors counted, the partial group's bytes give 0 to 0``
   * - lane 2 declared 22 entries behind instead of 16
     - ``lane 2, 22 entries behind, delivered from entry 16 to 16 after the
       set``
   * - edge scan from 30 instead of 36 entries behind
     - ``no late join at 5.15625 Gbaud from 36 to 39 2/3 entries behind``
   * - lane 1 placed 30 instead of 44 entries behind
     - ``the group is f ... expected d`` (the lane joined at forming)
   * - bound of 12 entries for the lane 44 entries behind
     - ``held its set with up to 81 entries and returned to ACQUIRE 3
       times``

Not run or not checked
----------------------

The join sweep (``make bench-join-phase``) was not rerun, and late joins in
8b/10b were run at 1.0625 Gbaud only. In sign-off's
bench the kind of a join is not seen, so a late join with P 1 there looks
like a join at the set, and the stall's cover of the discards is checked
only with the probe top. The 5.15625 Gbaud late joins depend on the
synchronizer phase, and a seed with no late join in its 24 restarts would
fail the test although the design keeps to the specification.
