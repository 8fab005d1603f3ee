release-5: Release 2.0, short packets at the line rate, signed off and released
==============================================================================

Release 2.0 is commit 6174aae. It changes the top's read path so that every
back-to-back packet length that the bus can carry at one beat a cycle is
carried at the line rate (the specification, sections Throughput and Read
latency): in a 64b/66b group the readers leave out the skip after a complete
beat with a data byte and a control byte when no group lane read in one of
the two cycles between, and a second rotator step that leaves no packet open
also takes the next merged beat (commit 0992569). ECO 1 of Release 1.2 is
folded into the RTL and bench. The lane's RTL, constraints and layout
scripts are those of Release 1.2, and the top was laid out again from its
committed outline, pins and floorplan rules.

On a clean clone of commit 6174aae beside the project's own folder, with
``build/`` linked to an empty folder and an empty ``HOME``,
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=make-signoff-6`` rebuilt
both levels from synthesis to GDS, ran the sign-off command on ``lal_lane``
and ``lal_top``, and then every project check on the final layouts, ``make
handoff`` included (run make-signoff-6). It took 1 h 39 min, from 13:42 to
15:21. Both layouts, synthesis to GDS, were done by 13:44; the lane's
sign-off took 995 s and the top's 4,661 s, most of it the DRC with the kit's
extra rules. The release bars were then applied to the lane and to the top
one after the other in the same checkout and build::

   check_floorplan: 0 misses, 0 not on the pending list
   check_floorplan_top: 0 misses, 0 not on the pending list
   SIGNOFF PASS lal_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lal_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan shift: all 10 chains PASS
   four-state reset: PASS            (netlists, then the RTL)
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

Both release runs ended by 15:48. ``lock`` compared the locked limits and
passed at both levels. As in earlier releases, the top's release run noted
that the kit's extra DRC rules are not run for a release of over 10,000
cells; its run in make-signoff-6 ran them on the same GDS, with no
violation. ``record``
wrote the figures of both levels to ``runs/signoff.csv`` (committed with
this record, without the rows of ECO 1's configuration, which no longer
exists). The top's sign-off bench ran its twelve runs in Verilator,
``+test=backpressure,pacing`` and ``+test=backlog,linerate`` among them, and
its gate-level simulation repeated them on the netlists, the reset between
the two tests of a pair included (24 of 24 items). Density was not checked.

Before and after
----------------

Release 1.2's top is the ECO'd top of run make-signoff-5 (record release-4).
The lane is the same in both (its Liberty views have the same checksums).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 top (ECO 1)
     - Release 2.0 top
   * - setup, slow corner
     - +0.918 ns, deskew state to a reader's ``rd_pop``
     - +0.728 ns, a reader's slot register to the merge's framing-error
       flop; worst ``rd_pop`` +1.224 ns
   * - hold, fast corner
     - +0.092 ns
     - +0.093 ns (``scan_in[0]`` into lane 0, as before)
   * - flat across the hierarchy, setup / hold
     - +0.919 / +0.101 ns
     - +0.729 / +0.101 ns
   * - worst recovery / removal over both modes (flat)
     - +1.411 / +0.109 ns
     - +1.927 / +0.100 ns (removal in shift mode, fast corner, ``rst_n``
       at the top)
   * - ``clk_core`` insertion, skew (slow, across partitions)
     - 3.011 to 3.364 ns, 0.353 ns
     - 3.019 to 3.297 ns, 0.278 ns
   * - ``rxclk`` insertion, skew (slow)
     - 1.308 to 1.516 ns, 0.204 ns
     - 1.310 to 1.522 ns, 0.204 ns
   * - static IR drop, top
     - 0.58%
     - 0.59%
   * - power, the top with its four lanes (93.7 mW of it in the lanes)
     - 137.597 mW
     - 138.561 mW
   * - top cell area
     - 481,787 um2
     - 479,521 um2
   * - top-own cells, sign-off's count of the synthesized netlist
     - 22,183 (the patched RTL resynthesized)
     - 22,205
   * - top mutants caught, all / control
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20 (the reader's flag at the third skid place
       survives again, row bench-read-skip)
   * - top line / branch coverage
     - 99.3% / 98.5%
     - 99.3% / 98.6%
   * - throughput, workload
     - 590.6 beats per 1,000 cycles
     - 590.6
   * - back-to-back packets carried at the line rate
     - 64b/66b overflows at 15 to 62, 65 to 78, 87 to 94 and 119 to 126
       bytes, among others (runs throughput-trace-1, read-latency-sweep-2)
     - every length of the carried set (run read-latency-sweep-3)

The restart runs on the final netlists took 3 s each, realigned within one
or two align sets. The reset report (generated) names make-signoff-6 and
commit 6174aae.

Hand-off
--------

``make handoff`` wrote the views of both levels into the release
checkout's ``build/handoff`` (not committed). Their checksums::

   8481d635144dc6e45efe791159d5af8e  ./lal_lane/lal_lane.gds
   92a7fb928cf9e0d3598062dcfc0ce9f3  ./lal_lane/lal_lane.lef
   5a48489e7f924f258c2fc30305c1e1ea  ./lal_lane/lal_lane.v
   328e6dcf70a4aa344d137da9289aa1ab  ./lal_lane/lal_lane_slow.lib
   206a0f9bd31a6c1b9a7b8e365035f7b7  ./lal_top/lal_top.gds
   9c791b9dd1cdf2cd5b41cbd1aec10f82  ./lal_top/lal_top.lef
   73029b810a5618cb5f8d6020efeed56d  ./lal_top/lal_top.v
   b65e554a2d97bd44a347de40a8465dfc  ./lal_top/lal_top_slow.lib
   0af37c681d4a1bff6fbe01adea794edf  ./lal_top/lal_top.func.sdc
   214c1d33ff832295c94d150e472c1ea9  ./lal_top/lal_top.slow.spef

``MD5SUMS`` in the folder lists all the others. The lane's GDS differs from
Release 1.2's only as a rebuild does; its abstract, netlist and Liberty view
are the same files.

Bench
-----

Outside sign-off, on the RTL and bench of commit 6174aae in the four-state
simulator: restart, rejoin and join passed seeds 1 to 50 (150 runs); every
other test of the sign-off lists, the two pairs and linerate and pacing on
their own passed seeds 1 to 6, except backpressure; backpressure passed 11
of seeds 1 to 12 and the framing test 39 of seeds 1 to 40. Backpressure seed
3 and framing seed 5 fire the RTL's read-latency assertion at 7 cycles on
beats of packets under 94 data bytes that a dropping sink delayed (row
read_latency). Release 1.2 passed backpressure seeds 1 to 12 and failed
framing seeds 14 and 17 the same way, which now pass. Both stay as listed
misses of the release; sign-off's runs use seed 1, which passes.

``make ci`` passed 9 of 9 steps on a clean clone of commit 6174aae in
17 min 30 s.
