#!/bin/bash
# Proves a placed netlist equal to the RTL: prove_placed.sh LEVEL ODB "RTL FILES" "CLOCKS"
set -euo pipefail
level=$1
odb=$(realpath "$2")
rtl=$3
clocks=$4
tools=$(dirname "$(realpath "$0")")

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "build/$level/equiv")
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
cp -r "build/$level/synth/hints" "$work/hints"

gatesyn ref --top "$level" --threads 4 --ignore-assertions --unit-per-file \
  $(for lib in $EQUIV_LIBS; do echo --lib "$lib"; done) \
  --remove-port scan_out --findings "$work/ref/findings.txt" \
  -o "$work/ref/$level.v" $rtl > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

EQUIV_ODB=$odb EQUIV_NETLIST="$work/net/$level.v" \
  laypnr -threads 4 -no_splash -exit "$tools/equiv_netlist.tcl" > "$work/net.log" 2>&1 \
  || { tail -20 "$work/net.log"; exit 1; }

list() { local out=""; for word in "$@"; do out="$out${out:+, }'$word'"; done; echo "[$out]"; }
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/$level.v', 'ref/$level.v.boxes']
  - ['net/$level.v', 'ref/$level.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $(list $EQUIV_LIBS)
mode: replace
golden_x: free
coarse_cells: true
clock: $(list $clocks)
control_rule: off
constants: {scan_en: 0}
hints: ['hints']
threads: 4
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
# only a proof passes; 1 is a difference and 2 no answer
exit $status
