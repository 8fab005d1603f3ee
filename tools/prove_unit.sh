#!/bin/bash
# Proves a unit's synthesized netlist equal to the same unit's RTL at an
# earlier commit: prove_unit.sh UNIT SYNTH_DIR BASE "RTL FILES" "CLOCKS"
# The proof runs beside SYNTH_DIR, in its sibling folder equiv. The exit
# status is the checker's; a job that can't be set up exits 4 (refused),
# never 1, which only the checker's difference gives.
set -euo pipefail
trap 'exit 4' ERR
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

# inputs that the earlier unit lacks (scan_en before Release 2.1, the
# descrambler's rst_n before 2.2) get a port there that nothing reads
current=""
for file in $rtl; do
  if [ "$(basename "$file")" = "$unit.sv" ]; then
    current=$file
  fi
done
[ -n "$current" ] || { echo "no $unit.sv among the RTL files"; exit 4; }
added=""
while read -r line; do
  name=${line##* }
  width=$(echo "$line" | grep -oE '\[[^]]+\]' || true)
  if ! grep -qE "^ *input +logic +(\[[^]]+\] +)?$name\b" "$work/golden/$unit.sv"; then
    added="$added${added:+$'\n'}  input  logic ${width:+$width }$name,"
  fi
done < <(grep -oE '^ *input +logic +(\[[^]]+\] +)?\w+' "$current")
awk -v unit="$unit" -v added="$added" '
  $0 ~ "^module " unit "( |$)" { inside = 1 }
  { print }
  inside && !done && ($0 ~ /^\) \($/ || $0 ~ /^\($/ || $0 ~ "^module " unit " \\($") {
    if (added != "") print added
    done = 1
  }
' "$work/golden/$unit.sv" > "$work/golden/$unit.sv.new"
mv "$work/golden/$unit.sv.new" "$work/golden/$unit.sv"
[ -z "$added" ] || echo "inputs added to the earlier $unit: $(echo "$added" | awk '{ print $NF }' | tr -d , | xargs)"

gatesyn ref --top "$unit" --threads 4 --ignore-assertions --unit-per-file \
  $(for lib in $EQUIV_LIBS; do echo --lib "$lib"; done) \
  --findings "$work/ref/findings.txt" -o "$work/ref/$unit.v" $golden > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 4; }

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
