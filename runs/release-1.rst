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
DRC, and could not finish in the working time left. In make-signoff-2 every
check of the top passed with none on the pending list, but the release bars
were not applied to it, so its release verdict is not known. The project's
own open rows (read_latency, bench-join-late and the others in
``signoff/pending``) are outside the sign-off command's checks and stay
open whatever its verdict. Release 1.0 is therefore not made, and
the README has no Release 1.0 section yet.

Both levels' release runs were made later on commit ce97072, after a new
whole ``make signoff`` there (run release-2, Release 1.0).
