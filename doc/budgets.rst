Lane port budgets
=================

The lane is hardened alone and timed against budgets at its own pins. Every
budget counts from the mean clock arrival at the lane's registers, as
``at_mean_arrival`` of the sign-off command gives it, with minimum delays of 0.
The budgets come from the top's paths through each pin, so the lane and the top
together meet the top's own port budgets of the specification (section Port
budgets of the Hauerite-LAL implementation plan). The figures for buffer, wire
and skew below are estimates. The routed lane (run lal_lane-route-2 and its
re-route in run top-route-1) meets them at every corner in both modes, and
the routed top, timed with the lane's Liberty views from that database, meets
setup and hold on every path across the lane pins (run top-route-1). Flat
timing across the boundary has not been run.

.. list-table::
   :header-rows: 1

   * - Lane pins
     - Clock
     - Budget at the lane pin
     - Left inside the lane
   * - ``rx_data``
     - ``rxclk``
     - input 3.5 ns
     - 4.025 ns
   * - ``cfg_*``, ``seq_*``, ``rd_pop``
     - ``clk_core``
     - input 3.0 ns
     - 4.292 ns
   * - ``rd_data``, ``rd_valid``, ``rd_count``, ``sts_*``
     - ``clk_core``
     - output 3.5 ns
     - 3.792 ns
   * - ``scan_en``, ``scan_in``
     - ``clk_core`` and ``rxclk`` (``scan_in[0]`` on ``rxclk``, ``scan_in[1]`` on ``clk_core``)
     - input 3.0 ns
     - at least 4.292 ns
   * - ``scan_out``
     - ``scan_out[0]`` on ``rxclk``, ``scan_out[1]`` on ``clk_core``
     - output 3.5 ns
     - at least 3.792 ns
   * - ``rx_lock``, and ``rst_n`` in the functional mode
     - none (asynchronous)
     - ``set_max_delay`` 7.5 ns to the synchronizer
     -
   * - ``rst_n`` in the shift mode
     - ``clk_core`` and ``rxclk``
     - input 15.0 ns
     - 23.8 ns

The time left inside is the period less the setup uncertainty and the budget
(7.758 - 0.233 - 3.5 = 4.025 ns on ``rxclk`` and 7.518 - 0.226 - 3.0 = 4.292 ns
on ``clk_core``).

SerDes word
-----------

At the top, ``rx_dataN`` arrives 3.1 ns after the mean arrival of ``rxclkN``.
Each bit passes the top's buffer in the port strip under the lane and about
10 um of wire to the lane pin. At the slow corner with the 5% late derate one
buffer stage into a lane pin takes about 0.15 to 0.2 ns. The clock passes its
own strip buffer, which a data buffer of another drive strength or load does
not match exactly. The lane therefore takes 3.1 + 0.4 = 3.5 ns, which covers
the data buffer and up to 0.2 ns of difference between the clock and data
strip buffers. The lane's pins lie in bus order at a pitch of 4.8 um with
``rxclk`` at the middle of the south edge, so the 42 strip buffers sit side by
side under their pins.

Core inputs
-----------

``cfg_*``, ``seq_*`` and ``rd_pop`` come straight from top flops in the band
above the lane (readers, sequencers and the register core side). The top's
part of such a path is the flop's clock-to-output (about 0.4 ns at the slow
corner), the wire from the band down to the lane's north edge (about 0.5 ns
with buffers for up to 400 um) and the clock skew between the top's
registers and the lane's, capped at 0.7 ns across partitions (Hauerite-LAL requirements, Targets). That is
about 1.6 ns. The budget of 3.0 ns leaves the top 1.4 ns for repair and for
the distance from the band's far end, and leaves the lane 4.292 ns. The
longest lane path from these pins is ``rd_pop`` to the SRAM port B enables,
whose setup at the slow corner is up to 0.85 ns.

Core outputs
------------

Every ``rd_*`` and ``sts_*`` output comes from a lane flop. The top's part is
the wire from the lane pin to the reader register in the band (about 0.5 ns),
that register's setup (about 0.15 ns) and the 0.7 ns of skew, about 1.4 ns.
The budget of 3.5 ns keeps 2.1 ns of that for the top, because ``rd_data``
feeds the reader's bypass multiplexer before its register. Inside the lane
3.792 ns remain for the flop and the wire from the A/B channel to the north
edge, about 500 um round the SRAMs.

Test ports
----------

``scan_en`` switches between shift and capture on both clocks and is
constrained on both, so that the flow repairs the scan enable tree for the
functional clocks as well. The scan ports take the same budgets as the core
ports in both modes, although the shift mode runs every clock at 40 ns.

Reset in the shift mode
-----------------------

With ``test_mode`` at 1 both reset synchronizers are bypassed, so ``rst_n``
drives the reset pins of every ``clk_core`` and ``rxclk`` flop directly. The
tester drives it in step with the scan clocks, and it is timed as an input
against each of them, so recovery and removal are checked in the shift mode
as in the functional one. The tester drives ``rst_n`` 10 ns after the mean
clock arrival, the quarter period that the top gives every tester port in
this mode. The top's port buffer and up to 3,000 um of buffered wire to the
farthest lane's north pin take about 2.5 ns at the slow corner (estimate),
and the lane takes 10 + 5 = 15.0 ns to leave the top room. Inside the lane
40 - 1.2 - 15.0 = 23.8 ns remain for the bypass multiplexer and the reset
tree.

The tester drives both scan clocks from one time base, so the shift mode
times them together and sets no bound between them. With ``scan_en`` at 1
every path through the functional synchronizers ends at a scan multiplexer
that is switched off. What is left between the clocks are reset paths
(``rst_n``, and ``seq_rx_reset`` into the receive reset synchronizer), which
are timed against the full 40 ns period. Hold from one scan clock into the
other is not timed, because no flop takes its functional input while
shifting and every chain keeps to one clock. Each reset pin keeps its
removal check against its own clock.

Asynchronous inputs and crossings
---------------------------------

``rx_lock`` and ``rst_n`` (in the functional mode) have no clock outside the
lane. Each enters a two-flop synchronizer, and its wire is bounded by a
``set_max_delay`` of 7.5 ns with ``-ignore_clock_latency``, with hold left
out. In the functional mode every path between ``rxclk`` and ``clk_core``
carries the same bound.
7.5 ns lies under both periods, so the bits of one Gray pointer or count
arrive within one source cycle of each other, and it is the longest bound
that the locked limits allow.

Resets at the top
-----------------

``hresetn`` follows the AMBA convention. The system asserts it
asynchronously and releases it synchronously to ``hclk``, and the register
block takes it without a synchronizer, so that a transfer in the first
``hclk`` cycle after ``hresetn`` rises is taken. It is therefore timed as an
``hclk`` input with the AHB-Lite input budget (4.5 ns, minimum 0) in both
modes, which checks recovery and removal at every ``hclk`` flop, and it is
not among the asynchronous inputs or crossings.

``rst_n`` stays asynchronous at the top in the functional mode and enters the
core reset synchronizers. In the shift mode the tester drives it like every
other port, 10 ns after the mean ``clk_core`` arrival, and it is timed against
``clk_core``, the clock of the top's own flops that it reaches. Its loads on
the lane clocks lie inside the lanes and are timed there (section Reset in
the shift mode). As in the lane, the scan clocks at the top are timed
together in the shift mode.
