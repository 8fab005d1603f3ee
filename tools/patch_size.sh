#!/bin/bash
# Synthesizes the register block alone from the frozen and the patched
# sources for area, and counts the cells of each type that the patch adds
# and removes: patch_size.sh OUT FROZEN_DIR PATCHED_DIR LIB TECH_LEF
set -euo pipefail
out=$1
frozen=$2
patched=$3
lib=$4
tech_lef=$5
mkdir -p "$out"

for side in frozen patched; do
  dir=${!side}
  gatesyn --top lal_regs --lib "$lib" --lef "$tech_lef" --threads 4 --same-polarity \
    --dont-use 'sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*' \
    -o "$out/$side.v" \
    "$dir"/rtl/common/lal_pkg.sv "$dir"/rtl/common/lal_sync.sv "$dir"/rtl/top/lal_regs.sv \
    "$dir"/rtl/top/lal_regs_core.sv "$dir"/rtl/top/lal_regs_counter.sv "$dir"/rtl/top/lal_regs_gray_step.sv \
    > "$out/$side.log" 2>&1 || { tail -20 "$out/$side.log"; exit 1; }
  grep -q 'FLOW-040' "$out/$side.log"
done

python3 - "$out" <<'COUNT'
import collections, re, sys
out = sys.argv[1]
def cells(side):
    counts = collections.Counter()
    for match in re.finditer(r'\n\s*(sg13g2_\w+)\s+\S+\s*\(', open(f'{out}/{side}.v').read()):
        counts[match.group(1)] += 1
    return counts
frozen, patched = cells('frozen'), cells('patched')
kinds = sorted(set(frozen) | set(patched))
added = sum(max(0, patched[k] - frozen[k]) for k in kinds)
removed = sum(max(0, frozen[k] - patched[k]) for k in kinds)
for kind in kinds:
    if frozen[kind] != patched[kind]:
        print(f'{kind} {frozen[kind]} {patched[kind]}')
print(f'register block: {sum(frozen.values())} cells frozen, {sum(patched.values())} patched; '
      f'by type the patch adds {added} and removes {removed}')
COUNT
