power-8b10b-1: a lane's power in 8b/10b at 2.5 Gbaud
=====================================================

Sign-off's power check ran alone on the Release 2.1 lane (layout built from
commit e936d5e) through the configuration ``lal_lane_power`` in two variants,
with the layout given as the ``layout`` entry of its ``[vars]``. Nothing was
rebuilt. The figures are measurements and no goal is judged on them.

The workloads
-------------

The bench's workload test has no coding argument. It always runs four lanes
in 64b/66b at 5.15625 Gbaud, and no test of sign-off's bench runs 8b/10b at
2.5 Gbaud from start to end. The latency test takes ``+coding=0``, but it
needs the probe top, which reaches inside the design and cannot be sign-off's
bench. The 8b/10b variant therefore takes the rotator test (seed 1) and
counts its activity from 1,000 to 12,000 ns. In that window all four lanes
are up in one 8b/10b group at 2.5 Gbaud, carrying 64- to 200-byte packets at
the packet offsets that the test requests, with ``pkt_ready`` high. The
window was placed from a run of the RTL bench in the four-state simulator
with a monitor on the lane's ports. Lane 0 was aligned at 628 ns, its
receive reset rose for the switch to 64b/66b at 12,567 ns, and the
configuration changed at 12,725 ns.

.. list-table::
   :header-rows: 1

   * - Variant
     - Run and window
     - Coding, rate
     - Mode
   * - ``64b66b``
     - ``test=workload``, whole run (132,051 ns)
     - 64b/66b, 5.15625 Gbaud, 1,024- to 2,048-byte packets back to back
     - ``func`` (``rxclk`` 7.758 ns)
   * - ``8b10b``
     - ``test=rotator``, 1,000 to 12,000 ns of 25,077 ns
     - 8b/10b, 2.5 Gbaud, 64- to 200-byte packets
     - ``func-2g5`` (``rxclk`` 16.0 ns)

The activity file confirms the 8b/10b window. Over it ``rxclk`` made
1.25e8 transitions a second (62.5 MHz), ``sts_coding`` stayed at 0, both
gearbox gates (``u_gearbox.u_high_gate``, ``u_low_gate``) made no
transition, and every gate of the 8b/10b path ran at the full clock.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 64b/66b, 5.15625 Gbaud
     - 8b/10b, 2.5 Gbaud
   * - total
     - 16.753 mW
     - 9.359 mW
   * - three SRAMs
     - 7.265 mW
     - 2.009 mW
   * - registers in units
     - 5.126 mW
     - 4.411 mW
   * - 8b/10b path (461 registers, their logic and clock buffers)
     - 0.040 mW
     - 2.637 mW
   * - gearbox and block path (285 registers, their logic and clock buffers)
     - 2.875 mW
     - 0.759 mW
   * - clock tree from ``rxclk``
     - 1.431 mW
     - 1.080 mW
   * - clock tree from ``clk_core``
     - 0.772 mW
     - 0.771 mW

The 64b/66b figure equals that of the release run (16.75 mW, record
release-6). The unit sums come from ``scripts/power_breakdown.py`` with the
groups ``^u_(comma_align|decoder|set_detector|packer)\.`` and
``^u_(gearbox|block_lock|descrambler|block_decoder)\.``, and add up to each
run's total. The 8b/10b total was read from the check's ``total`` item,
because a failed check writes no figures into ``report.json`` (see below), so
the script was given the instance table itself.

The block path stays clocked in 8b/10b
--------------------------------------

The gearbox's gates shut as intended, but ``u_gearbox.block_valid_q`` was
left at 1 when they shut and holds there (duty 1, no transition in the
window). The gates of the block lock, the descrambler and the block decoder
open on ``block_valid_q || starting``, so all five ran at the full ``rxclk``
in the 8b/10b lane. Their 211 registers never changed and took 0.572 mW, and
their clock buffers more. The design was not changed here. This is a finding
for the RTL owner.

What failed or was not measured
-------------------------------

* The 8b/10b run ended in SIGNOFF FAIL on its item ``period/rxclk``::

     fail period/rxclk: the workload test=rotator runs rxclk at 7.7579 ns, and
     the mode func-2g5 signs it off at 16 ns

  The check takes the clock's period over the whole run, not over the
  window, and the rotator test ends in 64b/66b at 7.758 ns. The figure is
  counted over the window alone, where ``rxclk`` ran at 16 ns, and the mode
  gives 16 ns, so the figure stands as a measurement, but it is not a passed
  check.
* A clean run needs a test that stays in 8b/10b at 2.5 Gbaud throughout. The
  smallest change is a ``+coding`` argument to the workload test (rate 2.5
  Gbaud when it is 0, as the latency test does). The bench is locked, so that
  change is left to the bench's owner, and no change outside the locked
  files can select the coding of an existing test.
* The 8b/10b traffic is lighter than the 64b/66b workload (about 2,280 bytes
  a lane in some 12 us against back-to-back long packets), so the SRAMs'
  share is not comparable at equal load. Neither run was repeated with
  another seed, and the window was placed from the four-state simulator,
  whose run sent one packet more than sign-off's.
* The mode ``func-2g5`` is only for this power check. Its timing was not
  run, and sign-off's SRAM figure is used as in every record (row
  power-sram).

How it was made
---------------

::

   make power-8b10b POWER_LAYOUT=/var/cache/hauerite-rel7/build/lal_lane

which runs, for each variant::

   signoff run signoff/lal_lane_power.toml -D variant=VARIANT -D layout=LAYOUT \
     --only power --out build/signoff/power-VARIANT
