# Runs hand-made mutants of one RTL file, for scripts/rotator_mutants.sh and scripts/deskew_mutants.sh,
# which set source_file, scratch_prefix, label, seeds, tests and jobs and define edit_of before sourcing
# this file. Each mutant is one sed edit of the source in a scratch copy under build/mutants, run through
# the bench's seed runs (make bench-seeds) with a design description that names the copy. The RTL runs
# the same seeds first. A mutant is killed by a run that passes on the RTL and fails on the mutant with a
# bench failure or an assertion; a mutant run that fails any other way, or an edit that no longer
# matches exactly one line, stops the script with exit 2. PLUSARGS reach every run.

run_mutants() {
  local module status mutant scratch difference changed killed verdict log
  module=$(basename "$source_file")
  status=0
  for mutant in rtl "$@"; do
    scratch=build/mutants/$scratch_prefix$mutant
    rm -rf "$scratch"
    mkdir -p "$scratch"
    sed -e "$(edit_of "$mutant")" "$source_file" > "$scratch/$module"

    difference=$(diff "$source_file" "$scratch/$module" || true)
    changed=$(grep -c '^>' <<< "$difference" || true)
    if [ "$changed" -ne $([ "$mutant" = rtl ] && echo 0 || echo 1) ]; then
      echo "$mutant: the edit changes $changed lines of $source_file" >&2
      exit 2
    fi
    if [ "$mutant" = rtl ]; then
      echo "rtl: $label as written"
    else
      echo "$mutant: line ${difference%%c*}"
      grep '^[<>]' <<< "$difference" | sed 's/^/  /'
    fi

    python3 - "$scratch" "$source_file" "$module" <<'PY'
import json, sys
scratch, source, module = sys.argv[1:4]
design = json.load(open("designs/lal_top.json"))
design["files"] = [scratch + "/" + module if f == source else f for f in design["files"]]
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
        if grep -q ': PASS' "build/mutants/${scratch_prefix}rtl/seeds/$(basename "$verdict")"; then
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
}
