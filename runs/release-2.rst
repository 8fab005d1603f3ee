release-2: Release 1.0, make signoff, hand-off and the release bars at both levels
===================================================================================

Release 1.0 is commit ce97072. On a clean clone of that commit, with
``build/`` linked to an empty folder and an empty ``HOME``, one
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=make-signoff-3`` rebuilt
both levels from synthesis to GDS, ran the sign-off command on the lane and
the top, and then every project check, ``make handoff`` included (run
make-signoff-3). It took 89 min 59 s of wall time, from 22:40 to 00:10. The
release bars were then applied to each level in the same checkout and build,
side by side::

   signoff run signoff/lal_lane.toml --release --out build/signoff/release-lal_lane
   signoff run signoff/lal_top.toml --release --out build/signoff/release-lal_top

Both ended at 00:21. The clone stood beside the project's own folder, so the
sign-off command found the locked limits and compared them (``lock`` passed
at both levels, where make-signoff-2 had it not applicable).

Verdicts
--------

::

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

   release, lal_lane:
   SIGNOFF PASS lal_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release, lal_top:
   SIGNOFF PASS lal_top: 31 passed; not applicable: frozen, rebuilt, faults

Under the release bars no item may stay open, and neither level has a row of
its own in the pending list. ``record`` compared the figures with
``runs/signoff.csv`` (16 of 16 at each level). In make-signoff-3 it had
nothing to judge, because that run writes the figures, and the file it wrote
equals the committed one. ``frozen``, ``rebuilt`` and ``faults`` are not
applicable because the configurations freeze nothing, list no rebuilt view
and plant no fault. ``levels`` is not applicable to the lane, which holds no
hardened block. At the top it passed on the lane's run in the same build.

The release run of the top ran 590 DRC rules in 643 s and noted that the
kit's extra rules were not run for a release of over 10,000 cells. The top's
run in make-signoff-3, on the same GDS, ran all 862 rules in 4,392 s with
no violation. Density was not checked in either run.

The project's own open rows in ``signoff/pending`` are outside the sign-off
command's checks and stay open in this release. They are listed with their
best figures in the README's Release 1.0 section of commit 6e846c1.

Figures
-------

Every figure equals that of make-signoff-2 (commit 7785b8e), whose RTL,
constraints, bench and flow settings are those of this release. In between
only the documents, run records, the pending list and one comment in the
bench changed. The layout picture
of the top is identical byte for byte (``runs/make-signoff-2.png``). The GDS
files differ in their time stamps.

.. list-table::
   :header-rows: 1

   * - Figure
     - lal_lane
     - lal_top
   * - setup slack, slow corner
     - +1.186 ns
     - +0.345 ns (flat across the hierarchy +0.346 ns)
   * - hold slack, fast corner
     - +0.060 ns
     - +0.094 ns (flat +0.101 ns)
   * - recovery and removal, flat across the hierarchy
     -
     - worst recovery +3.362 ns, removal +0.140 ns
   * - synthesized cells (sign-off's count)
     - 6,549
     - 22,164
   * - cell area
     - 147,048 um2, 51.8% of the lane core with the SRAMs
     - 469,837 um2
   * - sustained workload
     - 590.6 beats per 1,000 cycles
     - 590.6 beats per 1,000 cycles
   * - static IR drop, DRC, LVS
     - 0.07%, 0, clean
     - 0.55%, 0, clean
   * - ``clk_core`` insertion and skew (flat, slow corner)
     -
     - 3.028 to 3.537 ns from the pin, skew 0.509 ns
   * - ``rxclk`` insertion and skew (flat, slow corner)
     -
     - 1.309 to 1.525 ns, skew 0.204 ns

The restart run on the final netlists (four-state, from X) gave:

.. list-table::
   :header-rows: 1

   * - Seed
     - Core cycles
     - Bytes checked
     - Align sets to realign after the last restart
     - Wall time
   * - 1
     - 15,151
     - 102,782
     - 1 and 1
     - 4 s
   * - 2
     - 16,645
     - 123,418
     - 1 and 1
     - 3 s
   * - 3
     - 14,515
     - 98,019
     - 1 and 2
     - 5 s

The reset report (``doc/reset_report.rst``) was written by this run and names
it. The layout checks gave 29.76 um for every channel and 51.8% utilization
in the lane.

Hand-off views
--------------

``make handoff`` wrote the views into ``build/handoff`` of the release
checkout, where they stay. They are not committed. Their checksums, as the
target wrote them to ``MD5SUMS``::

   7da1584a4271289a09d4a5d62ab079d7  ./SOURCES
   0926575cfad3d96fb33433198b5e5e6a  ./lal_lane/lal_lane.fast.spef
   e1c0e8686182d20235ae38eb1dfa5407  ./lal_lane/lal_lane.func.sdc
   0f29875b6620ed46e90d1d488137d0ce  ./lal_lane/lal_lane.gds
   92a7fb928cf9e0d3598062dcfc0ce9f3  ./lal_lane/lal_lane.lef
   6d4a7313ac74d5384070233503ee47b7  ./lal_lane/lal_lane.shift.sdc
   17af24c99b7e0d3d6d9514abbaf8a1b7  ./lal_lane/lal_lane.slow.spef
   c8eb4ed1b1422a415c4153acec236bde  ./lal_lane/lal_lane.typ.spef
   5a48489e7f924f258c2fc30305c1e1ea  ./lal_lane/lal_lane.v
   e55de6b842ff96b6563b47bc05f07ce5  ./lal_lane/lal_lane_fast.lib
   328e6dcf70a4aa344d137da9289aa1ab  ./lal_lane/lal_lane_slow.lib
   ec14b8fc60aa5989313d4ff14d67d8ce  ./lal_lane/lal_lane_typ.lib
   6c842cdc77f1d16d7519030588ea6768  ./lal_lane/timing/lal_lane.func.fast.rpt
   53eb4e5ca50b8d280dcfab7d7e13347c  ./lal_lane/timing/lal_lane.func.slow.rpt
   86ab28eea3a052e43c5442222e7db2ca  ./lal_lane/timing/lal_lane.shift.fast.rpt
   6a9f92b0e6bbe3a43daf1cd73e8c09dc  ./lal_lane/timing/lal_lane.shift.slow.rpt
   38578b3d8ccbbfef98906e1728bd1ec2  ./lal_top/lal_top.fast.spef
   2e16e9f27b8cade75efab0881c078429  ./lal_top/lal_top.func.sdc
   c8103c886e4f6415806450ff433cbe09  ./lal_top/lal_top.gds
   ed022c34b42e3cb9e84e5fbca9f775b1  ./lal_top/lal_top.lef
   cb7d97d5aab011d4a1da73335615d07f  ./lal_top/lal_top.shift.sdc
   67234a21da1c3b68569780fa82e003ec  ./lal_top/lal_top.slow.spef
   942b4b264ca9c5508ce5a5c9197d6174  ./lal_top/lal_top.typ.spef
   4acf067aa51e880b630961ed6515cd18  ./lal_top/lal_top.v
   071327501e293b6d818753ac7ddec07f  ./lal_top/lal_top_fast.lib
   c914e9d7bcc2391be0036c8f32b7cfb8  ./lal_top/lal_top_slow.lib
   6a65afb5d5611013385f9d54c7fda8d6  ./lal_top/lal_top_typ.lib
   30ffdc2372e0a3371592244c8467955a  ./lal_top/timing/lal_top.func.fast.rpt
   515a3ba4fd7ea8fd7be31cb902d742bc  ./lal_top/timing/lal_top.func.slow.rpt
   909a063d02fe52d1388050df4e3e75ff  ./lal_top/timing/lal_top.shift.fast.rpt
   e8ddd5c4a01b58f0d2174f25f2a49bde  ./lal_top/timing/lal_top.shift.slow.rpt

Not run
-------

- The bench's late-join test (``+test=latejoin``), the record join-late-1
  and the pending row read_latency_forming came after this commit and are
  not in the release. The release's sign-off bench ran 18 tests.
- Metal density, the inside of the kit's SRAMs (black boxes in DRC and LVS)
  and the typical corner's timing were not checked, as in make-signoff-2.
