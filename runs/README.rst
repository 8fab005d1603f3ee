Runs
====

Every run that decided something has a record beside this table. Slacks are
at the slow corner with placement parasitics unless a record says otherwise.
Before the clock tree the clocks are ideal, so hold at placement is not a
result and is given only for reference.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `lal_lane-place-1 <lal_lane-place-1.rst>`_
     - lane
     - placement
     - clk_core +1.257, rxclk +2.653
     - 0
     - -0.580 (ideal clocks)
     - 0.100 (global placement)
     - not routed
     - 149,410 um2 of cells and 250,054 um2 of SRAM, 33.8% of 1,180,494 um2
   * - `lal_lane-cts-1 <lal_lane-cts-1.rst>`_
     - lane
     - clock tree
     - +1.437 after repair
     - 0
     - +0.101 after repair
     - not routed
     - not routed
     - as placed, plus tree and hold buffers
   * - `lal_lane-signoff-1 <lal_lane-signoff-1.rst>`_
     - lane
     - final, sign-off groups logic, timing and layout
     - +1.454
     - 0
     - +0.053
     - routed
     - 0 (router), DRC deck not run
     - 155,231 um2 of cells, 34.3%
   * - lal_lane-place-2 (no record: RTL of commit 939803c, same flow)
     - lane
     - placement
     - clk_core +1.285, rxclk +2.387
     - 0
     - not a result (ideal clocks)
     - not read
     - not routed
     - 140,144 um2 of cells and 250,054 um2 of SRAM, 33.1%
   * - `top-place-1 <top-place-1.rst>`_
     - top
     - placement
     - clk_core -0.551, rxclk0 to rxclk3 +1.116 or better, hclk +1.580
     - clk_core -21.223
     - not a result (ideal clocks)
     - 0.099
     - not routed
     - 60.5% of the band's row area
   * - `top-place-2 <top-place-2.rst>`_
     - top
     - placement
     - clk_core +0.948, rxclk0 to rxclk3 +3.437 or better, hclk +1.616
     - 0
     - not a result (ideal clocks)
     - 0.100
     - not routed
     - 59.9% of the band's row area
   * - `lal_lane-place-3 <lal_lane-place-3.rst>`_
     - lane
     - clock tree
     - placement: clk_core +0.567, rxclk +1.940; tree: +0.905
     - 0
     - +0.101 after repair (func), +0.069 (shift)
     - 0.0994 (global placement)
     - not routed
     - 141,204 um2 of cells and 250,054 um2 of SRAM, 50.0% of 781,825 um2
   * - `lal_lane-route-1 <lal_lane-route-1.rst>`_
     - lane
     - global routing, failed
     - as lal_lane-place-3
     - 0
     - as lal_lane-place-3
     - 1,518 tracks on 772 gcell edges
     - not routed
     - as lal_lane-place-3
   * - `top-place-3 <top-place-3.rst>`_
     - top
     - placement
     - clk_core +0.977, rxclk0 to rxclk3 +3.637 or better, hclk +2.009
     - 0
     - not a result (ideal clocks)
     - 0.0997
     - not routed
     - 58.9% of the band's row area
   * - `lal_lane-route-2 <lal_lane-route-2.rst>`_
     - lane
     - final, sign-off slack, electrical and layout groups
     - +1.137 (sign-off, extracted parasitics)
     - 0
     - +0.063 (shift, fast corner)
     - none (global routing)
     - 0 (router), DRC deck not run
     - 147,340 um2 of cells and 250,054 um2 of SRAM, 51.9% of 766,403 um2
   * - `top-place-4 <top-place-4.rst>`_
     - top
     - placement
     - clk_core +1.083, rxclk0 to rxclk3 +3.313 or better, hclk +2.413
     - 0
     - not a result (ideal clocks)
     - 0.0990
     - not routed
     - 45.5% of the band's row area
   * - `top-cts-1 <top-cts-1.rst>`_
     - top
     - clock tree
     - clk_core +1.108, rxclk0 to rxclk3 +2.731 or better, hclk +2.531
     - 0
     - +0.100 (fast corner)
     - not routed
     - not routed
     - as top-place-4, plus 24 trunk buffers, the trees and 558 hold buffers
   * - lal_lane-route-3 (record: top-route-1, north pins kept off the stripes, abstract notched)
     - lane
     - final, sign-off slack, electrical and layout groups
     - +1.186 (sign-off, extracted parasitics)
     - 0
     - +0.060 (fast corner)
     - none (global routing)
     - 0 (router), sign-off DRC and LVS pass
     - 147,050 um2 of cells, 51.8%
   * - `top-route-1 <top-route-1.rst>`_
     - top
     - final, sign-off slack, electrical, clocks and layout groups
     - +0.128 (sign-off, extracted parasitics)
     - 0
     - +0.039 (fast corner)
     - 9 gcell edges over the adjusted capacity, all with free tracks
     - 0 (router), LVS passes, DRC unfinished with 16 minimum-area markers
     - as top-cts-1, plus 2,020 hold buffers at the tree and global routing
   * - `lal_lane-signoff-2 <lal_lane-signoff-2.rst>`_
     - lane
     - whole sign-off run, both modes, every corner: SIGNOFF PASS
     - +1.186 (sign-off, extracted parasitics)
     - 0
     - +0.060 (fast corner)
     - none (global routing)
     - 0 (router), sign-off DRC and LVS pass
     - 147,053 um2 of cells, 51.8%
   * - `top-signoff-1 <top-signoff-1.rst>`_
     - top
     - whole sign-off run, both modes, every corner: open on mutants only
     - +0.639 (sign-off, extracted parasitics)
     - 0
     - +0.052 (fast corner)
     - 5 gcell edges over the adjusted capacity, all with free tracks
     - 0 (router), sign-off DRC (0 violations) and LVS pass
     - 466,664 um2 of the top's own cells
   * - `top-signoff-2 <top-signoff-2.rst>`_
     - top
     - whole sign-off run, both modes, every corner: all but levels (passed alone after the lane's rerun)
     - +0.189 (sign-off, extracted parasitics)
     - 0
     - +0.004 (fast corner)
     - not read
     - 0 (router), sign-off DRC (0 violations) and LVS pass
     - 459,003 um2 of the top's own cells
   * - `gatesim-1 <gatesim-1.rst>`_
     - both
     - check only: scan shift and four-state reset on the final netlists
     -
     -
     -
     -
     -
     -
   * - `layout-checks-1 <layout-checks-1.rst>`_
     - both
     - check only: read-latency stages, utilization, channels
     -
     -
     -
     -
     -
     -
   * - `flat-timing-1 <flat-timing-1.rst>`_
     - flat
     - check only: flat timing, clocks, resets (layout of top-route-1)
     - +0.129
     - 0
     - +0.101
     -
     -
     -
   * - `flat-timing-2 <flat-timing-2.rst>`_
     - flat
     - check only: flat timing, clocks, resets (layout of top-signoff-1)
     - +0.637
     - 0
     - +0.101
     -
     -
     -
   * - `flat-timing-3 <flat-timing-3.rst>`_
     - flat
     - check only: flat timing, clocks, resets (layout of top-signoff-2)
     - +0.189
     - 0
     - +0.101
     -
     -
     -
   * - `lane-edge-drc-1 <lane-edge-drc-1.rst>`_
     - top
     - check only: the kit's deck on windows round the lane edges
     -
     -
     -
     -
     - 0 away from the cut lines
     -
   * - `make-signoff-1 <make-signoff-1.rst>`_
     - both
     - whole make signoff from a clean checkout (RTL before the deskew change): SIGNOFF PASS at both levels, every project check passes
     - lane +1.186, top +0.189
     - 0
     - +0.004 (top, fast corner)
     - not read
     - 0 (sign-off DRC), LVS passes
     - as lal_lane-signoff-2 and top-signoff-2
   * - `make-signoff-2 <make-signoff-2.rst>`_
     - both
     - whole make signoff from a clean checkout on the late-join RTL: SIGNOFF PASS at both levels, every project check passes
     - lane +1.186, top +0.345
     - 0
     - +0.094 (top, fast corner)
     - not read
     - 0 (sign-off DRC), LVS passes
     - lane 147,053 um2 of cells (51.8%), top 469,837 um2 of its own cells
   * - `release-1 <release-1.rst>`_
     - lane
     - release bars on the lane after make-signoff-2: SIGNOFF PASS; the top's release run not made
     - +1.186
     - 0
     - +0.060
     -
     - 0, LVS passes
     - as make-signoff-2
   * - `release-2 <release-2.rst>`_
     - both
     - Release 1.0: whole make signoff (make-signoff-3) from a clean checkout of commit ce97072, then the release bars on each level: SIGNOFF PASS at both, every project check passes
     - lane +1.186, top +0.345
     - 0
     - +0.094 (top, fast corner)
     - not read
     - 0 (sign-off DRC), LVS passes
     - as make-signoff-2
   * - `release-3 <release-3.rst>`_
     - both
     - Release 1.1: whole make signoff (make-signoff-4) from a clean checkout of commit 5afed09, with the read pause and the top's slew limit, then the release bars on each level: SIGNOFF PASS at both, every project check passes
     - lane +1.186, top +0.918
     - 0
     - +0.092 (top, fast corner)
     - not read
     - 0 (sign-off DRC), LVS passes
     - lane as before, top 481,328 um2 of its own cells
   * - `eco1-layout <eco1-layout.rst>`_
     - top
     - layout ECO 1 on the routed top of Release 1.1: 42 cells added on free sites, 23 flop inputs reconnected, 101 nets rerouted, no cell moved; sign-off's groups but bench, DRC and LVS pass on it
     - +0.918 (unchanged)
     - 0
     - +0.092 (fast corner, unchanged)
     - not read
     - 0 (router)
     - top cells 481,787 um2, 432 um2 more
   * - `release-4 <release-4.rst>`_
     - both
     - Release 1.2: whole make signoff (make-signoff-5) from a clean checkout of commit 26634ff, with the frozen levels of Release 1.1 and the ECO level: SIGNOFF PASS at all three levels and every project check passes on the ECO'd layout; then the release bars pass on the lane and the ECO. A first start on commit fc5d445 was stopped during the frozen top's sign-off, because the bench's read pacing rounds made sign-off's C++ build take over half an hour
     - lane +1.186, top +0.918
     - 0
     - +0.092 (top, fast corner)
     - not read
     - 0 (sign-off DRC), LVS passes
     - lane as before, top 481,787 um2 of its own cells
   * - `release-5 <release-5.rst>`_
     - both
     - Release 2.0: whole make signoff (make-signoff-6) from a clean checkout of commit 6174aae, the top laid out again on the changed read path: SIGNOFF PASS at both levels and every project check passes; then the release bars pass on both levels
     - lane +1.186, top +0.728
     - 0
     - +0.093 (top, fast corner)
     - not read
     - 0 (sign-off DRC), LVS passes
     - lane as before, top 479,521 um2 of its own cells
   * - `release-9 <release-9.rst>`_
     - lane and top
     - Release 2.4: whole make signoff (make-signoff-10) from a clean checkout of commit 40adbed, the top laid out again with the register block's event word mended: SIGNOFF PASS at both levels, every project check passes but the utilization check (52.53% against 52.0%, row utilisation-lane); then the release bars pass on both levels
     - lane +0.986, top +0.742, flat +0.684
     - 0
     - lane +0.094, top +0.094, flat +0.094
     - 0
     - clean
     - lane as before, top 516,957 um2 of cells (sign-off's figure)
   * - `irq-reset-1 <irq-reset-1.rst>`_
     - RTL and a trial top
     - interrupt events lost across hresetn in Release 2.3, the mend of the event word's reset, the irqreset test before and after, and a trial top timed with sign-off's timing, slack and crossing groups
     - top +0.742
     -
     - top +0.094
     -
     -
     -
   * - `release-8 <release-8.rst>`_
     - lane and top
     - Release 2.3: whole make signoff (make-signoff-9) from a clean checkout of commit eafa8c0, both levels with the four RTL faults of Release 2.2 mended: SIGNOFF PASS at both levels, every project check passes but the utilization check (52.53% against 52.0%, row utilisation-lane); then the release bars pass on both levels
     - lane +0.986, top +0.546, flat +0.545
     - 0
     - lane +0.094, top +0.102, flat +0.101
     - 0
     - clean
     - lane 152,540 um2 of cells (6,285 of spares), top 520,862 um2 (10,375 of spares)
   * - `rtl-faults-1 <rtl-faults-1.rst>`_
     - RTL and trial layouts
     - the four RTL faults of Release 2.2, their probes and tests before and after the mends, and the trial layouts that found the scan input hold miss and the unreset handshake words
     -
     -
     -
     -
     -
     -
   * - `release-7 <release-7.rst>`_
     - lane and top
     - Release 2.2: whole make signoff (make-signoff-8) from a clean checkout of commit c346758, both levels with spare cells and the lane's area taken back: SIGNOFF PASS at both levels, every project check passes but the utilization check (52.67% against 52.0%, row utilisation-lane); then the release bars pass on both levels
     - lane +0.786, top +0.860, flat +0.163
     - 0
     - lane +0.034, top +0.097, flat +0.086
     - 0
     - clean
     - lane 153,598 um2 of cells (6,107 of spares), top 506,876 um2 (10,375 of spares)
   * - `release-6 <release-6.rst>`_
     - both
     - Release 2.1: whole make signoff (make-signoff-7) from a clean checkout of commit e936d5e, both levels with clock gates: SIGNOFF PASS at both levels, every project check passes but the reset report (four flops designed without a reset), which passes at c6806f8 on the same layouts; then the release bars pass on both levels. A first start on 9273bf5 was stopped after the top's gate-level simulation failed (row R38)
     - lane +1.148, top +0.780
     - 0
     - +0.028 (top, fast corner)
     - not read
     - 0 (sign-off DRC), LVS passes
     - lane 150,544 um2, top 501,910 um2 of its own cells
   * - `restart-netlist-1 <restart-netlist-1.rst>`_
     - flat
     - check only: four-state restart run on the final netlists, three seeds and 83 more runs
     -
     -
     -
     -
     -
     -
   * - `restart-seeds-1 <restart-seeds-1.rst>`_
     - RTL
     - check only: restart and rejoin runs over 50 seeds each, join sweep at 5.15625 Gbaud
     -
     -
     -
     -
     -
     -
   * - `read-latency-sweep-1 <read-latency-sweep-1.rst>`_
     - RTL
     - check only: read latency by packet length, back-to-back, pkt_ready high
     -
     -
     -
     -
     -
     -
   * - `join-late-1 <join-late-1.rst>`_
     - RTL
     - check only: late joins in the join test, 8b/10b and 5.15625 Gbaud, seeds 1 to 12
     -
     -
     -
     -
     -
     -
   * - `read-latency-forming-1 <read-latency-forming-1.rst>`_
     - RTL
     - check only: read pause after a group forms and after holds, join and backlog tests
     -
     -
     -
     -
     -
     -
   * - `regs-mutants-1 <regs-mutants-1.rst>`_
     - RTL
     - check only: the mutant flow's rewrite of the register block, tried again
     -
     -
     -
     -
     -
     -
   * - `throughput-trace-1 <throughput-trace-1.rst>`_
     - RTL
     - check only: read slots and rotator steps of back-to-back short packets at 5.15625 Gbaud, traced cycle by cycle, and a sweep of fixed lengths
     -
     -
     -
     -
     -
     -
   * - `framing-rejoin-1 <framing-rejoin-1.rst>`_
     - RTL
     - bench only: framing errors at lane 3's rejoin traced to the partial-group rules, and the check corrected
     -
     -
     -
     -
     -
     -
   * - `empty-beat-mutants-1 <empty-beat-mutants-1.rst>`_
     - RTL
     - bench only: the two hand-made rotator mutants, one killed by a new round, one equivalent
     -
     -
     -
     -
     -
     -
   * - `pacing-probes-1 <pacing-probes-1.rst>`_
     - RTL
     - bench only: the pacing test and the deskew mutant it kills, the read-latency assertion under a periodic sink (silent), and the throughput margin of 33 to 38-byte packets under a random sink (full from 4% of sink low cycles)
     -
     -
     -
     -
     -
     -
   * - `bench-pairs-1 <bench-pairs-1.rst>`_
     - RTL
     - bench only: pacing and linerate as the second test of two top runs (backpressure,pacing and backlog,linerate), each failing on a deskew copy that its test kills, and the top's mutants (28 of 30, 19 of 20) and coverage
     -
     -
     -
     -
     -
     -
   * - `check_floorplan-bad-input <check_floorplan-bad-input.rst>`_
     - lane
     - check only
     -
     -
     -
     -
     -
     -
   * - `lal_lane-stage-checks <lal_lane-stage-checks.rst>`_
     - lane
     - check only
     -
     -
     -
     -
     -
     -
   * - `read-latency-sweep-2 <read-latency-sweep-2.rst>`_
     - RTL
     - check only: throughput and read latency by packet length, back-to-back, pkt_ready high; 64b/66b from 15 to 63 data bytes overflows
     -
     -
     -
     -
     -
     -
   * - `top-relay-1 <top-relay-1.rst>`_
     - top
     - scratch layout of the changed RTL: the fused step's condition moved into a flop, worst path in the merge's framing
     -
     -
     -
     -
     -
     -
   * - `read-latency-sweep-3 <read-latency-sweep-3.rst>`_
     - RTL
     - check only: the same on the Release 2.0 read path; every carried length is read at the line rate, and no worst latency has grown
     -
     -
     -
     -
     -
     -
   * - `power-breakdown-1 <power-breakdown-1.rst>`_
     - lane and top
     - measurement only: sign-off's power of the Release 2.0 layouts by unit (lane 23.428 mW, top's own cells 44.847 mW), the SRAMs from their Liberty (11.97 mW a lane against sign-off's 7.26 mW), and what clock gating can give
     -
     -
     -
     -
     -
     -
   * - `lockstep-1 <lockstep-1.rst>`_
     - RTL
     - bench only: the RTL with the applied configuration's clock gate against Release 2.0 in lock-step under the top's twelve bench runs, seeds 1 to 3: no difference in 36 runs; backpressure,pacing seed 3 fails the bench in both copies (the listed read_latency miss); five bad inputs each stopped at their first difference
     -
     -
     -
     -
     -
     -
   * - `top-gating-1 <top-gating-1.rst>`_
     - top
     - routed, three runs of the clock tree step with the gates: gates as tap registers (port-register skew 0.662 ns, fails), feeds one level above the taps (skew 0.971 ns, fails), feeds and balancing (skew 0.280 ns, flat 0.334 ns)
     - +0.568 (third run)
     - 0
     - +0.056 (fast)
     - not read
     - not run
     - as placed
   * - `lockstep-2 <lockstep-2.rst>`_
     - RTL
     - bench and proofs: Release 2.2's lane without the hold paths behind the descrambler's and writer's gates against Release 2.1; no lock-step difference in 36 runs, 36 random starts pass, hold assertions fire on their bad inputs where the lock-step sees nothing, the five top units proved and the two lane units not, bench seeds and sign-off's bench, mutants and coverage as in Release 2.1
     -
     -
     -
     -
     -
     -

   * - `area-breakdown-1 <area-breakdown-1.rst>`_
     - lane and top
     - measurement only: standard-cell area of the Release 2.1 layouts by kind and unit, synthesized beside final, Release 2.0 against 2.1 in the lane (+3,486 um2), the repair's share by stage, and what a plan could take back
     -
     -
     -
     -
     -
     - lane 150,534 um2 of cells (52.27%), top 501,910 um2
   * - `eco-trial-1 <eco-trial-1.rst>`_
     - lane
     - ECO stage on the routed lane of the Release 2.2 release run, metal only: two spare inverters cut into one register's D net, renamed, rerouted on 5 nets; sign-off's frozen and timing groups pass
     - setup +0.786 (unchanged)
     - 0
     - +0.034 (unchanged, shift, fast)
     -
     - router 0
     - 0 cells added, removed or moved
   * - `power-8b10b-1 <power-8b10b-1.rst>`_
     - lane
     - measurement only: sign-off's power check on the Release 2.1 lane in 8b/10b at 2.5 Gbaud (the rotator test windowed to its 8b/10b part) beside 64b/66b; the 8b/10b run's period item fails, since the test ends in 64b/66b
     -
     -
     -
     -
     -
     - 9.36 mW in 8b/10b, 16.75 mW in 64b/66b
   * - `lane-area-1 <lane-area-1.rst>`_
     - lane
     - three attempts on the lane's area for Release 2.2: shared SRAM tie cells (the router puts them back), placement without kept buffers (1,385 um2 more), hold paths of two gated register groups, hold margin by endpoint and downsizing (kept)
     -
     -
     -
     -
     -
     - 150,533 -> 146,302 um2 at global routing; candidate with spares 152,518 um2 (52.53%)

Cell counts
-----------

After synthesis, the lane in runs lal_lane-place-1 (first) and
lal_lane-route-2 (current RTL), the top in runs top-place-1 (first, with a
stand-in for the deskew controller) and top-signoff-2 (current RTL, with the
read pacing of row R8 and the routed lane's timing views):

.. list-table::
   :header-rows: 1

   * - Level
     - First
     - Current
     - Planned (corrected)
     - First estimate
   * - ``lal_lane``
     - 6,725 (1,411 registers)
     - 6,552 (1,273 registers)
     - about 6,700
     - 15,000
   * - ``lal_top`` own, ``ROT_POSITIONS`` = 32
     - 21,034 (3,662 registers)
     - 22,595 (sign-off's count, make-signoff-4, with the late join and the read pause)
     - about 22,000
     - 15,000
   * - whole design (four lanes and the top)
     - 47,934
     - 48,791
     - about 48,000
     - 75,000
