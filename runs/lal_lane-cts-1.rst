lal_lane-cts-1: skew bound on the lane's clock trees
=====================================================

The placed lane of run lal_lane-place-1 was taken through the tree step twice.
Without a skew bound the tree builder spent skew on timing: on ``clk_core`` it
built 10 to 18 levels with over 1 ns between the earliest and the latest
register, which breaks the sign-off rule that port registers lie within 300 ps
of the mean arrival.

.. list-table::
   :header-rows: 1

   * - Clock
     - Latency without bound
     - Skew without bound
     - Latency with 0.25 ns bound
     - Skew with 0.25 ns bound
   * - ``clk_core`` (177 sinks)
     - 0.573 to 1.648 ns
     - 1.076 ns
     - 0.879 to 1.021 ns
     - 0.142 ns
   * - ``rxclk`` (1,240 sinks)
     - 1.350 to 2.137 ns
     - 0.787 ns
     - 1.200 to 1.399 ns
     - 0.200 ns

The bound (``-max_skew 0.25`` in ``CTS_ARGS``) keeps both trees inside the
requirements (``rxclk`` insertion under 2.7 ns and skew under 0.5 ns, about
1 ns of ``clk_core`` inside the lane). After the constraints were read again
on the built tree, setup repair ended at +1.437 ns and hold repair at
+0.101 ns with 159 buffers, at the flow's estimate.

Not checked here: the clock slew at the SRAM clock pins (under 0.2 ns
planned; the largest at a register was 84 ps), hold into the SRAM inputs at
sign-off, and anything after routing.
