top-signoff-2: the whole sign-off run of the top with the read pacing of R8
===========================================================================

The RTL change for row R8 of the design review (the group lanes skip their
third read after a complete group beat that can need a second rotator step)
was synthesized, and the top was routed again from its synthesis on the
same floorplan and flow as run top-signoff-1. The sign-off command ran every
check on it in both modes at every corner (``signoff run
signoff/lal_top.toml --record``, from a clean checkout of commit b82baeb).

Every check passed but ``levels``::

   FAIL  levels  fail lal_lane: build/signoff/s3-lane-full/report.json says PASS, but changed since:
                 rtl/top/lal_deskew.sv, rtl/top/lal_reader.sv, rtl/top/lal_rotator.sv, rtl/top/lal_top.sv

The lane is tested where it stands, through the top's bench, so its design
description lists the top's RTL, and the lane's own run predated the change.
The lane was then run whole again on the new RTL (SIGNOFF PASS, commit
0b95dd1, same lane layout), and the top's ``levels`` check, run alone
(``--only levels``), passed. The top's other checks were not repeated, so no
single whole run of the top has given SIGNOFF PASS on this RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-1
     - top-signoff-2
   * - setup slack, functional mode, slow / typical / fast
     - +0.639 / +2.053 / +2.467 ns
     - +0.189 / +2.066 / +2.460 ns
   * - hold slack, worst over modes and corners
     - +0.052 ns
     - +0.004 ns (fast corner)
   * - ``clk_core`` mean latency, skew, port registers, clock slew
     - 3.28 ns, 0.47 ns, 0.25 ns, 56 ps
     - 3.24 ns, 0.40 ns, 0.22 ns, 56 ps
   * - power with the workload, static IR drop (VDD, VSS)
     - 135.9 mW, 0.45%, 0.61%
     - 135.7 mW, 0.43%, 0.62%
   * - coverage, lines and branches
     - 99.1%, 98.1%
     - 99.3%, 98.3%
   * - mutants caught, all modules and control logic
     - 25 of 30, 15 of 20
     - 27 of 30, 18 of 20 (90%, 90%)
   * - cells after synthesis, placed, cell area
     - 21,015, 27,320, 466,664 um2
     - 21,795, 26,973, 459,003 um2
   * - router violations, DRC violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - wire
     - 1,882,997 um
     - 1,937,456 um, 222,936 vias

Setup fell by 0.45 ns. The worst path after synthesis runs inside the
rotator, and the new pacing adds a path from every reader's count to every
reader's ``rd_pop`` across the band. Hold at the top alone is 4 ps, on the
scan input into lane 0, and reads +0.101 ns flat (run flat-timing-3). The
mutant draw is made afresh on the changed RTL, so its figures move. Density
was not checked.

.. image:: top-signoff-2.png
