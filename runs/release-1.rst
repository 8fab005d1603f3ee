release-1: the release bars on the lane; the top's release run still to come
============================================================================

After run make-signoff-2 (``make signoff``, which also ran ``make
handoff``, on a clean clone of commit 7785b8e), ``signoff run
signoff/lal_lane.toml --release`` ran in the same checkout and build::

   SIGNOFF PASS lal_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lane meets the release bars, under which no item may stay open. It has
no row of its own in the pending list, and its figures equal those of
make-signoff-2.

The top's release run (``signoff run signoff/lal_top.toml --release``) was
not made: a whole run of the top takes about 90 minutes, most of it the
DRC, and could not finish in the working time left. It is expected to fail
on the rows that stay open in ``signoff/pending`` (read_latency,
bench-join-late, regs_mutants and the bench-* and gatesim-* rows), since the
release bars allow no open item. Release 1.0 is therefore not made, and
the README has no Release 1.0 section yet.
