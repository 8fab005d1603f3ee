empty-beat-mutants-1: the two hand-made rotator mutants of the empty-beat case
===============================================================================

The rotator sends a window only when it holds a data byte: ``emit`` is
``open_q && has_data`` in a merge step (line 183 of ``lal_rotator``) and
``has_data`` in a busy step (line 175). Two hand-made mutants of these lines
survived the framing test's empty-beat case on seed 1. Each is now a sed
edit in ``scripts/rotator_mutants.sh``, which writes the mutated rotator to
a scratch copy under ``build/mutants``, runs the unchanged rotator and each
mutant through ``make bench-seeds`` on the same seeds (``SEEDS``, ``TESTS``;
by default framing and rotator on seed 1), and counts a mutant as killed
only by a run that passes on the RTL. The script stops if an edit no
longer matches exactly one line, so it can be run again on a changed
rotator.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Line
     - Edit
   * - merge-emit
     - 183
     - ``emit = open_q && has_data;`` to ``emit = open_q;``
   * - busy-emit
     - 175
     - ``emit = has_data;`` to ``emit = 1'b1;``

merge-emit
----------

The merge step's window holds no data byte when a packet is open, nothing
of the beat above the packet's base is present, and the next merged beat
has a control byte before any data byte below the base. The case came up on
some seeds of the empty-beat case (20 of 40 framing seeds killed the mutant
before this run) but not on seed 1, which sign-off's bench runs.

A new round of the empty-beat case makes it on every seed. The link is
paused and the sink runs until lane 3 holds at most 8 entries, because a
lane that goes down drops what its buffer holds. Lane 3 then opens a
64b/66b packet at merged byte 25 with 775 data bytes and stops 20 words
after its start block, so its last data byte is lane 3's byte 7 and the end
code is byte 0 of lane 0 in the next beat. While lane 3 is away every window
of the packet has nothing present above byte 25 and waits for the next
present byte. On the RTL (seed 1) the end code decides a window with no
data byte, which is not sent, and releases the parked window with
``pkt_eop``:

.. code-block:: text

   c14958  pop  E  I  I  I ... I  .. .. .. .. .. .. .. ..   end code of lane 0 at byte 0, lane 3 absent
   c14959  merge step  open 1  start 25  has_data 0  emit 0  close_below_base 1
   c14960  bus beat  be 7fffff80  sop 0  eop 1              the parked window, released

The mutant sends the empty window::

   framing seed 1: FAIL (BENCH FAIL: empty beat: a beat with no enabled byte is taken (pkt_sop 0, pkt_eop 1) (at 112477.098 ns))

The round's precondition check was seen to fail once, on a scratch copy of
the bench without the pause: ``lane 3 still holds 37 entries with the link
idle``.

busy-emit
---------

The mutant is equivalent in the rotator as written: ``has_data`` is 1 in
every reachable busy step, so ``emit = 1`` and ``emit = has_data`` agree. A
busy step works on the beat held in the ``prev_*`` registers alone
(``pair_be[63:32]`` is 0), and ``has_data`` is ``|(prev_is_data_q & busy_clip
& lower_mask)``, where ``busy_clip`` keeps the positions below the first
control byte of ``prev_ctrl_q & live_q``. ``busy_q`` is set by
``next_busy = doubles || (opens && more_closes)``, which leaves two ways in.

- After a step with ``opens``. That step loads ``first_q`` = 1,
  ``start_mask_q`` = ``first_start | above_start`` and ``live_q`` =
  ``above_start``. The first start is a data byte, because ``merge_start``
  marks only data bytes whose previous present byte is not data, and
  ``busy_start`` is a subset of it in the same beat. ``live_q`` holds only
  positions above the first start, so ``busy_clip`` keeps it, and
  ``lower_mask`` (``start_mask_q``) includes it.
- After a merge step with ``doubles``: a packet is open, no control byte
  lies below the base, something is present above it, the close does not
  decide, and the beat has a close. A close is a present control byte after
  a data byte, so the beat has a control byte, and it lies above the base.
  The close does not decide, so a data byte above the base lies below the
  beat's first control byte. That step does not open (``closes`` is 0), so
  ``live_q`` is all ones and ``busy_clip`` keeps the data byte. ``first_q``
  is 0 in the busy step: it is 1 only in the first window after an open,
  and that window holds the start byte, so it is sent and clears
  ``first_q``. ``lower_mask`` is then ``base_mask_q``, which holds the data
  byte.

A monitor in a probe top in the build folder counted the busy steps of 66
runs on the RTL (the twelve tests of sign-off's bench on seed 1, framing
seeds 2 to 40, and backpressure, rotator and backlog seeds 2 to 6): 73,344
busy steps, none without a data byte. The same runs had 70 merge steps with
a packet open and no data byte, one or more in every framing run. An
equivalence proof of a merge-and-rotator wrapper against the mutant was
tried and not obtained, because the equivalence checker refused the
flattened netlists (``golden-unparsable ... reg is not read here``).

The rotator change under way lets a busy step that leaves no packet open
also take the next merged beat in the same cycle. The busy step's window
then no longer comes from the ``prev_*`` beat alone, so the argument above
must be made again, and the script run again, on the new rotator.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before this run (framing, seed 1)
     - Framing, seed 1
     - Framing, seeds 1 to 40
     - Rotator, seeds 1 to 6
   * - merge-emit
     - survives
     - killed
     - killed on 38 seeds; 14 and 17 fail on the RTL too
     - survives
   * - busy-emit
     - survives
     - survives
     - survives; 14 and 17 fail on the RTL too
     - survives

The RTL passes framing seeds 1 to 40 except 14 and 17, which fail the
read-latency assertion as in row read_latency (run framing-rejoin-1).

Not checked
-----------

- busy-emit is judged equivalent by the reasoning above and by simulation,
  not by a proof.
- The mutants were run in the four-state simulator only, not in sign-off's
  bench, and the rotator test does not catch merge-emit.
- The argument for busy-emit was made at the ``ROT_POSITIONS`` of the
  build (32); the steps named in it do not depend on the grain, but no run
  used 8 or 16.
