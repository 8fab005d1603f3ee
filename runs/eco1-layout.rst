eco1-layout: GROUP write clears the framing error count, as an ECO on the routed top
===================================================================================

The first functional change to the released block is made as an ECO on the
routed top of Release 1.1 (commit 5afed09). After it, a write of any value to
``GROUP`` clears the framing error count through the clk_core handshake of a
``LANE_ERRORS`` write (interface specification, section GROUP). The frozen
RTL, bench, constraints and layout scripts are not edited. ``make eco``
rebuilds the Release 1.1 top from them, applies the patches of ``eco/series``
to a copy of the RTL and bench, resynthesizes the patched top, and runs the
layout stage on the routed database.

Patch
-----

``eco/group-clear-rtl.patch`` changes three lines of ``lal_regs`` and three of
``lal_regs_core``:

- a ``GROUP`` write is a core transfer, like a ``GROUP`` read;
- it travels with the status word's write code, which no lane access uses
  (``core_word`` is ``{0, write_q}`` for the global registers);
- the core side decodes that code as ``clear_framing`` and feeds it to the
  counter's clear, which was tied to 0.

The register block synthesized alone from the frozen and the patched sources
(``make eco-size``) has 2,765 and 2,754 cells, and by type the patch adds 65
and removes 76. Those counts bound the ECO's goals in sign-off.

Change on the routed database
-----------------------------

In the routed netlist only register outputs carry names, so the change is
written on flop D pins. Each new D function takes the old D net, register
outputs and the input buffers' outputs, and is exact in every state. The
table is ``flow/lal_top_eco1/group_clear.table``, and ``eco.tcl`` applies it
in one router session.

.. list-table::
   :header-rows: 1

   * - Register
     - New D
   * - ``phase_q[0]``
     - GROUP write taken in IDLE or ERROR_LAST ? not core-in-reset : D
   * - ``phase_q[1]``
     - not taken and D
   * - ``phase_q[2]``, ``hresp`` (one D net)
     - taken ? core-in-reset : D
   * - ``hreadyout`` (the flop holds the complement)
     - taken or D
   * - ``local_write_q``
     - not taken and D
   * - ``access_operation_q[2]``
     - D or (global write leaving START to REQUEST)
   * - ``u_framing_errors.count[15:0]``
     - not clear and D, with the clear decoded from ``access_act_q`` and
       ``operation_q[4:2]`` = 101

Cells added: 42 (20 nor2b, 4 nor4, 4 and4, 2 nor3, 2 nor2, 2 mux2, 2 or2,
2 buf_2 for the clear's 16 loads, and one each of nand4, xnor2, nand2b and
nand3). D pins reconnected: 23, no scan data pin. Removed: no logic cell, and
137 fill cells where the new cells stand. Each new cell is placed on a free
site within 16.6 um of the centroid of the pins it joins, and no other cell
moved. Nets rerouted: 101, all of them nets of the new cells. The router
reported 0 violations, and ``check_placement`` passed. The ECO session takes
3.4 s, and the whole layout stage with the stock finish and GDS merge 28 s.

The routed ECO netlist was proved equal to the patched RTL by the
equivalence checker in a job of its own (9 s, scan held off), ahead of
sign-off.

Timing
------

Sign-off's timing of the released top (make-signoff-4) and of the ECO'd
top, functional mode (run ``--only`` of everything but bench, mutants,
coverage, DRC and LVS, commit 669033b):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - slow
     - +0.918
     - +0.918
     - +0.393
     - +0.393
   * - typical
     - +2.056
     - +2.056
     - +0.199
     - +0.199
   * - fast
     - +2.461
     - +2.461
     - +0.092
     - +0.092

The layout flow's own report at the 23 changed D pins (nominal
extraction): slow setup +2.029 before and +1.797 after, fast hold +0.260
before and +0.266 after. No slew, load or fanout limit is exceeded on a
touched net, so no repair was needed.

What failed on the way
----------------------

- The first route reported 510 violations. The router's check counts the
  rails of fill cells that end on a lane's edge as shorts; the released
  layout shows the same 510 with fill and none without. The route now runs
  with the fill taken out, as the frozen route stage does, and the fill is
  put back afterwards.
- The first placement made the router bend 15 other nets, one a clock leaf,
  to reach the new pins. The other nets' Metal1 and Metal2 wires are now kept
  out of the new cells' sites, and no other net changes. Marking those wires
  fixed instead left 13 new pins without access and was dropped.
- The table first gave ``hreadyout`` the function of the port. The flop
  resets low and holds the complement, so the equivalence proof failed on
  ``hreadyout``; the gate is an OR.
- The unpatched copy synthesizes to the frozen netlist exactly (22,599
  cells), but the patched top synthesizes to 22,187 with different choices
  across the design, so the top's own synthesis gives no size for the patch.
  The register block alone does.

Sign-off
--------

Before the whole run, the same layout passed sign-off's DRC with the kit's
extra rules (54 min), LVS and the netlist bench groups in a run of their
own. In run make-signoff-5 (record release-4) the ECO's configuration gave
SIGNOFF PASS with 31 checks passed, its goals among them::

   PASS  frozen       5 of 5 items passed
   PASS  goals        6 of 6 items passed
   figures: cells_added 42, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 101
   SIGNOFF PASS lal_top-eco1: 31 passed; not applicable: rebuilt, faults, record

and the release bars passed on it with 32 checks.

Not seen to fail: the layout script stops on a setup or hold violation at a
touched D pin, but no bad input has driven that branch, so it is untested
(row eco-timing-stop). Its slew, load and fanout stop was seen to fail on a
table that gave one gate 16 loads, and its placement check on an overlap.
