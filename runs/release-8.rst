release-8: Release 2.3, four RTL faults mended, signed off and released
=======================================================================

Release 2.3 is commit eafa8c0, on which the release run was made; later
commits change records, documents, the reset report's generator, a
comment in the bench's make rules and the pending list only. It mends four faults of the Release 2.2 RTL at their
causes (run rtl-faults-1): a 64b/66b lane that lost its block lock held the
group, an 8b/10b start counted code errors from the reset value of the
previous word, the read-latency assertion fired under a sink that drops
``pkt_ready``, and ``hresetn`` could change the operation word of an access
in flight. Outlines, pins, placement rules, spares and the constraints that
sign-off reads are those of Release 2.2. The one flow change gives the scan
inputs of the lanes' rxclk chains three held delay cells.

Runs
----

Trial layouts of the mended RTL were made and timed with sign-off's timing
groups in the project's own build folder before the release run. The first
missed hold at the top by 2 ps at the fast corner from ``scan_in[0]`` into
lane 0's rxclk chain (commit 12d5805 gives those inputs three held delay
cells). The second failed the scan shift run of the final netlists, with six
flops of chains 8 and 9 unknown after the reset, because the first mend of
the register block had left its handshake words without a reset (commit
b06ef01 clears each by the reset of the side that reads it). The third, the
design of the release run, passed sign-off's timing and crossing groups, the
scan shift and the four-state reset.

On a clean clone of commit eafa8c0 beside the project's own folder, with
``build/`` linked to an empty folder and an empty ``HOME``,
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=make-signoff-9`` rebuilt
both levels from synthesis to GDS, ran the sign-off command on ``lal_lane``
and ``lal_top``, and then every project check on the final layouts, the
spare check and ``make handoff`` included (run make-signoff-9). It took
1 h 37 min (5,790 s), with a CI run on the same machine for its first 25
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
   spares: PASS                      (top: 58 groups, worst band cell 140.9 um)
   1 failed

The release bars were then applied to the lane and to the top one after the
other in the same checkout and build::

   signoff run signoff/lal_lane.toml --release --out build/signoff/release-lal_lane
   SIGNOFF PASS lal_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/lal_top.toml --release --out build/signoff/release-lal_top
   SIGNOFF PASS lal_top: 31 passed; not applicable: frozen, rebuilt, faults

The release runs took 1,283 s for the lane and 1,400 s for the top, with
power measurements of the project's own on the same machine. As in earlier
releases, the top's release run noted that the kit's extra DRC rules are
not run for a release of over 10,000 cells; its run in make-signoff-9 ran
them on the same GDS, with no violation.

The one failed project check is the utilization check, which fails by
design above the specification's 52.0% (row utilisation-lane): the routed
lane holds 152,540 um2 of cells, 6,285 of them in 35 spare groups (52.53%;
51.71% without the spares). ``lock`` compared the locked limits and the
locked gate-level benches and passed at both levels. ``record`` wrote the
figures of both levels to ``runs/signoff.csv`` (committed with this record).
Density was not checked.

The reset report was generated again from the same sessions at a later
commit, whose generator names the two new reset synchronizers of the
register block and says how they are released; its figures are unchanged.

Checks on the Release 2.3 RTL outside the release run, in the project's own
build folder: ``make bench-latency`` gave in every band the worst latency
and the count of beats over six cycles of run read-latency-sweep-3
(64b/66b 7 to 14 bytes 10 and 2,806 of 2,806, 15 to 22 bytes 7 and 667,
32 to 38 bytes 8 and 5,368, 64 to 93 bytes 7 and 68, 94 to 300 bytes 6 and
0; 8b/10b 6 to 31 bytes 8 and 402, from 32 bytes 6 and 0), ``make
bench-seeds`` passed restart, rejoin and join on 50 seeds each, and
``make bench-hold-bad`` still shows both hold assertions firing.

Power
-----

Sign-off reads 16.570 mW for a lane (registers 5.121, clock tree 2.535,
other cells 1.708, SRAMs 7.206) and 104.763 mW for the top with its four
lanes (its own cells 38.48 mW). ``make power-breakdown`` on the lane's run
gives the SRAMs' access rates from sign-off's activity: the write enable
high at 59.66% of the 128.901 MHz ``rxclk`` edges (76.90 million writes a
second) and the read enable at 57.79% of the 133.013 MHz ``clk_core``
edges (76.86 million reads). At 85.355 pJ a written entry and 66.204 pJ a
read one (the SRAMs' typical Liberty, run power-breakdown-1) with 0.25 mW on
their data, address and enable pins and 0.02 mW of read-data switching,
the three SRAMs take 11.92 mW. A lane then takes 21.28 mW against its goal
of 21.0 mW, and the top 104.76 + 4 x 4.71 = 123.60 mW against 120.0 mW
(row power-goals). The pins' share is that of run power-breakdown-1 and was
not measured again.

``make power-8b10b`` on the release lane read 16.570 mW in 64b/66b and
8.586 mW in 8b/10b at 2.5 Gbaud (the check's total item; that run fails its
period item as before, row power-8b10b-workload). The gearbox, block lock,
descrambler and block decoder take 0.022 mW of it, where run power-8b10b-1
found 0.572 mW of idle registers there beside their clock buffers: the
gearbox's first block now comes from received words, so ``block_valid_q``
stays 0 in an 8b/10b lane and the block path's gates stay shut.

Before and after
----------------

Release 2.2 is run make-signoff-8 (record release-7).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - lane utilization (52.0% planned)
     - 52.67% (153,598 um2 of cells, 6,107 spare)
     - 52.53% (152,540 um2, 6,285 spare; 51.71% without them)
   * - top band use (no target)
     - 54.8%
     - 56.7% (511,530 um2)
   * - top cells below the band, out of a group's reach
     - 818
     - 658
   * - lane power, sign-off (registers, clock tree, other, SRAMs)
     - 16.808 mW (5.036, 2.667, 1.844, 7.260)
     - 16.570 mW (5.121, 2.535, 1.708, 7.206)
   * - top with its four lanes; its own cells
     - 105.475 mW; 38.244 mW
     - 104.763 mW; 38.48 mW
   * - lane setup (slow) / hold
     - +0.786 / +0.034 ns
     - +0.986 / +0.094 ns
   * - top setup / hold
     - +0.860 / +0.097 ns
     - +0.546 / +0.102 ns, setup from deskew's state to a reader's
       ``rd_pop`` through the lost-lock purge
   * - flat across the hierarchy, setup / hold
     - +0.163 / +0.086 ns
     - +0.545 / +0.101 ns
   * - worst recovery / removal over both modes (Reset report)
     - +2.228 / +0.166 ns
     - +1.082 / +0.152 ns, recovery into the event word's reset
       synchronizer from ``hresetn``
   * - ``clk_core`` insertion, skew (slow, flat across partitions)
     - 3.189 to 3.767 ns, 0.578 ns
     - 3.307 to 3.716 ns, 0.409 ns (limits 5.1 and 0.7 ns)
   * - ``rxclk`` insertion, skew (slow, flat)
     - 2.177 to 2.429 ns, 0.247 ns
     - 1.806 to 2.058 ns, 0.250 ns (limits 2.7 and 0.5 ns)
   * - SRAM clock slew (slow, under 0.2 ns)
     - 0.079 ns
     - 0.086 ns
   * - static IR drop, lane / top
     - 0.055% / 0.69%
     - 0.059% / 0.59%
   * - cells, sign-off's count of the synthesized netlists (lane, top)
     - 6,357, 19,985
     - 6,301, 20,204
   * - placed cells, lane / top
     - 9,273 / 29,753
     - 9,083 / 30,753
   * - mutants caught, lane all / control, top all / control
     - 26 / 19, 29 / 19
     - 27 / 19, 29 / 19
   * - coverage, lines / branches, lane and top
     - 100% / 98.76%, 99.35% / 98.71%
     - 100% / 98.77%, 99.36% / 98.73%

Hand-off
--------

``make handoff`` wrote the views of both levels, the spare lists among them,
to ``build/handoff`` of the release checkout (not committed). Checksums
(MD5) of the main views and the spare lists::

   c53893a8ce25c23c8ec87da9c52cc054  lal_lane/lal_lane.gds
   9d28f47caaf3691ac3e4f45922893a63  lal_lane/lal_lane.lef
   1f81587a92c856c93d20c9826b24174f  lal_lane/lal_lane.v
   ee32491cefd5827894dbfd2115900a82  lal_lane/lal_lane.spares.tsv
   653d5c54464d504011599c8442b7bc0f  lal_lane/lal_lane_slow.lib
   f42eb9bbfc6dc270efb9aa6b679c3883  lal_lane/lal_lane_fast.lib
   480c1b5ab8ed0ee8bce6fb997c3232df  lal_lane/lal_lane_typ.lib
   1f177b46f6b2285800811beda76d3871  lal_top/lal_top.gds
   e11f3b398ac8c67e41dc2c7a4f348e68  lal_top/lal_top.lef
   bb7c2d9b4185e8e9b4eeb4ace4ca5230  lal_top/lal_top.v
   8d0f3f5bab5c6c92dfcafa26f22598fe  lal_top/lal_top.spares.tsv

Not checked
-----------

- Density rules in DRC.
- The 658 top cells below the band have no spare within 150 um (row
  spares-below-band).
- The changed units are not proved against Release 2.2; their behaviour
  differs by design, and the lock-step bench now differs at every lane start
  and lost lock.
- The ECO trial was not run on the Release 2.3 lane; its change table names
  cells of the Release 2.2 lane.
