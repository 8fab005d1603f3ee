lockstep-2: the lane's hold paths of Release 2.2 against Release 2.1
=====================================================================

Release 2.2 (commit 9e5e2ab) removes the hold path behind the clock gates
of two register groups of the lane. The descrambler's ``history_q``,
``header_q`` and ``payload_q`` (gate enable ``block_valid_q || starting``)
and the writer's ``write_bytes_q`` and ``write_flags_q`` (gate enable
``write_load || starting``) now load at every edge that their gates pass. A
gate opens without the load condition only at the first ``rxclk`` edge out
of the receive reset, where ``starting`` (``!rx_up_q``) is high and the
gearbox and the entry registers still hold their reset values, so every
next value equals the reset value. Assertions ``hold_unneeded`` and
``write_hold_unneeded`` check that the registers are stable over such an
edge. The change must alter no output in any cycle.

All runs below are on commit db543d9, whose RTL equals that of 9e5e2ab,
and compare against Release 2.1 (the design of commit e936d5e). Between
the two, only ``lal_descrambler``, ``lal_writer`` and the descrambler's
``rst_n`` connection in ``lal_lane`` differ. The ``read_latency`` and
``busy_ends_current`` assertions are unchanged. Every run was pinned to six
cores, shared with one sign-off run at a time.

Lock-step against Release 2.1
-----------------------------

The lock-step bench of run lockstep-1 now takes its reference from
``LOCKSTEP_RELEASE`` (commit, default e936d5e) and
``LOCKSTEP_RELEASE_NAME`` (default 2.1). The reference copy is renamed with
the prefix ``r21_``, its top reaches the bench through the define
``LOCKSTEP_REFERENCE_TOP``, and the difference lines take the release's
name from the plusarg ``+lockstep_release``. Signals, edges and verdicts
are those of lockstep-1.

``make bench-lockstep LOCKSTEP_JOBS=4`` ran the twelve entries of the top's
bench list with seeds 1 to 3::

   wall time 197 s for the 12 entries of the bench list with seeds 1 2 3, 4 jobs of 1 thread
   lock-step: 36 of 36 runs without a difference
   bench: 35 of 36 runs pass
   both: 35 of 36 runs pass
   failed: backpressure,pacing seed 3: lock-step PASS (no difference at 76470 clk_core,
   57490 hclk and 294448 rxclk edges); bench: FAIL (... lal_output.sv:239: [ProcAssertFail] ...)

The one bench failure is ``read_latency`` on backpressure seed 3, the
listed miss of row ``read_latency``. Over the 36 runs 3,644,182
``clk_core``, 2,739,684 ``hclk`` and 10,129,814 ``rxclk`` edges were
compared. These totals, and the seed 1 count of every entry, equal those
of lockstep-1 against Release 2.0.

``make bench-lockstep-bad`` (the applied configuration's gate held open,
``registers`` seed 1) stopped at the same edge as before::

   registers seed 1 on the changed copy: lock-step FAIL (core cycle 1284 falling (9653.412 ns):
   u_lane1.sts_protocol is 1'h1, Release 2.1 has 1'h0); bench: stopped at the difference

The hold assertions
-------------------

``make bench-hold-bad`` edits one line of the renamed current copy for
each assertion, so that a register changes at the first edge out of the
receive reset, and runs ``workload`` seed 1 under the lock-step bench. Each
passes only when its assertion fires in the current copy.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Edit
     - Fired, workload seed 1
     - Lock-step
   * - ``hold_unneeded``
     - ``lal_gearbox``: ``block_high_q`` resets to all ones
     - 4 times (each lane), first at 469.162 ns in ``u_lane0``
     - no difference
   * - ``write_hold_unneeded``
     - ``lal_block_decoder``: ``entry_data_q`` resets to all ones
     - 4 times, first at 469.162 ns in ``u_lane0``
     - no difference

The same target ran with ``HOLD_BAD_TEST`` set to each of the twelve
entries, seed 1. ``hold_unneeded`` fired in all twelve (4 to 301 times a
run). ``write_hold_unneeded`` fired in eleven. In ``registers`` it did not
fire, because that test's receive resets end with the lane in 8b/10b, where
the writer takes the byte packer's entry. With the packer's ``first_q``
reset to all ones instead, it fired 38 times there. The lock-step found no
difference in any of these runs.

So the lock-step cannot see a register change at that edge. By reading the
RTL, the descrambler's first block after a receive reset always arrives
before block lock, and the block decoder drops blocks until the lock, and
the SRAM takes ``write_data_q`` only in a cycle with ``write_enable_q``,
in which the same edge has loaded it anew. The lock-step runs show that
the outputs of Release 2.2 equal those of Release 2.1, but they would show
the same with the hold assumption broken. Only the two assertions judge the
registers themselves, and they passed in the 36 lock-step runs, the random
starts and the bench seeds below.

Random starts
-------------

``make bench-random-start RANDOM_START_JOBS=4``: all 36 runs (twelve
entries, three random starts each, in two states) pass, ``random starts:
0 failed``.

Unit proofs
-----------

``UNIT_BASE`` is now e936d5e. ``make prove-units`` proved each of the five
gated top units (``lal_reader``, ``lal_merge``, ``lal_rotator``,
``lal_output``, ``lal_regs``), unchanged since Release 2.1, equal to its
Release 2.1 RTL (exit 0 each). ``make prove-units-bad`` passed with exit 1,
a difference. Its first run against Release 2.1 had also given exit 1, but
from a reference that did not elaborate (the reader's Release 2.1 RTL needs
``lal_clock_gate``, which the target did not pass). The target now passes
the reader's full file list, and the proof script exits 4 when its job
can't be set up, so that only a difference gives 1.

``lal_descrambler`` and ``lal_writer`` are not proved. Their proofs, the
ones the proof script writes and the same from the receive reset, find the
difference where ``starting`` is high and the data inputs are off their
reset values, which the unit's ports allow and the lane never gives. The
equivalence checker has no way to constrain an input over time. A proof of
the whole lane from its reset, which includes those inputs' sources, ended
after 351 s with no answer (exit 2) and no trace to a difference. The jobs
and messages are in the tools folder, document "Lane hold paths:
equivalence checker runs". The units' files and clocks are in
``mk/units.mk`` outside ``UNITS``, so ``make
build/units/lal_descrambler/equiv/pass`` runs the failing proof on its own.
The cover for the two units stays the written argument (the commit message
of 9e5e2ab and the RTL comments) and the two assertions with their bad
inputs.

Bench seeds and sign-off
------------------------

``make bench-seeds BENCH_JOBS=4`` gave restart, rejoin and join 50 of 50
seeds each (193 s). The listed misses were run by seed range with the same
target: framing seeds 1 to 40 fail seed 5 alone and backpressure seeds 1 to
12 fail seed 3 alone, both on ``read_latency`` (``lal_output.sv:239``), as
row ``read_latency`` lists for Release 2.1.

Sign-off ran ``--only lock,design,bench,mutants,coverage`` at each level,
one level at a time (``build/signoff/func-lane``, ``build/signoff/func-top``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (record release-6)
     - This run
   * - lane bench
     - pass
     - 16 of 16 items, pass
   * - lane mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - lane coverage, lines / branches
     - 100% / 98.8%
     - 100% (601 of 601) / 98.76% (239 of 242)
   * - top bench
     - pass
     - 20 of 20 items, pass
   * - top mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - top coverage, lines / branches
     - 99.3% / 98.7%
     - 99.35% (1,522 of 1,532) / 98.71% (613 of 621)

The lane's surviving mutants are ``block_count_q[4]`` inverted in the block
lock, ``word_prev_q`` of the front end without reset, the writer's
``full`` stuck at 0 in ``write``, ``symbol_value[j] == K28_5`` stuck at 0 in
the set detector, and, among the control mutants, ``arst_n`` inverted in
the reset synchronizer's test-mode select. Each is the subject of a
pending row (bench-block-window, bench-full-buffer,
bench-hidden-lane-state). Release 2.1's survivors are not recorded one by
one, so the list was compared with those rows and not with that run. No
mutant was drawn in the changed lines.

The top's survivors are the reader's ``|place_ctrl[i]`` stuck at 1 in
``beat_has_ctrl`` (row bench-read-skip) and, among the control mutants, a
lane's core reset synchronizer ``sync_q`` without reset (row
bench-hidden-top-state). Its two draws in the changed lane units, the
writer's ``head_parity[0]`` stuck at 0 and a descrambled bit stuck at 1,
were caught. No mutant that Release 2.1 killed is known to survive here.

Scan and stopped clocks
-----------------------

No run here drives ``scan_en`` or ``test_mode``, and the proofs hold
``scan_en`` at 0. With ``scan_en`` high the gates' test enable opens them
at every edge, and the RTL of Release 2.2 then loads the two register
groups where Release 2.1 held them. In the netlist those flops are scan
flops, which take ``scan_in`` while ``scan_en`` is high, so shift is not
changed. A capture cycle from a shifted-in state with ``rx_up_q`` low and
the gearbox or an entry register off reset loads where Release 2.1 held,
which changes the expected capture values but no mission-mode value. This
is by reading the RTL, not by a run.

A stopped ``rxclk`` gives no edge, so neither release changes these
registers while it stands. ``rx_up_q`` falls only with the receive reset,
which is asynchronous and resets the gearbox, the byte packer, the block
decoder and both units together, so ``starting`` can only be high over a
stopped clock with all of them at reset. This too is by reading the RTL.
The bench's restart, resets, rejoin and join tests assert the receive
reset many times with the lane's clock running, and the assertions held
there.

What failed or went unchecked
-----------------------------

- ``lal_descrambler`` and ``lal_writer`` are not proved equal to Release
  2.1 by the equivalence checker, at unit level (a difference in states
  that the lane does not reach) or at lane level (no answer after 351 s).
  Hints to the checker were not tried.
- The lock-step cannot see the hazard that the change rests on. Its 36
  clean runs are evidence that the outputs are unchanged, not that the
  registers are.
- The assertions are judged in simulation only, on the runs listed here.
- Scan capture and a stopped lane clock are judged by reading the RTL, not
  by a run.
- Backpressure seed 3 and framing seed 5 fail on ``read_latency`` as the
  listed misses of Release 2.1.
- The top's sign-off mutants and coverage are compared with the figures
  of Release 2.1, not with a rerun of Release 2.1's sign-off on this
  machine.
