bench-pairs-1: the pacing and linerate tests in the top's twelve runs
=====================================================================

Sign-off allows at most twelve bench runs for each level, and lal_top's list
already had twelve without the pacing and linerate tests. Both now run at
the top as the second test of a run that carries two:

.. list-table::
   :header-rows: 1

   * - Run
     - First test
     - Second test
   * - ``+test=backpressure,pacing``
     - backpressure (sink lows, bursts and read pacing rounds)
     - pacing (sink stops under 100-byte packets with lane 3 trailing)
   * - ``+test=backlog,linerate``
     - backlog (sink stops and group waits under short packets)
     - linerate (back-to-back 64b/66b packets at fixed lengths)

Between the two tests every lane clock stops, and the sink, the monitors and
the bench flags return to their power-up values. The random generators, the
scoreboard and the transmitters are made again from the seed, and the second
test's own power_on resets the design, so the second test drives what it
drives when it runs alone. The watchdog, the sink's periodic low cycles and
the summary count from the start of each test. The watchdog had counted from
zero, and backlog,linerate ends at about 1,290 us, past the 967 us that
linerate allows itself. lal_lane's list is unchanged, with linerate and
pacing as runs of their own. A run of two tests fails at once on the probe
top, whose probe state is not cleared.

Each pair is written out in the bench's dispatch. A loop over a list of
tests was tried first. It kept the C++ build of sign-off's bench simulator
running for more than 35 minutes, when it was stopped, against about 5
minutes without it, because every test is inlined into the one process that
calls it. A process for each test was tried next. The simulator then split
those processes between C++ functions across a fork and the build failed
(a fork's sync variable not declared in the function that uses it), and a
string compared in a wait condition did not compile either.

Sign-off's bench
----------------

``signoff run signoff/NAME.toml --only lock,design,bench`` on commit
c58ef18 for the top and on the same bench for the lane:

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Bench group
     - Simulation of all runs
   * - lal_top before (commit cac1d4b)
     - 12, without linerate and pacing
     - PASS, 20 of 20 items, 280 s with the build
     - 5.20 s
   * - lal_top after
     - 12, linerate and pacing in two of them
     - PASS, 20 of 20 items, 310 s with the build
     - 7.14 s
   * - lal_lane after
     - 12, linerate and pacing alone
     - PASS, 16 of 16 items, 327 s with the build
     - 6.58 s

The first test of each pair gives the same counts as before::

   backpressure: 10319 beats, 1411 packets, 305719 data bytes in 18763 core cycles
   141207.1 ns, core cycle 18782: pacing starts from power-up after backpressure
   pacing: 10368 beats, 2592 packets, 259200 data bytes in 19433 core cycles

   backlog: 31224 beats, 10830 packets, 789308 data bytes in 83628 core cycles
   628869.7 ns, core cycle 83648: linerate starts from power-up after backlog
   linerate: 60596 beats, 45524 packets, 1335758 data bytes in 87970 core cycles

The backlog,linerate run takes 2.1 s, the longest of the top's runs.

A failing second test
---------------------

Each pair was run on two scratch copies of the deskew that
``scripts/deskew_mutants.sh`` writes, in the four-state simulator with seed
1 (``TESTS="pacing backpressure,pacing" scripts/deskew_mutants.sh`` and
``TESTS="linerate backlog,linerate" scripts/deskew_mutants.sh
reads-close-high``):

.. list-table::
   :header-rows: 1

   * - Deskew
     - backpressure,pacing
     - backlog,linerate
   * - as written
     - PASS
     - PASS
   * - reads-every-lane (the skip kept only when every group lane read)
     - FAIL in pacing: backpressure passes, then the read_latency assertion
       fires after the first stop (lag 2, 60 cycles)
     - not run
   * - reads-close-high (the skip after every beat with a data byte and a
       control byte)
     - not run
     - FAIL in linerate: backlog passes, then lane 3 loses data 2,163
       cycles into the 15-byte packets after every lane overflowed

The linerate failure reads::

   BENCH FAIL: linerate: 15-byte packets: lane 3 lost data 2163 cycles into the length, 2163 cycles into the traffic; lane 0: overflows 2, restarts 1, alignment losses 1, code errors 0; ...

The single runs of pacing and linerate fail on the same copies. The
watchdog was also cut to 100 us in a scratch copy of the pacing test, and
the run backpressure,pacing then failed 100.3 us after pacing started
(``watchdog: test pacing still running at 242000 ns``, pacing having started
at 141.7 us).

Sign-off's bench simulator gives the same outcome. The same two copies were
run with ``signoff run --only bench`` on a scratch configuration under
``build/demo`` whose design description names the copy and lists only the
pair:

.. list-table::
   :header-rows: 1

   * - Copy and run
     - First test
     - Second test
   * - reads-every-lane, backpressure,pacing
     - backpressure passes, 18,763 core cycles
     - pacing fails the read_latency assertion at 151.1 us, 9.9 us after it
       started
   * - reads-close-high, backlog,linerate
     - backlog passes, 83,656 core cycles
     - linerate fails, lane 0 losing data 2,174 cycles into the 15-byte
       packets after every lane overflowed

Mutants and coverage
--------------------

``signoff run signoff/lal_top.toml --only
lock,design,bench,mutants,coverage --out build/signoff/top-mut`` passed
every group in 9 minutes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mutants, all modules
     - 28 of 30 caught (at least 26), 3 others proved equivalent
   * - mutants, control logic
     - 19 of 20 caught (at least 14), 1 other proved equivalent
   * - coverage, lines
     - 99.3%, 1,416 of 1,426
   * - coverage, branches
     - 98.6%, 553 of 561

The survivors are the three of run read-latency-forming-1: the reader's
``|place_ctrl[i]`` stuck at 1 at line 102 of lal_reader (the place whose
beat is held when the count exceeds 2, by the mutated netlist), the
rotator's ``prev_start_q`` without reset, and lane 0's core reset
synchronizer output without reset. The reader mutant also passes
backpressure alone and pacing alone in sign-off's mutant bench, so the new
test does not reach it. Mutant 106 is caught by the backlog part of
backlog,linerate, as it was by backlog. No drawn mutant is caught only by
pacing or linerate.

Not run
-------

The pairs were run on seed 1 only, and lal_lane's mutant and coverage
groups were not run. Sign-off's gate-level simulation, which
repeats every run on the netlists, was not run, so the mid-run reset of a
pair is not yet seen on gates. The layout flow was not run, since no RTL
changed.
