lane-edge-drc-1: the kit's maximal deck along the lanes' north and south edges
=================================================================================

The top ``lal_top`` contains four instances of ``lal_lane`` (``u_lane0`` to
``u_lane3``), 792.00 x 967.68 um each, placed at x = 29.76 + k x 821.76 um
and y = 7.56 um. The lane south edges lie at y = 7.56 um and the north
edges at y = 975.24 um. The top's sign-off DRC reads every lane as a black
box and keeps only the lane polygons within 3 um of the top's shapes near the
lane outline. Wires carry net-name properties and via pads don't, so its
merge leaves fragments of Metal2 and Metal4, and it marked 15 M2.d and 1 M4.d
minimum-area errors 1.1 to 3.1 um inside the lane edges. The lane's own DRC
did not mark them. In the top's later whole sign-off run (top-signoff-1) the
DRC passed with 0 violations, because sign-off sets aside markers inside a
lane that its own run passed. This check still runs the kit's deck on the
real, flattened shapes where the top's wires meet the lanes.

Check
-----

``make lane-edge-drc`` runs ``scripts/check_lane_edges_drc.py`` on the final
top GDS (``LANE_EDGE_GDS``, by default ``build/lal_top/final/lal_top.gds``)
and writes to ``build/lane-edge-drc`` (``LANE_EDGE_DRC``). For every lane it
flattens two windows of the top, one round each of the lane's south and north
edges, into a GDS of their own. The kit's deck ``sg13g2_maximal.drc`` then
runs on each of the four crops with ``klayout -b -r`` and the switches
``input``, ``topcell=lal_top``, ``report``, ``threads=1`` and
``run_mode=flat``, four crops at a time.

A window spans the lane and both channels beside it, from the lane origin
less 29.76 um to the origin plus 821.76 um, and reaches 8 um either side of
the edge. Where a window reaches the die edge it is taken out to the extent
of the layout (x = -0.24 and 3317.04 um, y = -0.63 um), because top shapes
overhang the die there and must not be clipped.

.. list-table::
   :header-rows: 1

   * - Window
     - x (um)
     - y (um)
   * - lane0 south, north
     - -0.24 to 851.52
     - -0.63 to 15.56, 967.24 to 983.24
   * - lane1 south, north
     - 821.76 to 1673.28
     - -0.63 to 15.56, 967.24 to 983.24
   * - lane2 south, north
     - 1643.52 to 2495.04
     - -0.63 to 15.56, 967.24 to 983.24
   * - lane3 south, north
     - 2465.28 to 3317.04
     - -0.63 to 15.56, 967.24 to 983.24

Clipping makes false errors on the cut lines (cut rows of gates, wells and
metal), so a marker whose box comes within 1.0 um of a cut line is set aside.
The cut lines are the window sides at 8 um from the edge and the sides at
x = origin - 29.76 um and origin + 821.76 um. The latter fall on the edges of
the neighbouring lanes, which lie 29.76 um inside the neighbour's own window
and are judged there. Each lane edge is therefore judged from the die edge or
7 um outside it to 7 um inside it, over the lane's full width and both
channels. Rules whose description names density would be set aside as well,
because a crop can't judge density, but the maximal deck has none.

Every other marker fails the check with its rule, count and box. The check
also fails when a window holds no shapes of the lane cell, when the deck
stops with an error, does not finish within 1800 s or writes no
``completed in`` line, when the report is missing or can't be read, when a
marker has no geometry, or when the counts of the report and of the deck's
``Rule`` lines differ. Note that klayout exits with status 0 when it can't
save the report, so the log is searched for ``ERROR`` lines as well.

Results
-------

.. list-table::
   :header-rows: 1

   * - Input
     - Markers
     - Set aside at cut lines
     - Density
     - Left
     - Result
     - Run time
   * - final top GDS
     - 2,625
     - 2,625
     - 0
     - 0
     - PASS
     - 131 s
   * - copy with a planted Metal2 square
     - 2,626
     - 2,625
     - 0
     - 1 (M2.d)
     - FAIL, exit 1
     - 117 s

On the final GDS the four deck runs took 106 to 116 s each::

   lane0: deck finished in 106 s, 272 rules, 494 markers
   lane1: deck finished in 116 s, 272 rules, 794 markers
   lane2: deck finished in 106 s, 272 rules, 791 markers
   lane3: deck finished in 106 s, 272 rules, 546 markers
   set aside: 2625 markers within 1.0 um of a cut line, 0 density markers
   run time 131 s
   lane edge DRC: PASS

Every one of the 2,625 set-aside markers touches a cut line, so none would
have been kept with a margin of 0 um either. The 16 positions that the top's
sign-off DRC marked were compared with the windows in a separate probe. All
lie inside a window, at least 4.9 um from its cut lines, and the check keeps
no marker at any of them.

``make lane-edge-drc-bad`` adds a 0.1 x 0.1 um square on Metal2 (GDS layer
10/0) to a copy of the top GDS, centred at (1698.28, 973.24) um. That is
2 um inside the north edge of ``u_lane2``, with no Metal2, Via1, Metal3 or
Via2 within 1 um. The target passes only when the check exits 1 and lists an
M2.d marker::

   M2.d: 1
     (1698.23,973.19;1698.33,973.29) (lane2 north)
   run time 117 s
   lane edge DRC: FAIL, markers away from the cut lines: 1

The failure paths were also tried by hand, each once: a missing deck, a
missing klayout, a missing GDS, a top with the lane instances removed, a
lane cell emptied of its shapes, a 10 s time-out, a truncated report, a log
without its total line and a log with one rule line removed. Every one ended
in ``lane edge DRC: FAIL`` with exit status 1. These probes are not make
targets.

Run time
--------

A first version ran the deck once on both full-width bands with
``threads=4``. In flat mode the deck used one core whatever the thread count,
and the run was stopped unfinished after 17 minutes. One window alone took
64 s in flat mode and 68 s in deep mode with three threads, so deep mode does
not help on a flat crop either. The check therefore runs one deck per lane,
four at once with one thread each, which keeps to four cores.

Not covered
-----------

- Rules inside the lanes away from the edges are covered by the lane's own
  sign-off DRC, which passed with every deck. Rules in the top band and in
  the channels away from the lane edges are left to the top's DRC, which is
  pending. Neither is judged here.
- Density is not judged. The kit's density deck is not run, and a crop
  could not judge it.
- Only the maximal deck runs. The kit's main rule tables (widths and spaces
  of the metals, among others) and its antenna deck are not run on the crops.
- Rules that reach farther than the 1.0 um margin, such as the 20 um
  latch-up tie distance (LU.a), see only the shapes inside the window. A tie
  outside the window would give a false marker, which fails the check and
  must then be examined by hand.
- A real error within 1.0 um of a cut line is set aside. Near the side cuts
  it is judged in the neighbour's window, but the 1 um strips at 7 to 8 um
  from each edge are judged by neither window.

On the layout of run top-signoff-2
----------------------------------

``make lane-edge-drc`` was run again on the top GDS of run top-signoff-2 and
passed: every marker (2,848) lay within 1.0 um of a cut line and none was
left.
