#!/bin/bash
# Proves a unit's synthesized netlist equal to the same unit's RTL at an
# earlier commit: prove_unit.sh UNIT SYNTH_DIR BASE "RTL FILES" "CLOCKS"
# The proof runs beside SYNTH_DIR, in its sibling folder equiv.
set -euo pipefail
unit=$1
synth=$(realpath "$2")
base=$3
rtl=$4
clocks=$5

# the checker refuses paths through links and inputs in its own folder
work=$(realpath -m "$synth/../equiv")
rm -rf "$work"
mkdir -p "$work/golden" "$work/ref" "$work/net"
cp -r "$synth/hints" "$work/hints"
cp "$synth/$unit.v" "$work/net/$unit.v"

# the earlier sources of the same files; a file that the base lacks (the
# clock gate wrapper) is not needed there
golden=""
for file in $rtl; do
  if git cat-file -e "$base:$file" 2>/dev/null; then
    git show "$base:$file" > "$work/golden/$(basename "$file")"
    golden="$golden $work/golden/$(basename "$file")"
  fi
done

# the earlier unit has no scan_en, so it gets one that nothing reads
awk -v unit="$unit" '
  $0 ~ "^module " unit "( |$)" { inside = 1 }
  { print }
  inside && !done && ($0 ~ /^\) \($/ || $0 ~ /^\($/ || $0 ~ "^module " unit " \\($") {
    print "  input  logic scan_en,"
    done = 1
  }
' "$work/golden/$unit.sv" > "$work/golden/$unit.sv.new"
mv "$work/golden/$unit.sv.new" "$work/golden/$unit.sv"
grep -q '^  input  logic scan_en,$' "$work/golden/$unit.sv" || { echo "no port list found in $unit"; exit 1; }

gatesyn ref --top "$unit" --threads 4 --ignore-assertions --unit-per-file \
  $(for lib in $EQUIV_LIBS; do echo --lib "$lib"; done) \
  --findings "$work/ref/findings.txt" -o "$work/ref/$unit.v" $golden > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

control_rule=on
if [ "$(echo $clocks | wc -w)" -gt 1 ]; then
  control_rule=off
fi
source "$(dirname "$(realpath "$0")")/equiv_run.sh"
status=0
equiv_run "$work" "$unit" "$clocks" "$control_rule" "clock_gates: as_enables" || status=$?
grep -E 'Verdict' "$work/run.log" || tail -5 "$work/run.log"
# only a proof passes; 1 is a difference and 2 no answer
exit $status
