regs-mutants-1: the mutant check with the register block rewritten
==================================================================

The top's mutant check was run again with ``lal_regs`` drawn like every
other module. The run used a scratch work tree of commit deddb4f with the
``[[mutants.keep]]`` entry for ``lal_regs`` taken out of
``signoff/lal_top.toml``, and sign-off 1.6d::

   signoff run signoff/lal_top.toml --only mutants -j 4 --out build/signoff/regs-retry

The check needs only the sources, so nothing was built first. It took 118 s
(2 minutes of wall time on 4 cores) and ended ``ERROR mutants`` before any
mutant was drawn, because with no mutant on every one of the ten bench runs
fails on the rewritten RTL. The failure has not gone, so the keep entry
stays in the configuration and the row stays open.

Runs with no mutant on
----------------------

The registers run reads ``LANE_CFG1`` (0x120) as 0 after a write of
0xFFFFFFFE. The other nine runs then fail because lanes 1 to 3 never get
their configuration, so only lane 0 forms the group::

   registers: BENCH FAIL: LANE_CFG implemented bits at 120: reads 00000000, expected 00000036 (at 3360.700 ns)
   workload:  BENCH FAIL: the group is 1 (GROUP 00330311) after 8000 cycles, expected f of workload;
              LANE_STATUS 0002d332 00000100 00008100 00000100 (at 61290.700 ns)
   restart:   BENCH FAIL: the group is 1 (GROUP 009b0311) after 8000 cycles, expected f of restart-64b66b;
              LANE_STATUS 0001d332 00000100 00008100 00000100 (at 61210.700 ns)

The same rewritten top (``mutants/mutated.v`` of the run's folder, copied
unchanged and compared by checksum) was then simulated elsewhere.

.. list-table::
   :header-rows: 1

   * - Simulator
     - What ran on the rewritten top
     - Result
   * - Verilator 5.046, the run's own bench build
     - the ten bench runs
     - every run BENCH FAIL, as above
   * - the project's four-state simulator
     - the same ten runs, seed 1, with the file list of the run's compile
     - every run BENCH PASS (the registers run delivered 1,004 packets in 6,233 beats)
   * - Icarus Verilog 13.0
     - register probe
     - ``LANE_CFG0`` to ``LANE_CFG3`` read 0x36, 0x36, 0x36, 0x36
   * - Verilator 5.046, the bench's options
     - register probe
     - 0x36, 0x00, 0x24, 0x00 (0x36, 0x00, 0x00, 0x00 with
       ``--x-initial fast --x-assign fast``)

Icarus can't compile the bench. It rejects the unpacked arrays with
``'{default: ...}`` initial values and the unpacked struct of the bus master
in ``tb/lal_tb.sv`` and the concurrent assertions of the RTL, so the bench
test itself was not run in Icarus. In its place a small probe
(``cfg_probe.sv``, kept in the build folder and not part of the project) resets the
top, writes 0xFFFFFFFE to each ``LANE_CFG`` and reads it back, as the
registers run does. The mutant selector at the end of ``mutated.v`` takes
``$value$plusargs`` into its function's name, which Icarus refuses, so for
the probe it was replaced by a selector that holds every mutant off. The
rewritten ``lal_top`` module was not changed::

   iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s cfg_probe -o probe.vvp \
       models.sv mutated_top.v select_none.v cfg_probe.sv
   vvp -n probe.vvp
   LANE_CFG1 reads 00000036 after a write of fffffffe, expected 00000036
   PROBE PASS

Cause
-----

``lal_regs`` writes the configuration of one lane with a variable part
select (``lane_config_q[5*registered_lane +: 5]``). The rewrite turns it into
a read of a 5-bit word at a negative base,
``{hwdata[5:4], hwdata[2:0]}[$signed(-(5*lane)) +: 20]`` (line 18013 of
``mutated.v``), which lies partly below bit 0 for lanes 1 to 3. Verilator
warns ``SELRANGE`` there. IEEE 1800-2017, section 11.5.1, reads the bits in
range and returns x for the rest, which places the field at bit 5 x lane.
Icarus does that. Verilator does not: in a five-line test of the same
select with a base of -5, Icarus gave ``xxxxxxxxxx11011xxxxx`` and Verilator
``00000000000000000011``. Lane 0 has a base of 0 and is written correctly
in both.

Not run
-------

- No mutant of the top was judged in this run, because the check stops at
  the runs with no mutant on. The figures of the check with the keep entry
  are those of the last whole sign-off run.
- The bench was not run in Icarus, and the probe covers only the
  ``LANE_CFG`` write and read of the registers run.
- The rewrite through techmap, which both simulators handled in the first
  report of this fault, was not repeated.

Tried again at commit 2285900
-----------------------------

The same run (the keep entry for ``lal_regs`` taken out of a scratch copy of
``signoff/lal_top.toml``, ``--only mutants -j 4``, sign-off 1.6d as
installed, unchanged since the first try) was made again on commit 2285900.
It ended the same way after 211 s, before any mutant was drawn::

   ERROR mutants      0 of 1 items passed, 211 s
   error run: with no mutant on, run test=workload of lal_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL: the group is 1 (GROUP 00330311) after 8000 cycles, expected f of workload

The keep entry and the row stay.

Tried again on the ECO's patched copy
-------------------------------------

With the register block changed by the ECO patch, the run was made once more
on the ECO's configuration (the keep entry taken out of a scratch copy of
``signoff/lal_top_eco1.toml``, ``--only mutants``, sign-off 1.6d, on the copy
that ``make eco-src`` builds at commit 9bbc801). The patch does not touch the
``LANE_CFG`` part select, and the run ended the same way after 237 s::

   ERROR mutants      0 of 1 items passed, 237 s
   error run: with no mutant on, run test=workload of lal_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL: the group is 1 (GROUP 00330311) after 8000 cycles, expected f of workload

So the ECO's own lines in ``lal_regs`` get no mutant either (those in
``lal_regs_core``, a module of its own, are drawn from as before); the
bench's GROUP-clear checks, each seen to fail on the frozen RTL, stand in. The keep entry and the row stay.

Tried again on Release 2.4
--------------------------

On the Release 2.4 RTL (commit cb409ce, whose change lies in
``lal_regs_core``), the run was made with the keep entry taken out of a
scratch copy of ``signoff/lal_top.toml`` (``--only mutants``, sign-off
1.6d, run regs-mutants-24, not committed). It ended the same way after
487 s::

   ERROR mutants      0 of 1 items passed, 487 s
   error run: with no mutant on, run test=workload of lal_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL: the group is 1 (GROUP 00330311) after 8000 cycles, expected f of workload

The keep entry and the row stay.
