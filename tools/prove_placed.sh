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

source "$tools/equiv_run.sh"
status=0
equiv_run "$work" "$level" "$clocks" off || status=$?
tail -5 "$work/run.log"
# only a proof passes; 1 is a difference and 2 no answer
exit $status
