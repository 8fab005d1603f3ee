release-6: Release 2.1, power recovery by clock gating, signed off and released
================================================================================

Release 2.1 is commit c6806f8, whose design is that of commit e936d5e
on which the release run was made. It puts clock gates into the RTL of both
levels on the register groups that hold their value in most cycles of the
workload, each gate opening on its registers' own load condition of
Release 2.0, so that no output changes in any cycle (the specification,
section Power, subsection Clock gating; rows R29 to R38 of the Design
review). The top's clock tree step hangs the gates one level above the taps
and balances their registers against the free ones (run top-gating-1). The
bench, constraints, outlines, pins and floorplan rules are those of
Release 2.0.

Runs
----

The first start of the release run, on commit 9273bf5, was stopped during
the top's DRC: sign-off's gate-level simulation of the top had failed all 24
runs (row R38). From random start states a receive reset net that is
already low gives the lane's flops no reset edge, and behind a gate that
stayed shut through the reset the block lock kept a random lock state, so
lane 1 counted 31 code errors after the workload; the new gating assertions
also judged the random states before the resets had spread. Commit e936d5e
opens those gates from the reset until the first edge after it, keeps the
registers' load conditions behind them and keeps the merge's framing state
on the free clock. ``make bench-random-start`` (the top's bench list from
three random starts in two states) failed 5 of 9 workload, framing and
restart runs on the RTL before the fix and passes all 36 after it, and
sign-off's gate-level simulation of both levels passed 24 of 24 on a layout
of the fixed RTL before the release run was started again.

On a clean clone of commit e936d5e beside the project's own folder, with
``build/`` linked to an empty folder and an empty ``HOME``,
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN=make-signoff-7`` rebuilt
both levels from synthesis to GDS, ran the sign-off command on ``lal_lane``
and ``lal_top``, and then every project check on the final layouts, the
clock gate report and ``make handoff`` included (run make-signoff-7). It
took 1 h 19 min (4,730 s). The release bars were then applied to the lane and to the
top one after the other in the same checkout and build::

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
   reset report: FAIL
     func slow u_lane0/u_control.rx_coding_q$_DFFE_PP_/RESET_B: no recovery check
     ...
   clock gates: 23, driving 899 clock pins
   clock gates: 70, driving 2994 clock pins
   1 failed

   signoff run signoff/lal_lane.toml --release --out build/signoff/release-lal_lane
   SIGNOFF PASS lal_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/lal_top.toml --release --out build/signoff/release-lal_top
   SIGNOFF PASS lal_top: 31 passed; not applicable: frozen, rebuilt, faults

The reset report failed on the four ``rx_coding_q`` flops, the only
registers designed without a reset (their reset pins are tied off), which
its script counted as reset pins with no recovery check. Commit c6806f8
names such registers in the report's make rules and leaves them out, each
name required to match a register whose reset pin is tied off, so that any
other tied-off reset pin still fails; a name that matches nothing and a
listed register whose reset is not tied off were each seen to stop the
report. Run again at c6806f8 on the same layouts, the reset report passed,
and ``doc/reset_report.rst`` is that run's. Release 2.1 is therefore commit
c6806f8: its RTL, constraints, layout scripts and sign-off configurations
are those of e936d5e, and between the two only records, documents, the
reset report's script and probe targets changed.

The release runs took 752 s for the lane and 806 s for the top. As in
earlier releases, the top's release run noted that the kit's extra DRC
rules are not run for a release of over 10,000 cells; its run in
make-signoff-7 ran them on the same GDS, with no violation. ``lock``
compared the locked limits and the locked bench and passed at both levels. ``record`` wrote the figures of both levels to
``runs/signoff.csv`` (committed with this record). The power goals of the
project's configurations (lane at most 21.0 mW, top with its four lanes at
most 120.0 mW) were judged in both runs. Density was not checked.

Before and after
----------------

Release 2.0 is run make-signoff-6 (record release-5) and the breakdown of
its layouts in run power-breakdown-1. Power is sign-off's figure on the
workload at the typical corner; the top's figure adds four lanes at the
lane's own figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - lane power (internal, switching, leakage)
     - 23.428 mW (18.548, 4.878, 0.002)
     - 16.753 mW (13.373, 3.378, 0.002)
   * - lane power by kind: registers, clock tree, other cells, SRAMs
     - 9.999, 2.910, 3.261, 7.258 mW
     - 5.126, 2.296, 2.066, 7.265 mW
   * - top's own power (internal and switching of the top's own cells)
     - 44.847 mW
     - 38.642 mW
   * - top's own power by kind: registers, clock tree, other cells
     - 24.004, 9.176, 11.667 mW
     - 17.716, 11.454, 9.471 mW
   * - top with its four lanes (goal at most 120.0 mW)
     - 138.561 mW
     - 105.653 mW
   * - lane setup (slow) / hold (fast, shift)
     - +1.186 / +0.060 ns
     - +1.148 / +0.045 ns
   * - top setup (slow) / hold (fast)
     - +0.728 / +0.093 ns
     - +0.780 / +0.028 ns, setup from a lane's ``sts_coding`` to the
       deskew's group request
   * - flat across the hierarchy, setup / hold
     - +0.729 / +0.101 ns
     - +0.376 / +0.107 ns, setup from ``rx_data0`` to lane 0's front end
       (the ``rxclk`` insertion grew)
   * - worst recovery / removal over both modes (Reset report)
     - +1.927 / +0.100 ns
     - +1.407 / +0.133 ns (recovery of the top's core reset, slow;
       removal of ``hresetn``, fast)
   * - gating checks (enable setup and hold at every gate)
     - one gate a lane, 22 at the top (inferred)
     - in sign-off's slack at both corners in both modes, passed
   * - ``clk_core`` insertion, skew (slow, flat across partitions)
     - 3.019 to 3.297 ns, 0.278 ns
     - 3.249 to 3.784 ns, 0.535 ns (the top alone 0.339 ns)
   * - ``rxclk`` insertion, skew (slow, flat)
     - 1.310 to 1.522 ns, 0.204 ns
     - 2.089 to 2.405 ns, 0.307 ns
   * - SRAM clock slew (slow, DR9, under 0.2 ns)
     - 0.087 ns
     - 0.080 ns
   * - static IR drop, lane / top
     - 0.07% / 0.59%
     - 0.06% / 0.65%
   * - cells, sign-off's count of the synthesized netlists (lane, top)
     - 6,549, 22,205
     - 6,737, 19,988
   * - cell area, lane / top
     - 147,053 / 479,521 um2
     - 150,544 / 501,910 um2
   * - clock gates, lane / top
     - 1 / 22, inferred by synthesis
     - 23 / 70, all RTL instances
   * - mutants caught, lane all / control, top all / control
     - 26 / 17, 28 / 19
     - 26 / 19, 29 / 19
   * - coverage, lines / branches, lane and top
     - 100% / 98.6%, 99.3% / 98.6%
     - 100% / 98.8%, 99.3% / 98.7% (lane writer's unreachable branch
       excluded, row coverage-writer-pending)
   * - throughput, workload
     - 590.6 beats per 1,000 cycles
     - 590.6

Power by unit of the lane
-------------------------

From ``make power-breakdown`` on each release's sign-off run of the lane.
Registers keep their unit's name; the other cells lost their hierarchy in
the flat netlist and are given by kind.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.0 (mW)
     - Release 2.1 (mW)
   * - SRAMs (three)
     - 7.258
     - 7.265
   * - 8b/10b path registers (comma aligner, decoder, set detector, byte
       packer; 470 flops)
     - 3.959
     - 0.020
   * - front end (120 flops, free)
     - 1.196
     - 1.197
   * - read port (154 flops, free)
     - 0.972
     - 1.043
   * - descrambler (125 flops)
     - 0.933
     - 0.739
   * - writer (190 flops)
     - 1.368
     - 0.673
   * - gearbox (74 flops)
     - 0.582
     - 0.580
   * - block decoder (74 flops)
     - 0.553
     - 0.448
   * - lane control and block lock
     - 0.436
     - 0.425
   * - clock tree and gates
     - 2.910
     - 2.296
   * - other cells (logic, repair and hold buffers)
     - 3.261
     - 2.066

In a 64b/66b lane the 8b/10b path now takes 0.020 mW (leakage and the
gates' own clock pins), where Release 2.0 clocked its 470 flops in every
cycle and let its logic toggle on the SerDes word. The SRAMs' figure is
sign-off's; their typical Liberty at the workload's access rates gives
11.97 mW (row power-sram), with which a lane would take about 21.5 mW,
over its 21.0 mW goal; the goal is judged on sign-off's figure, as the
configuration states.

Power by unit of the top
------------------------

The same for the top's own cells (the four lanes are counted from the
lane's own run and are not in the top's table).

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.0 (mW)
     - Release 2.1 (mW)
   * - readers (four, 1,212 flops)
     - 7.914
     - 5.165
   * - rotator (782 flops)
     - 5.204
     - 3.865
   * - output (584 flops)
     - 4.186
     - 3.052
   * - merge (420 flops)
     - 2.861
     - 2.135
   * - register block (561 flops)
     - 2.567
     - 2.215
   * - deskew, sequencers and core reset
     - 1.273
     - 1.284
   * - clock tree and gates
     - 9.176
     - 11.454
   * - other cells (logic, repair, hold and port buffers)
     - 11.667
     - 9.471

The gated registers dropped from 22.7 to 16.4 mW, the logic by 2.2 mW as the
hold multiplexers went, but the clock tree grew by 2.3 mW: the gates' feed
buffers, the buffers that balance the gated registers against the free ones
(246 in this layout, against 148 to 156 in the scratch layouts of run
top-gating-1) and the trees behind 70 gates. The top's own cells therefore
take 38.6 mW, above the plan's estimate of about 36 mW, while the top with
its four lanes meets its 120.0 mW goal with 14.3 mW to spare.


Clock gates in the final layouts
--------------------------------

``make clock-gates`` on the layouts of make-signoff-7, slow corner, with the
layout flow's nominal extraction:

::

   lane: 23 gates, 899 clock pins, at most 64 a gate; each gate and its own tree add 0.33 to 0.63 ns
         (mean 0.46 ns); the gated registers are clocked 1.25 to 2.28 ns after the lane's clock pins
   top:  70 gates (64 on clk_core, 6 on hclk), 2,994 clock pins, at most 64 a gate; each gate and its
         own tree add 0.27 to 1.16 ns (mean 0.66 ns)

The top's ``clk_core`` gates sit among their registers in the band, the
register block's beside the AHB pins at the west end. The balancing step
put 246 buffers and delay cells ahead of the 64 ``clk_core`` gates, which
brought each gate's registers to within -0.08 to +0.02 ns of the free
registers' mean (3.41 ns with placement parasitics); the routed figures are
the clock report's above.

Hand-off
--------

``make handoff`` wrote the views of both levels into the release
checkout's ``build/handoff`` (not committed). Their checksums::

   757313e0cdd5d7814339c9f7811b33a6  ./lal_lane/lal_lane.gds
   3ea9b569a7855eb7a5d0f023d428ef6a  ./lal_lane/lal_lane.lef
   65cf3bde520a0333a617f4c2f84f2963  ./lal_lane/lal_lane.v
   82a518b4f8002e8cbdeab44f856f9ee7  ./lal_lane/lal_lane_slow.lib
   602df0e1f094135216d0f29ab32e705a  ./lal_top/lal_top.gds
   0cb665b6c170ebfae62eb37f0b470c16  ./lal_top/lal_top.lef
   3210798c843febd169be13abd4b29438  ./lal_top/lal_top.v
   13fc08f8fb51a37d229a45d71ffe7239  ./lal_top/lal_top_slow.lib
   e6ea145ec54e4a07880442790b41cf64  ./lal_top/lal_top.func.sdc
   5b650a635d23c128679bac0209cca905  ./lal_top/lal_top.slow.spef

``MD5SUMS`` in the folder lists all the others.

Bench
-----

Outside sign-off, on the RTL and bench of commit 4498adf (the RTL of
e936d5e) in the four-state simulator: restart, rejoin and join passed
seeds 1 to 50 (150 runs); workload, resets, codings, pacing, errors,
registers, rotator, backlog and linerate passed seeds 1 to 6;
backpressure passed 11 of seeds 1 to 12 and framing 39 of seeds 1 to 40.
Backpressure seed 3 and framing seed 5 fire the RTL's read-latency
assertion, as on Release 2.0 (row read_latency). The lock-step against
Release 2.0 found no difference in the 36 runs of the top's bench list
(run lockstep-1), the five gated top units are proved equal to their
Release 2.0 RTL (``make prove-units``), and the 36 runs from random starts
pass (``make bench-random-start``).

``make ci`` passed 10 of 10 steps on a clean clone of commit e936d5e with
an empty ``HOME`` in 1,034 s.

Not checked
-----------

The power of an 8b/10b lane, where the 64b/66b path is the one that is
gated, was not measured: sign-off's workload runs every lane in 64b/66b.
The SRAMs' power is sign-off's figure (row power-sram). Glitch power is
left out, since the activity comes from a run without delays. The case of
row R31 cannot arise in zero-delay simulation (row bench-coding-race).
