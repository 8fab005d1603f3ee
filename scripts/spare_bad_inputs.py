#!/usr/bin/env python3
"""Three bad copies of a level's DEF for the spare check: one group without
one of its cells, one group taken out whole (the group that is the nearest
to the most other cells), and one group whose two tie-low nets are joined
into one. Prints what each copy lacks."""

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
    parser.add_argument("--joined-ties", required=True, help="DEF with the first group's tie-low nets joined")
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

    # the first group's second tie-low net merged into its first
    keep, gone = f"spare_g{first}_tielo0_net", f"spare_g{first}_tielo1_net"
    nets = {}
    for name in (keep, gone):
        match = re.search(r"^(\s*-\s+%s\b)(.*?);" % re.escape(name), text, re.M | re.S)
        if not match:
            raise SystemExit(f"spare_bad_inputs: no net {name}")
        nets[name] = match
    pins = nets[gone].group(2).split("+", 1)[0]
    moved = [pin for pin in re.findall(r"\(\s*[A-Za-z_\\]\S*\s+\S+\s*\)", pins) if "tielo1 " not in pin]
    joined = text.replace(nets[gone].group(0), f"{nets[gone].group(1)} ( spare_g{first}_tielo1 L_LO ) + USE SIGNAL ;")
    joined = joined.replace(nets[keep].group(0), f"{nets[keep].group(1)} {' '.join(moved)}{nets[keep].group(2)};")
    with open(args.joined_ties, "w") as handle:
        handle.write(joined)
    print(f"{args.joined_ties}: {len(moved)} loads of {gone} moved onto {keep}")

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
