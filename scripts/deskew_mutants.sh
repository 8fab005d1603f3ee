#!/bin/bash
# Hand-made deskew mutants. Each is one sed edit of rtl/top/lal_deskew.sv in a scratch copy under
# build/mutants, run through the bench's seed runs (make bench-seeds) with a design description that
# names the copy. The RTL runs the same seeds first. A mutant is killed by a run that passes on the RTL
# and fails on the mutant with a bench failure or an assertion; a mutant run that fails any other way,
# or an edit that no longer matches exactly one line, stops the script with exit 2. PLUSARGS reach
# every run, for settings of a test such as +pacing_stop=150.
#
#   scripts/deskew_mutants.sh [MUTANT...]     SEEDS="1" TESTS="pacing" by default
set -euo pipefail
cd "$(dirname "$0")/.."

seeds=${SEEDS:-1}
tests=${TESTS:-pacing}
jobs=${JOBS:-4}
source_file=rtl/top/lal_deskew.sv

# reads-every-lane: the 64b/66b read skip after a beat with a data byte and a control byte is kept only
# when every group lane read in both cycles between, instead of any group lane
# reads-close-high: that skip is taken after every such beat in 64b/66b too, which throttles short
# packets below the line rate (named on the command line, for the linerate test)
edit_of() {
  case $1 in
    rtl) echo '' ;;
    reads-every-lane) echo 's/|(active \& rd_pop_late) \&\& |(active \& rd_pop)/\&(~active | rd_pop_late) \&\& \&(~active | rd_pop)/' ;;
    reads-close-high) echo "s/assign reads_close = .*;/assign reads_close = 1'b1;/" ;;
    *) echo "no mutant named $1" >&2; exit 2 ;;
  esac
}

mutants=("$@")
if [ ${#mutants[@]} -eq 0 ]; then
  mutants=(reads-every-lane)
fi

label="deskew"
scratch_prefix=deskew-
source scripts/mutant_runs.sh
run_mutants "${mutants[@]}"
