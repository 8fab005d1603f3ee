# Sourced by prove_placed.sh and prove_unit.sh: writes the checker's job for
# ref/TOP.v against net/TOP.v in WORK and runs it there, returning its status.
# equiv_run WORK TOP "CLOCKS" CONTROL_RULE [EXTRA JOB LINE ...]
equiv_run() {
  local work=$1 top=$2 clocks=$3 control_rule=$4
  shift 4
  list() { local out=""; for word in "$@"; do out="$out${out:+, }'$word'"; done; echo "[$out]"; }
  {
    cat <<JOB
input_paths:
  - ['ref/$top.v', 'ref/$top.v.boxes']
  - ['net/$top.v', 'ref/$top.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(list $EQUIV_LIBS)
mode: replace
golden_x: free
coarse_cells: true
clock: $(list $clocks)
JOB
    if [ $# -gt 0 ]; then
      printf '%s\n' "$@"
    fi
    cat <<JOB
control_rule: $control_rule
constants: {scan_en: 0}
hints: ['hints']
threads: 4
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB
  } > "$work/job.yaml"
  local status=0
  (cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
  return $status
}
