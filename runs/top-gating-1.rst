top-gating-1: the top's clock tree with the clock gates
========================================================

The gated RTL (64 clock gates on ``clk_core`` and 6 on ``hclk`` at the top,
23 in each lane) was laid out three times in the project's own work tree,
from the committed floorplan, pins and placement rules, on the gated lane
(commit aed53e9 onwards; the lane's own layout and sign-off are given under
Lane below). Each top run was judged with sign-off's slack, clocks,
electrical and power checks on the routed top and with the project's clock
report (``make flat-clocks``, the specification's limits of 5.1 ns
insertion and 0.7 ns skew across partitions), and ``make clock-gates`` gave
where each gate sits and what its registers see. Only the clock tree step
changed between the runs.

First run: gates as registers of the taps
-----------------------------------------

The clock tree step listed each gate's output net for a tree of its own, as
it did for the register block's gates of Release 2.0, and left the gates
themselves among the sinks of the four ``clk_core`` taps. The tree builder
then clocked every gate like a register, at the taps' leaf level (about
3.28 ns), and added the gate and its own tree on top: 0.3 to 1.15 ns, 0.69 ns
on average over the 70 gates, so gated registers arrived at up to 4.4 ns
while the free ones stayed near 3.2 ns.

::

   FAIL  clocks       15 of 16 items passed
        fail port_skew/func/slow_1p08V_125C/clk_core: 0.66216 ns (at most 0.5),
        u_rotator.start_mask_q[23]$_DFFE_PP1P_/CLK at 3.214, mean 3.876; 131 of 294 port registers over

The gated output register (``pkt_data``, ``pkt_be``, ``pkt_sop``) pulled the
port registers' mean up to 3.876 ns. Slack passed (setup +0.614 ns, hold
+0.066 ns).

Second run: a feed one level above the taps
-------------------------------------------

The clock trunk script now gives each group of up to eight gates, sorted
along the band under their tap, a feed buffer driven from the net ahead of
the tap's last leg buffer (2.03 ns), placed among its gates, and moves the
gates' clock pins onto it; the feed nets get no tree of their own. The gates
were then clocked at 2.2 to 2.4 ns. Sign-off's clocks check passed, but the
project's clock report did not:

::

   top   slow   clk_core   3631   2.403   2.981   3.375   0.971     3.543  insertion 5.10, skew 0.70
   clock report: FAIL
     top slow clk_core: skew 0.971 ns over 0.7 ns

The gated trees differ in depth: a gate with a few registers beside it adds
0.3 ns, a 64-bit slice of the previous beat or the output register spread
along the band adds up to 1.16 ns. The early end was the register block's
core side and the readers' slots (2.4 to 2.8 ns), the late end the
rotator's previous beat (3.35 to 3.38 ns).

Third run: balancing after the tree
-----------------------------------

A step after the tree (``flow/lal_top/gate_balance.tcl``, before timing
repair) measures, with placement parasitics, the mean arrival of each
``clk_core`` gate's registers against the mean of the top's free registers
and puts one buffer ahead of each gate still more than 0.08 ns early
(a delay cell where it is over 0.3 ns early), for at most six rounds::

   [INFO FLW-0913] clock gate feeds: 10
   [INFO FLW-0914] gate balance round 1: free registers at 3.409 ns, 57 gates early
   [INFO FLW-0914] gate balance round 6: free registers at 3.409 ns, 0 gates early
   [INFO FLW-0915] gate balance: 156 buffers ahead of 64 gates, gated registers -0.079 to 0.181 ns from the free ones

(the figures of the committed RTL; the run judged here, one commit earlier
with the same gates, put 148 buffers). The clock report then passed:

::

   top   slow   clk_core   3631   3.069   3.202   3.349   0.280     3.516  insertion 5.10, skew 0.70
   flat  slow   clk_core   4339   3.015   3.206   3.349   0.334     3.516  insertion 5.10, skew 0.70
   clock report: PASS

.. list-table::
   :header-rows: 1

   * - Run
     - Top with four lanes
     - Top's clock tree
     - Setup, slow
     - Hold, fast
     - ``clk_core`` skew, top (flat)
     - Port-register skew
   * - Release 2.0 (make-signoff-6)
     - 138.56 mW
     - 9.18 mW
     - +0.728 ns
     - +0.093 ns
     - 0.28 ns (0.28 ns)
     - passed
   * - first: gates as tap registers
     - 104.36 mW
     - 10.58 mW
     - +0.614 ns
     - +0.066 ns
     - not run (registers 3.0 to 4.4 ns)
     - 0.662 ns, fails
   * - second: feeds
     - 103.88 mW
     - 10.20 mW
     - +0.930 ns
     - +0.066 ns
     - 0.971 ns (0.971 ns), fails
     - passed
   * - third: feeds and balancing
     - 104.38 mW
     - 11.01 mW
     - +0.568 ns
     - +0.056 ns
     - 0.280 ns (0.334 ns)
     - passed

The balancing costs about 0.8 mW of clock power against the second run, the
price of delaying the early gated registers to the free ones' arrival, which
the tree builder sets to the lanes' own ``clk_core`` insertion below each
tap. The top's power figures include four lanes at 16.62 mW, read from the
lane's own sign-off run.

Lane
----

The lane's tree builder balances the gated branches itself (its clock tree
step lists no nets). On the gated lane sign-off passed every check but the
record of its figures (29 passed), with 16.62 mW (Release 2.0: 23.43 mW),
setup +0.900 ns and hold +0.066 ns; its 23 gates add 0.31 to 1.13 ns behind
their clock pins, and the project's clock report gives ``rxclk`` 1.75 to
2.01 ns with 0.258 ns of skew, and the lane's ``clk_core`` 0.98 to 1.14 ns.

Not judged here
---------------

These runs left out sign-off's DRC, LVS, antenna, routing and bench groups,
which the release run judges. The balancing step's target is the mean of
the free registers with placement parasitics; the routed figures above are
what sign-off measured.
