release-9: Release 2.4, the event word mended, signed off and released
=======================================================================

Release 2.4 is commit 40adbed, on which the release run was made; later
commits change records, documents, the reset report and its generator's
text, and the pending list only. It mends one fault of the Release 2.3
register block (run irq-reset-1): interrupt events that ``hresetn`` met on
their way to hclk, or that were made during it, were lost, because the
event word was cleared by ``hresetn`` while its request and pending set
were not. The word is now cleared only while both resets are asserted. The
lane's RTL, constraints and flow are unchanged, and so are the top's
floorplan, pins, placement rules, spares and constraints.

Runs
----

One trial layout of the top on the mended RTL passed sign-off's timing,
slack and crossing groups and ``make gatesim`` in the project's own build
folder (run irq-reset-1).

On a clean clone of commit 40adbed beside the project's own folder, with
``build/`` linked to an empty folder and an empty ``HOME``,
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=make-signoff-10`` rebuilt
both levels from synthesis to GDS, ran the sign-off command on ``lal_lane``
and ``lal_top``, and then every project check on the final layouts, the
spare check and ``make handoff`` included (run make-signoff-10). It took
1 h 33 min (5,599 s), with a CI run on the same machine for its first 27
minutes::

   SIGNOFF PASS lal_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lal_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan shift: all 10 chains PASS
   four-state reset: PASS            (netlists, then the RTL)
   restart netlist: PASS             (seeds 1, 2 and 3)
   check_read_latency: 0 misses
   MISS: lal_lane: cells and macros take 52.53% of the core, over the 52.0% of the specification (section Lane size)
   check_utilisation: 1 misses
   flat timing: PASS
   clock report: PASS
   reset report: PASS
   clock gates: 23, driving 900 clock pins; spare clock gates left out: 2
   clock gates: 70, driving 2994 clock pins; spare clock gates left out: 2
   spares: PASS                      (lane: 35 groups, worst cell 140.3 um from a group centre)
   spares: PASS                      (top: 58 groups, worst band cell 140.3 um)
   1 failed

The release bars were then applied to the lane and to the top one after the
other in the same checkout and build::

   signoff run signoff/lal_lane.toml --release --out build/signoff/release-lal_lane
   SIGNOFF PASS lal_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/lal_top.toml --release --out build/signoff/release-lal_top
   SIGNOFF PASS lal_top: 31 passed; not applicable: frozen, rebuilt, faults

The release runs took 1,297 s for the lane and 1,383 s for the top, with
nothing else of the project's on the machine. As in earlier releases, the
top's release run noted that the kit's extra DRC rules are not run for a
release of over 10,000 cells; its run in make-signoff-10 ran them on the
same GDS, with no violation.

``make ci`` passed 10 of 10 steps on a clean clone of commit 40adbed with
an empty ``HOME`` (1,619 s, beside the release run) and of commit 7b73dcf,
after this record's first commit (1,622 s, machine otherwise idle). Both are
over the 20 minutes that CI aims at (row ci-time).

The one failed project check is the utilization check, which fails by
design above the specification's 52.0% (row utilisation-lane), as in
Release 2.3: the lane is the same. ``lock`` compared the locked limits and
the locked gate-level benches and passed at both levels. ``record`` wrote
the figures of both levels to ``runs/signoff.csv`` (committed with this
record). Density was not checked.

The lane came out of the same flow as in Release 2.3: its netlist, LEF,
Liberty views and spare list have the MD5 sums of run make-signoff-9, and
sign-off reads the same figures (setup +0.986 ns, hold +0.094 ns,
16.5697 mW). Its GDS file differs in 1,890 bytes; the first differences
read lie in the date fields of the library and structure records, and the
rest were not read.

The reset report was generated again, from the same sessions, by a
generator whose text now says why the row of ``hresetn`` into ``clk_core``
gives a removal figure: the event word's synchronizer takes ``hresetn`` and
the core reset through one OR gate, and the removal is that of the core
reset. The figures are the release run's.

Power
-----

Sign-off reads 16.570 mW for a lane (SRAMs 7.206 mW, as in run
make-signoff-9) and 103.594 mW for the top with its four lanes (its own
cells 37.31 mW). ``make power-breakdown`` on the lane's run gives the
totals by kind of Release 2.3 (registers 5.121, clock tree 2.535, other
cells 1.708, SRAMs 7.206 mW), so the SRAMs' Liberty figure of run
make-signoff-9, 11.92 mW a lane, is taken over: a lane takes 21.28 mW against its goal of 21.0 mW,
and the top 103.59 + 4 x 4.71 = 122.43 mW against 120.0 mW (row
power-goals). ``make power-8b10b`` was not run again, since the lane is the
same.

Before and after
----------------

Release 2.3 is run make-signoff-9 (record release-8).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.4
   * - top band use (no target)
     - 56.7%
     - 56.2% (507,568 um2)
   * - top cells below the band, out of a group's reach
     - 658
     - 659
   * - top with its four lanes; its own cells
     - 104.763 mW; 38.48 mW
     - 103.594 mW; 37.31 mW
   * - top setup / hold
     - +0.546 / +0.102 ns
     - +0.742 / +0.094 ns
   * - flat across the hierarchy, setup / hold
     - +0.545 / +0.101 ns
     - +0.684 / +0.094 ns
   * - worst recovery / removal over both modes (Reset report)
     - +1.082 / +0.152 ns
     - +1.138 / +0.102 ns, recovery into the event word's reset
       synchronizer from ``hresetn``, removal of ``rst_n`` as the tester's
       reset at the top's ``clk_core`` flops
   * - ``clk_core`` insertion, skew (slow, flat across partitions)
     - 3.307 to 3.716 ns, 0.409 ns
     - 3.352 to 3.714 ns, 0.362 ns (limits 5.1 and 0.7 ns)
   * - ``rxclk`` insertion, skew (slow, flat)
     - 1.806 to 2.058 ns, 0.250 ns
     - 1.806 to 2.056 ns, 0.250 ns (limits 2.7 and 0.5 ns)
   * - static IR drop, lane / top
     - 0.059% / 0.59%
     - 0.059% / 0.62%
   * - cells, sign-off's count of the synthesized netlists (lane, top)
     - 6,301, 20,204
     - 6,301, 20,308
   * - mutants caught, lane all / control, top all / control
     - 27 / 19, 29 / 19
     - 27 / 19, 29 / 19
   * - coverage, lines / branches, lane and top
     - 100% / 98.77%, 99.36% / 98.73%
     - 100% / 98.77%, 99.36% / 98.73%

Hand-off
--------

``make handoff`` wrote the views of both levels, the spare lists among them,
to ``build/handoff`` of the release checkout (not committed). Checksums
(MD5) of the main views and the spare lists::

   e7bddeca6d6f12e0c45c05d7ebbfbe97  lal_lane/lal_lane.gds
   9d28f47caaf3691ac3e4f45922893a63  lal_lane/lal_lane.lef
   1f81587a92c856c93d20c9826b24174f  lal_lane/lal_lane.v
   ee32491cefd5827894dbfd2115900a82  lal_lane/lal_lane.spares.tsv
   653d5c54464d504011599c8442b7bc0f  lal_lane/lal_lane_slow.lib
   f42eb9bbfc6dc270efb9aa6b679c3883  lal_lane/lal_lane_fast.lib
   480c1b5ab8ed0ee8bce6fb997c3232df  lal_lane/lal_lane_typ.lib
   718046977ce8b948752875918f177439  lal_top/lal_top.gds
   88850052c3a0235d695ad192825a4a01  lal_top/lal_top.lef
   016e1b4b2fa6f14d5eec0e345e320eb7  lal_top/lal_top.v
   fef233dcd9216f29d98c4b032525b9ad  lal_top/lal_top.spares.tsv

Not checked
-----------

- Density rules in DRC.
- The 659 top cells below the band have no spare within 150 um (row
  spares-below-band).
- The register block is not proved against Release 2.3; it differs by
  design.
- ``make bench-latency``, ``make bench-seeds`` and ``make power-8b10b``
  were not run on Release 2.4, whose change reaches neither the lanes nor
  the read path.
