release-3: Release 1.1, the read pause after forming and holds, signed off and released
=======================================================================================

Release 1.1 is commit 5afed09. It adds to Release 1.0 (commit ce97072, run
release-2) the read pause after a group forms and after every hold of two
cycles or more (run read-latency-forming-1), which closes read-latency misses
of 7 cycles that the join test and the new backlog test found, and a design
slew limit in the top's layout. Sign-off's bench runs twelve tests, the
whole join test and the backlog test among them.

On a clean clone of commit 5afed09 beside the project's own folder, with
``build/`` linked to an empty folder and an empty ``HOME``,
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=make-signoff-4`` rebuilt
both levels from synthesis to GDS, ran the sign-off command on each and then
every project check, ``make handoff`` included (run make-signoff-4). It took
86 min 53 s, from 01:40 to 03:07. The release bars were then applied to both
levels side by side in the same checkout and build, and both ended at 03:19::

   check_floorplan: 0 misses, 0 not on the pending list
   check_floorplan_top: 0 misses, 0 not on the pending list
   SIGNOFF PASS lal_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lal_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan shift: all 10 chains PASS
   four-state reset: PASS            (netlists, then RTL)
   restart netlist: PASS             (seeds 1, 2 and 3)
   check_read_latency: 0 misses
   check_utilisation: 0 misses
   flat timing: PASS
   clock report: PASS
   reset report: PASS
   0 failed

   signoff run signoff/lal_lane.toml --release --out build/signoff/release-lal_lane
   SIGNOFF PASS lal_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/lal_top.toml --release --out build/signoff/release-lal_top
   SIGNOFF PASS lal_top: 31 passed; not applicable: frozen, rebuilt, faults

``lock`` compared the locked limits and passed at both levels, and
``record`` compared the figures with the ``runs/signoff.csv`` that
make-signoff-4 wrote (committed with this record). As in release-2, the
top's release run ran 590 DRC rules and noted that the kit's extra rules are
not run for a release of over 10,000 cells. The top's run in make-signoff-4
ran all 862 on the same GDS, with no violation. Density was not checked.

Layout: cause and fix
---------------------

The lane's RTL, constraints and flow did not change, and it was laid out
exactly as before. The top was laid out again in a scratch clone of the
change before the whole run, and sign-off's timing groups
(``signoff run signoff/lal_top.toml --only timing``) failed setup by
0.279 ns::

   fail setup/func/slow_1p08V_125C -0.2791 ns (at least 0), u_reader1.slot_q[0][48]$_DFFE_PP0P_/Q
        to u_merge.ev_framing_error$_DFF_PP0_/D; 1 of 7765 endpoints miss

The path is the one that bound Release 1.0 (+0.345 ns there), a reader's
slot flop into the merge's framing flag. A weak buffer drove 284 fF at
0.90 ns of slew, and an ``a22oi_1``, a ``nor2_1`` and a ``nand4_1`` drove 70
to 97 fF at 1.0 to 1.3 ns, for 4.2 ns across the path. The library allows
2.5 ns of slew, so design repair, even with 40% margin, left them alone. A
design slew limit of 0.75 ns, set in the top's floorplan hook and carried
through every stage (commit 9ff5b17), makes repair buffer those wires. The
same scratch layout then read +0.918 ns setup and +0.092 ns hold, and the
whole run gave the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (make-signoff-3)
     - read pause, no slew limit (scratch, timing groups only)
     - Release 1.1 (make-signoff-4)
   * - top setup, slow corner
     - +0.345 ns
     - -0.279 ns
     - +0.918 ns (flat +0.919 ns)
   * - top hold, fast corner
     - +0.094 ns
     - +0.090 ns
     - +0.092 ns (flat +0.101 ns)
   * - flat recovery and removal, worst
     - +3.362 ns, +0.140 ns
     - not run
     - +1.411 ns, +0.109 ns
   * - ``clk_core`` insertion and skew, flat, slow corner
     - 3.028 to 3.537 ns, 0.509 ns
     - not run
     - 3.011 to 3.364 ns, 0.353 ns
   * - ``rxclk`` insertion and skew, flat, slow corner
     - 1.309 to 1.525 ns, 0.204 ns
     - not run
     - 1.308 to 1.516 ns, 0.204 ns
   * - top synthesized cells (sign-off's count)
     - 22,164
     - not read
     - 22,595
   * - top cell area
     - 469,837 um2
     - not read
     - 481,328 um2 (top band 52.5% used)
   * - static IR drop at the top
     - 0.55%
     - not run
     - 0.58%
   * - top mutants caught, all and control
     - 28 of 30, 18 of 20
     - not run
     - 28 of 30, 19 of 20
   * - top coverage, lines and branches
     - 99.3%, 98.4%
     - not run
     - 99.3%, 98.4%

The lane's figures are unchanged: setup +1.186 ns, hold +0.060 ns, 6,549
cells, 0.07% IR drop, 51.8% utilization, mutants 26 of 30 and 17 of 20.
Every channel measured 29.76 um. The sustained workload gave 590.6 beats per
1,000 cycles. The worst flat recovery moved from +3.362 ns (``rxclk0``) to
+1.411 ns, now on a ``clk_core`` path of the top. The Release 1.1 figures
of recovery, removal and ``rxclk`` insertion are the worst over both modes
and every clock in the Reset report and in the clock report of run
make-signoff-4. Removal is worst in the shift mode at the fast corner,
+0.109 ns from ``rst_n`` to ``u_core_reset.meta_q`` of the top, and
+0.143 ns in the functional mode (``hresetn``). The highest ``rxclk``
insertion, 1.516 ns, is that of ``rxclk2`` and ``rxclk3``.

The restart run on the final netlists gave the same figures as in
release-2, 3 s of wall time a seed:

.. list-table::
   :header-rows: 1

   * - Seed
     - Core cycles
     - Bytes checked
     - Align sets to realign after the last restart
   * - 1
     - 15,151
     - 102,782
     - 1 and 1
   * - 2
     - 16,645
     - 123,418
     - 1 and 1
   * - 3
     - 14,515
     - 98,019
     - 1 and 2

Hand-off views
--------------

``make handoff`` wrote the views into ``build/handoff`` of the release
checkout, where they stay; they are not committed. The layout picture is
``runs/make-signoff-4.png``, written by the same run. The checksums, as the
target wrote them to ``MD5SUMS``::

   7da1584a4271289a09d4a5d62ab079d7  ./SOURCES
   9b8c11a744e49b6b289efe061c71ebb4  ./lal_lane/lal_lane.fast.spef
   e1c0e8686182d20235ae38eb1dfa5407  ./lal_lane/lal_lane.func.sdc
   6e5ffa476e70f9beeca9b445016e8a56  ./lal_lane/lal_lane.gds
   92a7fb928cf9e0d3598062dcfc0ce9f3  ./lal_lane/lal_lane.lef
   6d4a7313ac74d5384070233503ee47b7  ./lal_lane/lal_lane.shift.sdc
   c503fd5b92a94eb938480bb1a562c894  ./lal_lane/lal_lane.slow.spef
   4674b88f09dc0e57e1d02f60686ad181  ./lal_lane/lal_lane.typ.spef
   5a48489e7f924f258c2fc30305c1e1ea  ./lal_lane/lal_lane.v
   e55de6b842ff96b6563b47bc05f07ce5  ./lal_lane/lal_lane_fast.lib
   328e6dcf70a4aa344d137da9289aa1ab  ./lal_lane/lal_lane_slow.lib
   ec14b8fc60aa5989313d4ff14d67d8ce  ./lal_lane/lal_lane_typ.lib
   6c842cdc77f1d16d7519030588ea6768  ./lal_lane/timing/lal_lane.func.fast.rpt
   53eb4e5ca50b8d280dcfab7d7e13347c  ./lal_lane/timing/lal_lane.func.slow.rpt
   86ab28eea3a052e43c5442222e7db2ca  ./lal_lane/timing/lal_lane.shift.fast.rpt
   6a9f92b0e6bbe3a43daf1cd73e8c09dc  ./lal_lane/timing/lal_lane.shift.slow.rpt
   0893fcb9b7286dc24060265822fd357b  ./lal_top/lal_top.fast.spef
   00d32a1a29eaab28d8a80315d664723e  ./lal_top/lal_top.func.sdc
   92e2ba2c328ac26d7df0da94d2cfb675  ./lal_top/lal_top.gds
   57453a4956330c5de2bee9f754b32bb3  ./lal_top/lal_top.lef
   1c5233d6c020f5a33e42831a1f0a085a  ./lal_top/lal_top.shift.sdc
   9e9eaf0fb3f723821bcaa37c78ebe67a  ./lal_top/lal_top.slow.spef
   b21fa1a42d16b839b0c29df3c9bd850c  ./lal_top/lal_top.typ.spef
   0c67638703c2d5d39866ae964195ec42  ./lal_top/lal_top.v
   d7dca4305914fafa2c6f01d421187deb  ./lal_top/lal_top_fast.lib
   d4731fa00f7349979df7a506639ea9e3  ./lal_top/lal_top_slow.lib
   a20721bf469c275f9dbb574e30e03140  ./lal_top/lal_top_typ.lib
   a938209610131c222c280db35a5f2957  ./lal_top/timing/lal_top.func.fast.rpt
   e1f48b4fafa5e4c4443b08aa35c5f927  ./lal_top/timing/lal_top.func.slow.rpt
   e8ebfbe76e48a3ef4b443b9c932862c1  ./lal_top/timing/lal_top.shift.fast.rpt
   027d4707f055a954238a8d0609ba388f  ./lal_top/timing/lal_top.shift.slow.rpt

Not run
-------

- The project's own rows in ``signoff/pending`` stay open in this release;
  they lie outside the sign-off command's checks.
- The join sweep and the seed runs are outside ``make signoff``. They ran
  on the same RTL after this run (run restart-seeds-1: 5,022 cases of the
  sweep within four intervals, and restart, rejoin and join 50 of 50 seeds
  each), and ``make bench-latency`` ran on it in run
  read-latency-forming-1.
- Metal density, the inside of the kit's SRAMs and the typical corner's
  timing were not checked, as in release-2.
