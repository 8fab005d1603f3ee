#!/bin/bash
# Hand-made rotator mutants. Each is one sed edit of rtl/top/lal_rotator.sv in a scratch copy under
# build/mutants, run through the bench's seed runs (make bench-seeds) with a design description that
# names the copy. The RTL runs the same seeds first. A mutant is killed by a run that passes on the RTL
# and fails on the mutant with a bench failure or an assertion; a mutant run that fails any other way,
# or an edit that no longer matches exactly one line, stops the script with exit 2.
#
#   scripts/rotator_mutants.sh [MUTANT...]     SEEDS="1 2" TESTS="framing rotator" by default "1" and "framing rotator"
set -euo pipefail
cd "$(dirname "$0")/.."

seeds=${SEEDS:-1}
tests=${TESTS:-framing rotator}
jobs=${JOBS:-4}
source_file=rtl/top/lal_rotator.sv

# merge-emit: the merge step emits on open_q alone, so a window with no data byte is sent
# busy-emit: the busy step always emits, whatever the window holds
edit_of() {
  case $1 in
    rtl) echo '' ;;
    merge-emit) echo 's/^\( *emit = \)open_q \&\& has_data;$/\1open_q;/' ;;
    busy-emit) echo "s/^\\( *emit = \\)has_data;\$/\\11'b1;/" ;;
    *) echo "no mutant named $1" >&2; exit 2 ;;
  esac
}

mutants=("$@")
if [ ${#mutants[@]} -eq 0 ]; then
  mutants=(merge-emit busy-emit)
fi

label="the rotator"
scratch_prefix=
source scripts/mutant_runs.sh
run_mutants "${mutants[@]}"
