release-4: Release 1.2, layout ECO 1 on the top, signed off and released
=========================================================================

Release 1.2 is commit 26634ff. It keeps both levels of Release 1.1 (commit
5afed09) as they were and adds layout ECO 1 on the routed top: a write to
``GROUP`` clears the framing error count (run eco1-layout). The bench of the
release is the frozen bench with the patches of ``eco/series``: the
``GROUP`` clear checks, the tests that settle the outcomes the interface
specification had marked as proposed, a fix of the reference model for
short first beats, and read pacing rounds that catch the reader mutant that
survived Releases 1.0 and 1.1.

On a clean clone of commit 26634ff beside the project's own folder, with
``build/`` linked to an empty folder and an empty ``HOME``,
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=make-signoff-5`` rebuilt
both frozen levels from synthesis to GDS, made the ECO on the routed top,
ran the sign-off command on ``lal_lane``, ``lal_top`` and ``lal_top_eco1``,
and then every project check on the ECO'd layout, ``make handoff`` included
(run make-signoff-5). It took 2 h 38 min, from 08:10 to 10:48, of which the
top's and the ECO's DRC with the kit's extra rules took 68 and 76 minutes.
The release bars were then applied to the lane and to the ECO's
configuration side by side in the same checkout and build, and both ended by
11:03::

   check_floorplan: 0 misses, 0 not on the pending list
   check_floorplan_top: 0 misses, 0 not on the pending list      (frozen top)
   check_floorplan_top: 0 misses, 0 not on the pending list      (ECO'd top)
   SIGNOFF PASS lal_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lal_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS lal_top-eco1: 31 passed; not applicable: rebuilt, faults, record
   scan shift: all 10 chains PASS
   four-state reset: PASS            (netlists, then the patched RTL)
   restart netlist: PASS             (seeds 1, 2 and 3)
   check_read_latency: 0 misses
   check_utilisation: 0 misses
   flat timing: PASS
   clock report: PASS
   reset report: PASS
   0 failed

   signoff run signoff/lal_lane.toml --release --out build/signoff/release-lal_lane
   SIGNOFF PASS lal_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/lal_top_eco1.toml --release --out build/signoff/release-lal_top_eco1
   SIGNOFF PASS lal_top-eco1: 32 passed; not applicable: rebuilt, faults

``lock`` compared the locked limits and passed at every level, the ECO's
configuration included. ``frozen`` compared the ECO'd top with the routed
top of Release 1.1 that the same run had built, and its goals passed: 42
cells added (at most 65), 0 removed (at most 76), 0 moved, 0 resized and
101 nets rerouted (at most 130). ``equiv`` proved the ECO's netlist against
the patched RTL resynthesized. ``record`` compared the figures with the
``runs/signoff.csv`` that make-signoff-5 wrote (committed with this
record). As before, the release run of the ECO'd top noted that the kit's
extra DRC rules are not run for a release of over 10,000 cells; its run in
make-signoff-5 ran them on the same GDS, with no violation. Density was not
checked.

Before and after the ECO
------------------------

Both tops are from make-signoff-5: ``lal_top`` is Release 1.1's top rebuilt
from the frozen files, ``lal_top-eco1`` the same layout after the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 top
     - Release 1.2 top (ECO 1)
   * - setup, slow corner
     - +0.918 ns
     - +0.918 ns
   * - hold, fast corner
     - +0.092 ns
     - +0.092 ns
   * - flat across the hierarchy, setup / hold
     - +0.919 / +0.101 ns (make-signoff-4)
     - +0.919 / +0.101 ns
   * - worst recovery / removal over both modes (flat)
     - +1.411 / +0.109 ns (make-signoff-4)
     - +1.411 / +0.109 ns (removal in shift mode, fast corner)
   * - ``hresetn`` removal, fast corner
     - +0.143 ns
     - +0.144 ns
   * - ``clk_core`` insertion, skew (slow, across partitions)
     - 3.011 to 3.364 ns, 0.353 ns
     - 3.011 to 3.364 ns, 0.353 ns
   * - ``rxclk`` insertion (slow)
     - 1.308 to 1.516 ns
     - 1.308 to 1.516 ns
   * - static IR drop, top
     - 0.58%
     - 0.58%
   * - power, the top with its four lanes (sign-off's power_mw; the lanes
       count as macros, 93.7 mW of it)
     - 137.596 mW
     - 137.597 mW
   * - top cell area
     - 481,355 um2
     - 481,787 um2
   * - top-own cells, sign-off's count of the synthesized netlist
     - 22,595
     - 22,183 for the patched RTL resynthesized; the layout holds Release 1.1's cells and 42 more
   * - top mutants caught, all / control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - top line / branch coverage
     - 99.3% / 98.4%
     - 99.3% / 98.5%
   * - throughput, workload
     - 590.6 beats per 1,000 cycles
     - 590.6

The restart runs on the final netlists took 4 s each and gave the same
cycles and bytes as Release 1.1 (15,151 / 16,645 / 14,515 core cycles and
102,782 / 123,418 / 98,019 bytes), realigned within one or two align sets.
The reset report (generated) names make-signoff-5 and commit 26634ff. It
differs from Release 1.1's only in the ``hresetn`` tree of the top, which the
ECO's new loads on ``hclk`` nets moved by up to 2 ps.

Hand-off
--------

``make handoff`` wrote the views of the lane and of the ECO'd top into the
release checkout's ``build/handoff`` (not committed). Their checksums::

   d6641b360fb569edf90df6863da7b356  ./lal_lane/lal_lane.gds
   92a7fb928cf9e0d3598062dcfc0ce9f3  ./lal_lane/lal_lane.lef
   5a48489e7f924f258c2fc30305c1e1ea  ./lal_lane/lal_lane.v
   328e6dcf70a4aa344d137da9289aa1ab  ./lal_lane/lal_lane_slow.lib
   62b3795c3b5aecc050639d5e0d71831b  ./lal_top/lal_top.gds
   57453a4956330c5de2bee9f754b32bb3  ./lal_top/lal_top.lef
   9aa876db92a880a77fb7b7a23bec3e3e  ./lal_top/lal_top.v
   c3f7a2856496a321ec9b4fd3301c0246  ./lal_top/lal_top_slow.lib
   00d32a1a29eaab28d8a80315d664723e  ./lal_top/lal_top.func.sdc
   bbdef403ddc77fa5d6e7b829572650c2  ./lal_top/lal_top.slow.spef

``MD5SUMS`` in the folder lists all 31 other files.

Bench
-----

Sign-off's bench at the ECO level ran its twelve tests on the patched copy
in Verilator and passed 20 of 20 items. Outside sign-off, the
four-state simulator passed all twelve tests on seeds 1 to 6 on the patched
copy. The framing test passed 35 of 40 seeds: seeds 14 and 17 fire the RTL's
read-latency assertion on short packets under a random sink (row
read_latency), and seeds 20, 31 and 34 fail a rejoin check that counts
framing errors, as on the frozen bench (row bench-framing-rejoin, not
diagnosed). Both stay as listed misses of the release.

A first start of this run, on commit fc5d445, was stopped during the frozen
top's sign-off: a scratch run of the ECO's bench had shown the read pacing
rounds taking sign-off's C++ build over half an hour (a fork inside the
round made Verilator inline the whole bench into one function). The rounds
were changed to sample the bus in a process of the module (commit 26634ff),
with the same check and the same failing lines on the reader mutant, and the
run was started again from an empty build folder.

``make ci`` passed 10 of 10 steps on a clean clone of commit 26634ff in
16 min 9 s, with the new step that runs lock, design and bench of the ECO's
configuration on the patched copy.
