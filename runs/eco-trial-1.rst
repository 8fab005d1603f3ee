eco-trial-1: a spare inverter pair in one D net of the routed lane
==================================================================

Release 2.2 places spare cell groups in both levels, so that a late logic
change can be made in the metal layers alone. This trial runs the ECO stage
on a routed lane as the next ECO will use it: one small change made with
spare cells only, rerouted on the touched nets, finished by the flow's
report and GDS merge, and judged by sign-off's frozen and timing groups.
``make eco-trial ECO_TRIAL_BASE=FOLDER`` runs all of it on the
``6_final.odb``, ``.sdc``, ``.def`` and ``1_2_yosys.v`` of FOLDER.

Base
----

The trial ran on the routed lane of the Release 2.2 release run
(run make-signoff-8, a clean checkout of commit c346758): 34 spare groups,
each with two tie-low and two tie-high cells, and a ``6_final.def`` equal
byte for byte to the one of the candidate that was built before it from the
same design. ``make eco-trial ECO_TRIAL_BASE=`` with that run's results
folder copies its ``6_final.odb``, ``.sdc``, ``.def`` and ``1_2_yosys.v``
into ``build/eco-trial/base`` (``6_final.odb`` checksum
e13515363ac3cd0bf6a5f64d854c6f72), which is also the start of the frozen
check. An earlier version of the stage was first tried on the lane of the
spare cells' own branch (34 groups with one tie cell of each kind), with the
same result.

Change
------

The D net of the 8b/10b decoder's ``table_value_q[5]`` is driven by one
``o21ai_1`` and had 2.5 um of wire in Release 2.1, with 4.27 ns of setup
slack at the slow corner and 0.41 ns of hold slack at the fast corner in the
router's own timing. A pair of spare inverters is cut into that net, so the
register takes the same value two inversions later and no function changes.
The table, ``flow/eco/lane_trial.table``, is::

   spare      trial_first   spare_g*_inv*  A=d:u_decoder.table_value_q[5]  Y=eco_trial_middle
   spare      trial_second  spare_g*_inv*  A=eco_trial_middle  Y=eco_trial_d
   reconnect  u_decoder.table_value_q[5]  D=eco_trial_d

A spare line names a placed spare in place of a new cell. Its listed inputs
leave their tie net and its output is connected, and the cell stays where it
is. A name with ``*`` or ``?`` takes the free spare of that name nearest to
the pins that the line joins, so the table does not depend on how the groups
of a layout are numbered. The stage stops where the instance is not a spare
(name ``spare_*`` with an open output), is already used, or lacks a named
pin. A table without gate lines is a metal-only ECO, and the stage then
fails if any cell, fill included, was added, removed or moved.

Stage report
------------

The pair came from group 6. The stage renames each spare it takes into use
to ``eco_`` and the line's name, so that no script takes it for an idle
spare. The stage's report (``build/eco-trial/reports/eco.txt``), with
slacks from the router's own extraction::

   before slow max worst slack   0.837 in the design,   3.943 at the changed D pins
   before fast min worst slack   0.043 in the design,   0.395 at the changed D pins
   after  slow max worst slack   0.837 in the design,   3.779 at the changed D pins
   after  fast min worst slack   0.043 in the design,   0.455 at the changed D pins
   metal-only ECO: no gate line, so no cell may be added, removed or moved, fill included
   cells added: 0
   spares used: 2
     trial_first   spare_g6_inv0  eco_trial_first   sg13g2_inv_1  A spare_g6_tiehi0_net -> d:u_decoder.table_value_q[5], Y open -> eco_trial_middle
     trial_second  spare_g6_inv1  eco_trial_second  sg13g2_inv_1  A spare_g6_tielo0_net -> eco_trial_middle, Y open -> eco_trial_d
   D pins reconnected: 1
   fill cells: 75558 in the released layout, 75558 put back after the route, which ran without them, 75558 at the end
   cells against the released layout, fill included: 0 added, 0 removed, 0 moved or resized
   nets rerouted: 5
     _03903_
     eco_trial_d
     eco_trial_middle
     spare_g6_tiehi0_net
     spare_g6_tielo0_net
   other nets whose wires the router changed: 0
   router violations: 0 at the end of the route, 0 on a check of the whole layout
   limit violations on touched nets: 0
   wall time of the stage: 1.5 s

The layout part of the target, with the flow's report and GDS merge, took
8 s on the development copy described below, about 3 s of it in the merge.

Sign-off
--------

The scratch configuration ``signoff/eco_trial_lane.toml`` includes the
lane's limits and carries the lane configuration's modes, port budgets,
inserted scan and crossings. Its ``[frozen]`` keeps ``base_layers`` (every
cell, fill included, with the same master in the same place), the ports,
the pins and the outline, and the layer ``Cont``. Metal1 is the first metal
that the ECO changes, since the router reaches the cells' pins there
through Via1, so the base layers are those below it. The kit's technology
LEF has two of them, GatPoly and Cont, and sign-off refused GatPoly ("the
layers are Cont, Metal1, Via1, ..."). GatPoly, the diffusion, the wells and
the implants are drawn only inside the cells, which ``base_layers`` holds.

``signoff run signoff/eco_trial_lane.toml --only frozen,timing --out build/signoff/eco-trial``::

   PASS  slack        42 of 42 items passed, 16 s
   PASS  electrical   19 of 19 items passed, 16 s
   PASS  frozen       5 of 5 items passed, 16 s
   PASS  clocks       16 of 16 items passed, 25 s
   PASS  constrained  19 of 19 items passed, 25 s
   PASS  sdc          23 of 23 items passed, 26 s
   PASS  exceptions   3 of 3 items passed, 26 s
   figures: period_ns=7.518 setup_slack_ns=0.7859 hold_slack_ns=0.033829 ...
   SIGNOFF PARTIAL eco-trial-lane (not signed off): 9 passed; not run: ...

The frozen items (base layers, ports, pins, outline, layer Cont) each read
"0 changes". Its figures count two cells removed and two added, with none
moved or resized: the two spares renamed by the stage, same masters in the
same places. nets_rerouted is 5. The
same configuration timed the start with ``-D layout=build/eco-trial/base``
(``--out build/signoff/eco-trial-base``). The worst slacks, in ns, do not
move, because the register lies off the critical paths:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, start
     - Setup, trial
     - Hold, start
     - Hold, trial
   * - func, slow
     - +0.786
     - +0.786
     - +0.236
     - +0.236
   * - func, typical
     - +2.294
     - +2.294
     - +0.134
     - +0.134
   * - func, fast
     - +2.977
     - +2.977
     - +0.069
     - +0.069
   * - shift, fast
     - +7.169
     - +7.169
     - +0.034
     - +0.034

On the lane of the spare cells' branch, further checks ran on the trial's
result, each with its own output folder (not repeated on the release lane). In
``--only routing,antenna,equiv`` the routing and antenna checks passed, and
the equivalence check proved the changed netlist equal to the synthesized
one in 4 s (scan_en held at 0). In ``--only drc,lvs`` the kit's DRC deck
passed in 455 s and LVS in 135 s, both with the SRAMs as black boxes and
DRC without the density rules.

Development and bad inputs
--------------------------

Until the spare cells had a routed lane, the stage was developed on a
scratch copy of the Release 2.1 lane, to which a script that is not part of
the project added two groups of tied spares (tie cells, two inverters and
two NAND2s each), routed them and wrote the database and DEF. The trial
passed the same frozen and timing checks there (nets rerouted 4, stage 1.2 s).
On that copy the stage was seen to stop on each bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Stop
   * - a register named as the spare
     - ``is not a spare``
   * - one spare named on two lines
     - ``is already used by an earlier line``
   * - a spare whose output already drives a net (the trial's own output)
     - ``is not a free spare: its output drives eco_trial_middle``
   * - a pattern whose only spares are used
     - ``no free spare matches spare_g1_inv*``
   * - pin B named on an inverter
     - ``has no signal pin B``
   * - one cell moved by a site during the route (a wrapper around the router call)
     - ``1 moved or resized``, the stage fails

On the spare branch's lane a table that cuts four spare inverters of
distant groups (1, 31, 2 and 34) into the D net of ``u_read_port.rd_data[21]``,
the lane's worst setup endpoint at +1.190 ns, made the stage fail on timing
alone: ``after slow max worst slack -2.653 in the design, -2.653 at the
changed D pins``, with no router, limit, placement or cell fault. Its hold
stop has still not been driven by a bad input.

With the tie nets made dont_touch, as the spare groups
are, the first version stopped on ODB-0372 (no pin may leave a dont_touch
net). The stage now lifts the mark for the change and sets it again.

Not run
-------

- The routing, antenna, equivalence, DRC and LVS runs above are not part
  of the target and ran on the earlier lane only.
- Sign-off's function groups (bench, gate simulation), structure, crossings,
  placement, grid, power and drop were not run on the result, and the top
  was not laid out with the changed lane.
- No bad input has yet driven the stage's stop on a hold miss at a touched
  pin.
