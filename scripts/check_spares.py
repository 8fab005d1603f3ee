#!/usr/bin/env python3
"""Spare groups of one level, read from its DEF and the LEFs of its cells,
held to the spare rules of the specification (section Spare cells): the mix
of every group, the level's clock gates, the tie-off, the keep-out areas and
the distance of every other standard cell from a group centre. Exits 1 on
any miss, 2 when an input can't be read."""

import argparse
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_g(\d+)_([a-z]+)(\d+)$")
MIX = (
    ("NAND2", re.compile(r"^sg13g2_nand2_\d+$"), 2),
    ("NOR2", re.compile(r"^sg13g2_nor2_\d+$"), 2),
    ("inverter", re.compile(r"^sg13g2_inv_\d+$"), 2),
    ("AOI21", re.compile(r"^sg13g2_a21oi_\d+$"), 1),
    ("OAI21", re.compile(r"^sg13g2_o21ai_\d+$"), 1),
    ("XOR2", re.compile(r"^sg13g2_xor2_\d+$"), 1),
    ("MUX2", re.compile(r"^sg13g2_mux2_\d+$"), 1),
    ("buffer of drive 2 or more", re.compile(r"^sg13g2_buf_(?:[2-9]|\d\d+)$"), 1),
    ("flop with asynchronous reset", re.compile(r"^sg13g2_dfrbpq?_\d+$"), 1),
    ("tie low", re.compile(r"^sg13g2_tielo$"), 2),
    ("tie high", re.compile(r"^sg13g2_tiehi$"), 2),
)
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
TIE_PIN = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}
RESET_PINS = ("RESET_B",)
HELD_LOW = re.compile(r"^sg13g2_(dfrbpq?_\d+|slgcp_\d+)$")
TIE_LOADS = 8
GATES_PER_LEVEL = 2
REACH = 150.0
CLUSTER = (40.0, 22.68)
HALO = 20.0
# The top places buffers and hold delay cells of its own below the band (strip, port, repair and trunk buffers),
# where no group may go. An ECO there removes or bypasses such a cell in metal and needs no spare, so these
# masters are counted and pass; any other cell below the band fails.
TOP_OUTSIDE = re.compile(r"^sg13g2_(buf_|dlygate)")

class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from error


def read_lefs(paths):
    """Size (um), class and pin directions of every macro."""
    macros = {}
    for path in paths:
        text = read(path)
        found = 0
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?\s*;", body, re.M)
            if not size or not kind:
                raise Unreadable(f"{path}: MACRO {name} has no SIZE or CLASS")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin] = direction.group(1) if direction else "INOUT"
            macros[name] = (float(size.group(1)), float(size.group(2)), kind.group(1), kind.group(2) or "", pins)
            found += 1
        if not found:
            raise Unreadable(f"{path}: no MACRO")
    return macros


def category(name, macro):
    major, minor = macro[2], macro[3]
    if major in ("BLOCK", "RING", "PAD", "COVER"):
        return "block"
    if minor == "ANTENNACELL" or "antenna" in name:
        return "antenna"
    if minor == "WELLTAP" or "tap" in name:
        return "tap"
    if "decap" in name or "fill" in name or minor == "SPACER":
        return "fill"
    return "cell"


class Layout:
    def __init__(self, path, macros):
        text = read(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not units:
            raise Unreadable(f"{path}: no UNITS")
        dbu = float(units.group(1))
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise Unreadable(f"{path}: no COMPONENTS")
        self.cells = {}
        for entry in section.group(2).split(";"):
            if not entry.strip():
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             entry, re.S)
            if not match:
                words = entry.split()
                raise Unreadable(f"{path}: unplaced or unread component {words[1] if len(words) > 1 else entry[:40]}")
            name, master, x, y, orient = match.groups()
            if master not in macros:
                raise Unreadable(f"{path}: no LEF for {master} ({name})")
            width, height = macros[master][:2]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / dbu, int(y) / dbu
            self.cells[name.replace("\\", "")] = (master, (x, y, x + width, y + height))
        if len(self.cells) != int(section.group(1)):
            raise Unreadable(f"{path}: {len(self.cells)} components read, {section.group(1)} declared")

        # connections of every net, up to its first option
        section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.M | re.S)
        if not section:
            raise Unreadable(f"{path}: no NETS")
        self.pin_net = {}
        self.net_pins = {}
        count = 0
        for entry in re.split(r";\s*\n", section.group(2)):
            if not entry.strip():
                continue
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                raise Unreadable(f"{path}: unread net entry {entry.strip()[:40]}")
            net = match.group(1).replace("\\", "")
            head = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
            pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.net_pins[net] = pins
            for pin in pins:
                self.pin_net[pin] = net
            count += 1
        if count != int(section.group(1)):
            raise Unreadable(f"{path}: {count} nets read, {section.group(1)} declared")


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    args = parser.parse_args()
    try:
        macros = read_lefs(args.lef)
        layout = Layout(args.def_path, macros)
    except Unreadable as error:
        print(f"check_spares: {error}")
        return 2

    misses = []

    # groups by name
    groups = defaultdict(dict)
    for name, (master, box) in layout.cells.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            misses.append(f"{name}: spare name not of the form spare_g<N>_<kind><k>")
            continue
        groups[int(match.group(1))][name] = (master, box)
    if not groups:
        misses.append("no spare group")

    # keep-out areas: SRAM halos in the lane, everything below the band at the top
    blocks = [box for name, (master, box) in layout.cells.items() if category(master, macros[master]) == "block"]
    if args.level == "lane":
        keepouts = [(box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO) for box in blocks]
        floor = None
    else:
        if not blocks:
            print("check_spares: the top has no partition")
            return 2
        floor = max(box[3] for box in blocks)
        keepouts = []

    centres = {}
    gates = 0
    area = 0.0
    for number, cells in sorted(groups.items()):
        label = f"group {number}"
        masters = Counter(master for master, _box in cells.values())
        for what, pattern, least in MIX:
            have = sum(count for master, count in masters.items() if pattern.match(master))
            if have < least:
                misses.append(f"{label}: {have} {what} ({least} needed)")
        gates += sum(count for master, count in masters.items() if CLOCK_GATE.match(master))
        boxes = [box for _master, box in cells.values()]
        bound = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        centres[number] = centre(bound)
        area += sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        if bound[2] - bound[0] > CLUSTER[0] + 1e-6 or bound[3] - bound[1] > CLUSTER[1] + 1e-6:
            misses.append(f"{label}: cells spread over {bound[2] - bound[0]:.2f} x {bound[3] - bound[1]:.2f} um, "
                          f"at most {CLUSTER[0]:.2f} x {CLUSTER[1]:.2f}")
        for name, (master, box) in cells.items():
            if any(overlaps(box, keepout) for keepout in keepouts):
                misses.append(f"{label}: {name} lies in an SRAM halo")
            if floor is not None and box[1] < floor - 1e-6:
                misses.append(f"{label}: {name} lies below the band, in a channel or the port strip")

        # tie-off: inputs on the group's own ties, at most eight on a tie, the reset pin high, the flop's and
        # the clock gate's other inputs low, outputs open
        tie_nets = {}
        for name, (master, _box) in cells.items():
            if master not in TIE_PIN:
                continue
            net = layout.pin_net.get((name, TIE_PIN[master]))
            if net is None:
                misses.append(f"{label}: tie {name} drives nothing")
                continue
            tie_nets[net] = "L_HI" if master == "sg13g2_tiehi" else "L_LO"
            strangers = [f"{i}/{p}" for i, p in layout.net_pins[net] if i not in cells]
            if strangers:
                misses.append(f"{label}: tie net {net} reaches {strangers[:3]} outside the group")
            loads = len(layout.net_pins[net]) - 1
            if loads > TIE_LOADS:
                misses.append(f"{label}: tie net {net} carries {loads} loads (at most {TIE_LOADS})")
        for name, (master, _box) in cells.items():
            for pin, direction in macros[master][4].items():
                if master in TIE_PIN:
                    continue
                net = layout.pin_net.get((name, pin))
                if direction == "OUTPUT":
                    if net is not None:
                        misses.append(f"{label}: output {name}/{pin} is connected to {net}")
                    continue
                if pin in RESET_PINS:
                    wanted = ("L_HI",)
                elif HELD_LOW.match(master):
                    wanted = ("L_LO",)
                else:
                    wanted = ("L_LO", "L_HI")
                if net is None or tie_nets.get(net) not in wanted:
                    misses.append(f"{label}: input {name}/{pin} is on {net or 'no net'}, not on a "
                                  f"{'tie high' if wanted == ('L_HI',) else 'tie low' if wanted == ('L_LO',) else 'tie'}"
                                  f" of the group")
    if gates < GATES_PER_LEVEL:
        misses.append(f"{gates} spare clock gates ({GATES_PER_LEVEL} needed)")

    # every other standard cell within reach of a group centre
    worst = (0.0, None)
    exceptions = Counter()
    far = []
    points = list(centres.values())
    for name, (master, box) in layout.cells.items():
        if name.startswith("spare_") or category(master, macros[master]) != "cell":
            continue
        x, y = centre(box)
        if floor is not None and y < floor:
            region = "port strip" if box[3] <= min(b[1] for b in blocks) + 1e-6 else "channels"
            if TOP_OUTSIDE.match(master):
                exceptions[f"{re.sub(r'[0-9]+', '', name)} ({master}) in the {region}"] += 1
            else:
                misses.append(f"{name} ({master}) lies below the band, in the {region}, where no group may go")
            continue
        if not points:
            continue
        distance = min(abs(x - px) + abs(y - py) for px, py in points)
        if distance > worst[0]:
            worst = (distance, name)
        if distance > REACH:
            far.append((distance, name))
    if far:
        far.sort(reverse=True)
        misses.append(f"{len(far)} cells more than {REACH:.0f} um from the nearest group centre, such as "
                      + ", ".join(f"{name} at {distance:.1f} um" for distance, name in far[:3]))

    spare_cells = sum(len(cells) for cells in groups.values())
    print(f"groups {len(groups)}, spare cells {spare_cells}, area {area:,.1f} um2, clock gates {gates}")
    if worst[1]:
        print(f"worst distance of a cell from the nearest group centre: {worst[0]:.1f} um ({worst[1]}), limit {REACH:.0f} um")
    for reason, count in sorted(exceptions.items()):
        print(f"below the band, no group needed: {count} {reason}")
    for miss in misses:
        print(f"FAIL {miss}")
    print("spares: " + ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
