lal_lane-signoff-1: first sign-off groups on the routed lane
=============================================================

The lane of run lal_lane-place-1 (RTL of commit 10d3e80, flow of commit
bc6a488) was taken on through the tree, routing and the final stage of the
stock flow, and the sign-off command ran its logic, timing and layout groups
on it. The design description did not yet list the lane's RTL files, so the
run used a scratch copy of it that did; that copy is not part of the project.
The bench, DRC and LVS were not run, and power and IR drop could not run
without a bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, functional mode, slow / typical / fast
     - +1.454 / +2.674 / +3.239 ns
   * - hold slack, worst over modes and corners
     - +0.053 ns (shift, fast corner)
   * - clock latency and skew
     - 1.318 ns, 0.162 ns; port registers within 0.093 ns of the mean
   * - largest clock slew at a register
     - 52 ps
   * - router violations, antennas
     - 0, 0
   * - utilisation
     - 34.3%
   * - wire length
     - 516,186 um on Metal2 to Metal5, none above

Every check that ran passed but one::

   FAIL  slack        41 of 42 items passed, 193 s
           fail recovery/shift/slow_1p08V_125C: -1.7424 ns (at least 0), rst_n to u_comma_align.hit_q[20]$_DFF_PP0_/RESET_B; 1006 of 1411 endpoints miss, by 597.1 ns in all

In the shift mode ``rst_n`` carried an input delay on both clocks. A path
launched by its ``clk_core`` delay into an ``rxclk`` flop is a crossing, so the
7.5 ns bound between the clocks applied to it: 3.0 ns of input delay and 6.2
ns through the bypass multiplexer and the reset tree arrived at 9.24 ns.
Against its own clock the same path had 30 ns to spare. Two other forms were
tried and dropped. A false path through ``rst_n`` between the clocks took the
bound away, which the constrained check refuses. Bounds that start at the
register clock pins of each clock also covered paths from the SRAMs inside
one clock, which would need a proof.

The fix holds ``rst_n`` at 1 by case analysis in the shift mode, because the
tester keeps the reset released while the chains shift and pulses it only
with the clocks stopped. The reset tree is then timed in neither scan clock,
and its recovery and removal are checked in the functional mode alone, where
``rst_n`` is asynchronous and enters the synchronizers.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - slack
     - 41 of 42, recovery in shift -1.742 ns
     - 39 of 39 (no reset paths in shift)
   * - constrained, sdc, exceptions, crossings
     - pass
     - pass

The "after" run covered slack, sdc, constrained, exceptions and crossings
only, on the same layout.
