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

status=0
for mutant in rtl "${mutants[@]}"; do
  scratch=build/mutants/deskew-$mutant
  rm -rf "$scratch"
  mkdir -p "$scratch"
  sed -e "$(edit_of "$mutant")" $source_file > "$scratch/lal_deskew.sv"

  difference=$(diff $source_file "$scratch/lal_deskew.sv" || true)
  changed=$(grep -c '^>' <<< "$difference" || true)
  if [ "$changed" -ne $([ "$mutant" = rtl ] && echo 0 || echo 1) ]; then
    echo "$mutant: the edit changes $changed lines of $source_file" >&2
    exit 2
  fi
  if [ "$mutant" = rtl ]; then
    echo "rtl: deskew as written"
  else
    echo "$mutant: line ${difference%%c*}"
    grep '^[<>]' <<< "$difference" | sed 's/^/  /'
  fi

  python3 - "$scratch" <<'PY'
import json, sys
scratch = sys.argv[1]
design = json.load(open("designs/lal_top.json"))
design["files"] = [scratch + "/lal_deskew.sv" if f == "rtl/top/lal_deskew.sv" else f for f in design["files"]]
json.dump(design, open(scratch + "/lal_top.json", "w"), indent=2)
PY

  make --no-print-directory bench-seeds BENCH="$scratch" BENCH_DESIGN="../$scratch/lal_top" \
    BENCH_SEEDS="$seeds" BENCH_SEED_TESTS="$tests" BENCH_JOBS="$jobs" BENCH_PLUSARGS="${PLUSARGS:-}" \
    > "$scratch/make.log" 2>&1 || true
  grep -h ': \(PASS\|FAIL\)' "$scratch"/seeds/*.verdict | sed 's/^/  /'

  if [ "$mutant" = rtl ]; then
    continue
  fi
  killed=0
  for verdict in "$scratch"/seeds/*.verdict; do
    if grep -q ': FAIL' "$verdict"; then
      log=${verdict%.verdict}.log
      if ! grep -q -E 'BENCH FAIL|assertion failed' "$log"; then
        echo "$mutant: $(basename "$log") failed without a bench failure or an assertion" >&2
        exit 2
      fi
      if grep -q ': PASS' "build/mutants/deskew-rtl/seeds/$(basename "$verdict")"; then
        killed=$((killed + 1))
      fi
    fi
  done
  if [ $killed -gt 0 ]; then
    echo "$mutant: killed ($killed runs that pass on the RTL fail)"
  else
    echo "$mutant: survives"
    status=1
  fi
done
exit $status
