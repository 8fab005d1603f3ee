#!/usr/bin/env python3
"""Two bad copies of a level's DEF for the spare check: one group without
one of its cells, and one group taken out whole, the group that is the
nearest to the most other cells. Prints what each copy lacks."""

import argparse
import re
import sys
from collections import Counter


def drop(text, names):
    """The DEF without the named components and their net connections."""
    head, rest = text.split("\nCOMPONENTS ", 1)
    count, rest = rest.split(";", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    entries = [entry for entry in body.split(";") if entry.strip()]
    kept = [entry for entry in entries if entry.split()[1] not in names]
    if len(entries) - len(kept) != len(names):
        raise SystemExit(f"spare_bad_inputs: {len(entries) - len(kept)} of {len(names)} components found")
    text = f"{head}\nCOMPONENTS {len(kept)} ;{';'.join(kept)};\nEND COMPONENTS{tail}"
    pattern = re.compile(r"\(\s*(?:%s)\s+\S+\s*\)" % "|".join(re.escape(name) for name in names))
    return pattern.sub("", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--missing-master", required=True, help="DEF without one cell of the first group")
    parser.add_argument("--missing-group", required=True, help="DEF without one whole group")
    parser.add_argument("--kind", default="xor", help="kind of the cell taken out of the first group")
    args = parser.parse_args()
    with open(args.def_path) as handle:
        text = handle.read()

    spares = re.findall(r"^\s*-\s+(spare_g(\d+)_([a-z]+)(\d+))\s+\S+\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not spares:
        raise SystemExit("spare_bad_inputs: no spare cell")
    first = min(int(group) for _name, group, *_rest in spares)
    victim = f"spare_g{first}_{args.kind}0"
    with open(args.missing_master, "w") as handle:
        handle.write(drop(text, [victim]))
    print(f"{args.missing_master}: without {victim}")

    # the group nearest to the most other cells
    centres = {}
    for name, group, _kind, _k, x, y in spares:
        centres.setdefault(int(group), []).append((int(x), int(y)))
    centres = {group: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for group, points in centres.items()}
    nearest = Counter()
    for x, y in re.findall(r"^\s*-\s+(?!spare_)\S+\s+sg13g2_(?!fill|decap|antenna)\S+\s.*?\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)",
                           text, re.M):
        x, y = int(x), int(y)
        nearest[min(centres, key=lambda group: abs(centres[group][0] - x) + abs(centres[group][1] - y))] += 1
    group = nearest.most_common(1)[0][0]
    names = [name for name, number, *_rest in spares if int(number) == group]
    with open(args.missing_group, "w") as handle:
        handle.write(drop(text, names))
    print(f"{args.missing_group}: without group {group} ({len(names)} cells), the nearest group to {nearest[group]} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
