gatesim-1: scan shift and four-state reset on the final netlists
=================================================================

The top's final netlist (``build/lal_top/final/lal_top.v``) was simulated
with the lane's final netlist (``6_final.v`` of the lane database), the
kit's cell models with their primitives, and both SRAM models in their
functional form. The specify blocks were turned off, so every run is
zero-delay and shows connectivity and logic, not timing. The fill and
antenna cells of the top have models in the kit, so no empty models were
needed. The runs are made by ``make gatesim`` (targets ``gatesim-chains``,
``gatesim-scan``, ``gatesim-reset`` and ``gatesim-reset-rtl``), with seed 1.
Other netlists can be given as ``GATESIM_TOP_NETLIST`` and
``GATESIM_LANE_NETLIST``.

Scan chains
-----------

``scripts/trace_scan_chains.py`` reads both netlists and follows each chain
from ``scan_in[N]`` through buffers and inverters to the next scan flop's
SCD pin, into a lane at its ``scan_in`` pin and out at the matching
``scan_out`` pin, until it reaches ``scan_out[N]``. A link that reaches no
scan load or more than one fails, as does a flop whose SCE does not reach
``scan_en`` through buffers and inverter pairs, whose clock does not reach
the chain's clock port through the clock tree and gates, or whose chain
mixes clocks. Every scan flop of the hierarchy must be on exactly one
chain, and no other flop or latch may be left. The flow's chain lists are
only a cross-check. Each listed chain must appear whole and in order in a
traced one.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Traced length
     - Flow's list
   * - 0, 2, 4, 6
     - ``rxclk0`` to ``rxclk3``
     - 1,099 each
     - lane chain 0, 1,099, found in all four
   * - 1, 3, 5, 7
     - ``clk_core``
     - 174 each
     - lane chain 1, 174, found in all four
   * - 8
     - ``clk_core``
     - 3,572
     - 3,572
   * - 9
     - ``hclk``
     - 140
     - 140

All 8,804 scan flops (1,273 in each lane and 3,712 in the top) lie on the
traced chains, and no chain is inverted.

Scan shift
----------

``tb/gate/scan_shift_tb.sv`` takes the traced lengths and clocks from the
include that the trace writes. It holds ``test_mode`` and ``scan_en`` at 1
and runs all six clocks at 25 MHz, 3 ns apart in phase. ``rst_n`` and
``hresetn`` are held low for four cycles and released between edges. Then
every chain shifts 3,828 cycles (the longest chain plus 256) of its own
xorshift pattern. ``scan_in`` changes on the falling edge of the chain's
clock, and ``scan_out`` is sampled there first. A chain passes when every
sample from cycle L on equals the input of cycle n - L and the first L
samples hold the reset value 0. On a failure the testbench searches for the
length that the chain does shift as.

::

   chain     clock  length  compared  wrong  unreset  result
       0    rxclk0    1099      2729      0        0  PASS
       1  clk_core     174      3654      0        0  PASS
       ...
       8  clk_core    3572       256      0        0  PASS
       9      hclk     140      3688      0        0  PASS
   scan shift: all 10 chains PASS

Four-state reset
----------------

``tb/gate/reset_tb.sv`` starts every flop, latch and SRAM word at X. It runs
``clk_core`` at 7.518 ns and ``hclk`` at 10.0 ns, and lanes 0 to 3 at the
clocks of rate codes 0 to 3 (37.647, 18.824, 16.0 and 7.758 ns). Both resets
are asserted from time zero for their minimum lengths (Hauerite-LAL
interface specification, section Resets). ``rst_n`` rises at 60.144 ns, 8
core periods, between core edges. ``hresetn`` rises at 40.0 ns, 1 ns after
the fourth hclk edge. ``test_mode`` and ``scan_en`` are 0, ``rx_lock`` is 1,
``pkt_ready`` is 1, and every lane receives an idle line (the ordered set
K28.5 D21.4 D21.5 D21.5 on lanes 0 to 2, and idle blocks at 64b/66b on lane
3). After the resets the testbench reads ``ID``, writes ``IRQ_ENABLE``
(0x3FFF) and every ``LANE_CFG``, and then reads every ``LANE_STATUS`` until
600 core cycles have passed.

``pkt_valid``, ``pkt_sop``, ``pkt_eop`` and ``pkt_be`` are sampled 0.1 ns
after every edge of ``clk_core``, and ``hreadyout``, ``hresp`` and ``irq``
after every edge of ``hclk``. They must be 0 or 1 at every sample from the
first rising edge after both releases, which is 649 core cycles and 487 hclk
cycles. ``pkt_data`` may be unknown while ``pkt_valid`` is 0 and must be
known in a valid beat. Read data must be known, and ``ID`` must read
0x4C414C01. The same testbench was run on the RTL that the top's design
description lists.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Unknown samples
     - Controls unknown at any sample from time zero
     - Lane status at the end
     - Result
   * - final netlists
     - 0
     - none, known from the first sample of each clock (4.159 and 9.1 ns)
     - 0x00010312, 0x00004312, 0x00008312, 0x0001D312
     - PASS
   * - RTL
     - 0
     - none
     - the same
     - PASS

Every lane reached UP with its rate code applied, and both configurations
read the same status. No AHB-Lite transfer got ERROR.

Bad inputs
----------

Each check was run on inputs damaged by hand, kept in
``build/gatesim/bad``. Every run failed as shown.

.. list-table::
   :header-rows: 1

   * - Damage
     - Check
     - What it printed
   * - lane netlist copy, SCD of ``u_set_detector.held_value_q[7]`` tied
       to 0, so the link from ``u_decoder.needs_positive_q[3]`` is cut
     - trace
     - ``FAIL in u_lane0, after u_decoder.needs_positive_q[3]$_DFF_PP0_:
       chain continues into nothing`` on chains 0, 2, 4 and 6, and lane
       chain 0 of the flow's list not found
   * - the same copy, with the lengths of the real netlists
     - shift
     - chains 0, 2, 4 and 6 ``FAIL, matches no length`` (1,302 to 1,383
       wrong samples of 2,729)
   * - chain 8 given as 3,573 long in the include
     - shift
     - ``8  clk_core  3573  256  136  1  FAIL, shifts as length 3572``
   * - top netlist copy, RESET_B of ``u_regs.irq_enable_q[13]`` tied low
     - trace passes, shift fails
     - ``9  hclk  140  3688  1810  0  FAIL, matches no length``
   * - top netlist copy with an ``assign`` statement added
     - trace
     - ``ERROR ... unparsed statement at 'assign' in lal_top``, exit 2
   * - a top netlist that does not exist
     - trace
     - ``ERROR ...: No such file or directory``, exit 2
   * - top netlist copy, RESET_B of ``u_output.pkt_sop`` tied high
     - reset
     - ``pkt_sop x`` from the first sample after release, 1,297 unknown
       samples, ``reset: control outputs unknown after reset``

Run times
---------

Wall times on 4 threads, each make target alone:

.. list-table::
   :header-rows: 1

   * - Target
     - Time
   * - ``gatesim-chains``
     - 4.4 s
   * - ``gatesim-scan``, with the trace
     - 5.9 s
   * - ``gatesim-reset``
     - 1.5 s
   * - ``gatesim-reset-rtl``
     - 0.2 s

Not covered
-----------

- Timing. The runs are zero-delay without SDF, so shift hold, recovery and
  removal are not simulated. They rest on the timing runs.
- Capture. Only the shift was simulated. No cycle with ``scan_en`` at 0 in
  the shift mode was run, and the bypass of the reset synchronizers and
  clock gates with ``test_mode`` at 1 is seen only in that every chain flop
  shifted and held 0 after ``rst_n``. Because the clocks ran during that
  reset, the functional reset path could have reset the flops as well.
- Traffic. The lanes carried idle only, so ``pkt_valid`` stayed 0 and
  ``irq`` stayed low in the whole window. ``pkt_sop``, ``pkt_eop`` and
  ``pkt_be`` were checked only at rest, and ``pkt_data`` in a valid beat
  not at all.
- Other resets. Only the joint reset from time zero was run, with one seed
  and one set of clock phases. ``rst_n`` alone, ``hresetn`` alone and a
  lane receive reset were not run on the netlists.
- The trace treats only buffers, delay cells and inverters as parts of a
  link. The clock gates on a chain's clock path are passed without a check
  of their enable, which the shift covers.
- The checks are not among the CI steps.

On the layout of run top-signoff-1
----------------------------------

``make gatesim`` was run again on the top of run top-signoff-1 (5.0 um
TopMetal2 stripes, routed again from its floorplan). The traced chain
lengths were the same, all ten chains shifted, and the four-state reset run
found no unknown control output on the netlists or the RTL.

On the layout of run top-signoff-2
----------------------------------

On the top of run top-signoff-2 the first run failed in the trace: the
top's chain list beside the placed DEF was still the one of the earlier
placement (3,572 flops in chain 8), while the routed netlist has 3,573, and
the cross-check reported chains 8 and 9 "not found whole and in order". The
make target now takes the list from the flow's report of the same database.
Run again, all ten chains (8,805 scan flops) shifted and the four-state
reset run found no unknown control output on the netlists or the RTL.
