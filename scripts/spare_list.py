#!/usr/bin/env python3
"""Spare cells of one level, read from its DEF: instance, master, lower left
corner in um and group, as a tab-separated list for the hand-off. Exits 1
when the DEF holds no spare, 2 when it can't be read."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_g(\d+)_[a-z]+\d+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                       re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.def_path) as handle:
            text = handle.read()
    except OSError as error:
        print(f"spare_list: {args.def_path}: {error.strerror}")
        return 2
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        print(f"spare_list: {args.def_path}: no UNITS or COMPONENTS")
        return 2
    dbu = int(units.group(1))
    spares = sorted(COMPONENT.findall(section.group(1)), key=lambda row: (int(row[1]), row[0]))
    if not spares:
        print(f"spare_list: {args.def_path}: no spare cell")
        return 1
    with open(args.out, "w") as handle:
        handle.write("instance\tmaster\tx_um\ty_um\tgroup\n")
        for name, group, master, x, y in spares:
            handle.write(f"{name}\t{master}\t{int(x) / dbu:.3f}\t{int(y) / dbu:.3f}\t{group}\n")
    print(f"spare_list: {len(spares)} spare cells in {len({row[1] for row in spares})} groups to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
