#!/usr/bin/env python3
"""Measures the cell area and utilisation of each partition, the top band's
use and the channels between the placed lanes from the final DEFs, and holds
the lane boxes and channels to the floorplan of the specification. Exits 1
on any miss or when an input can't be read."""

import argparse
import os
import re
import sys

LANE = "lal_lane"
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
LANE_SIZE = (792000, 967680)
LANE_X = 29760
LANE_PITCH = 821760
LANE_Y = 7560
CHANNEL = 29760
DIE = (3316800, 1247400)
BAND = (975240, 1247400)
PLACEMENT_TOLERANCE = 10
UTILISATION_LIMIT = 60.0
TARGET = 52.0
SRAMS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist")
SPARE_PREFIX = "spare_"
KINDS = ("cell", "fill", "tap", "decap", "antenna", "macro")


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from error


def lef_macros(paths, dbu):
    """Size in database units and kind of every macro of the LEFs, and the sizes of their sites."""
    macros = {}
    sites = {}
    for path in paths:
        text = read(path)
        for name, width, height in re.findall(r"^SITE\s+(\S+)\s*\n.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;.*?^END\s+\1\b",
                                              text, re.M | re.S):
            sites[name] = (round(float(width) * dbu), round(float(height) * dbu))
        found = 0
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?\s*;", body, re.M)
            if not size or not kind:
                raise Unreadable(f"{path}: MACRO {name} has no SIZE or CLASS")
            width, height = (round(float(value) * dbu) for value in size.groups())
            major, minor = kind.group(1), kind.group(2)
            if major in ("BLOCK", "RING", "PAD", "COVER"):
                category = "macro"
            elif minor == "ANTENNACELL":
                category = "antenna"
            elif minor == "WELLTAP" or "tap" in name:
                category = "tap"
            elif "decap" in name:
                category = "decap"
            elif minor == "SPACER" or "fill" in name:
                category = "fill"
            elif major == "CORE":
                category = "cell"
            else:
                raise Unreadable(f"{path}: MACRO {name} of CLASS {major} {minor or ''} is not a cell, filler or macro")
            macros[name] = (width, height, category)
            found += 1
        if not found:
            raise Unreadable(f"{path}: no MACRO")
    return macros, sites


class Def:
    def __init__(self, path):
        text = read(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        if not units or not die:
            raise Unreadable(f"{path}: no UNITS or rectangular DIEAREA")
        self.path = path
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())
        self.rows = []
        for row in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                               text, re.M):
            self.rows.append((row.group(2), int(row.group(3)), int(row.group(4)), int(row.group(6)), int(row.group(7)),
                              int(row.group(8)), int(row.group(9))))
        if not self.rows:
            raise Unreadable(f"{path}: no ROW")
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise Unreadable(f"{path}: no COMPONENTS")
        self.components = {}
        for entry in section.group(2).split(";"):
            if not entry.strip():
                continue
            match = re.fullmatch(r"\s*-\s+(\S+)\s+(\S+)((?:\s+\+\s+(?:SOURCE|WEIGHT|REGION|EEQMASTER)\s+\S+)*)"
                                 r"\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)"
                                 r"((?:\s+\+\s+(?:SOURCE|WEIGHT|REGION|HALO|ROUTEHALO)\s+[^+]+)*)\s*", entry, re.S)
            if not match:
                words = entry.split()
                raise Unreadable(f"{path}: unplaced or unread component {words[1] if len(words) > 1 else entry.strip()[:40]}")
            name, master, _options, status, x, y, orient, _more = match.groups()
            self.components[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
        if len(self.components) != int(section.group(1)):
            raise Unreadable(f"{path}: {len(self.components)} components read, {section.group(1)} declared")

    def core(self, sites):
        """Bounding box of the rows."""
        boxes = []
        for site, x, y, columns, lines, step_x, step_y in self.rows:
            if site not in sites:
                raise Unreadable(f"{self.path}: no LEF size for site {site}")
            width, height = sites[site]
            boxes.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def box(component, macros):
    master, _status, x, y, orient = component
    width, height, _category = macros[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def micron(value, dbu, digits=2):
    return f"{value / dbu:,.{digits}f}"


def area(value, dbu):
    return f"{value / dbu / dbu:,.0f}"


def tally(layout, macros, keep=lambda name, component: True):
    sums = dict.fromkeys(KINDS, 0)
    counts = dict.fromkeys(KINDS, 0)
    for name, component in layout.components.items():
        if component[0] not in macros:
            raise Unreadable(f"{layout.path}: no LEF for {component[0]} ({name})")
        if not keep(name, component):
            continue
        width, height, category = macros[component[0]]
        sums[category] += width * height
        counts[category] += 1
    return sums, counts


def check(arguments):
    misses = []
    notes = []
    lane_layout = Def(arguments.lane_def)
    top_layout = Def(arguments.top_def)
    if lane_layout.dbu != top_layout.dbu:
        raise Unreadable(f"DEF units differ: {lane_layout.dbu} and {top_layout.dbu}")
    dbu = lane_layout.dbu
    scale = dbu / 1000
    plan = {key: round(value * scale) for key, value in
            (("lane_width", LANE_SIZE[0]), ("lane_height", LANE_SIZE[1]), ("x", LANE_X), ("pitch", LANE_PITCH),
             ("y", LANE_Y), ("channel", CHANNEL), ("die_width", DIE[0]), ("die_height", DIE[1]),
             ("band_bottom", BAND[0]), ("band_top", BAND[1]), ("tolerance", PLACEMENT_TOLERANCE))}
    macros, sites = lef_macros([arguments.cell_lef] + [os.path.join(arguments.sram_lefs, f"{name}.lef") for name in SRAMS]
                        + [arguments.lane_lef], dbu)
    if LANE not in macros:
        raise Unreadable(f"{arguments.lane_lef}: no MACRO {LANE}")

    # outlines against the plan
    for level, layout, width, height in (("lal_lane", lane_layout, plan["lane_width"], plan["lane_height"]),
                                         ("lal_top", top_layout, plan["die_width"], plan["die_height"])):
        x0, y0, x1, y1 = layout.die
        if abs(x1 - x0 - width) > plan["tolerance"] or abs(y1 - y0 - height) > plan["tolerance"]:
            misses.append(f"{level}: die {micron(x1 - x0, dbu)} x {micron(y1 - y0, dbu)} um, planned "
                          f"{micron(width, dbu)} x {micron(height, dbu)}")
    lane_width, lane_height, _category = macros[LANE]
    if abs(lane_width - plan["lane_width"]) > plan["tolerance"] or abs(lane_height - plan["lane_height"]) > plan["tolerance"]:
        misses.append(f"lane abstract {micron(lane_width, dbu)} x {micron(lane_height, dbu)} um, planned "
                      f"{micron(plan['lane_width'], dbu)} x {micron(plan['lane_height'], dbu)}")

    # partitions: cells by kind, macros, core
    partitions = []
    for level, layout in (("lal_lane", lane_layout), ("lal_top", top_layout)):
        sums, counts = tally(layout, macros)
        core_box = layout.core(sites)
        core = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
        if core_box != layout.die:
            notes.append(f"{level}: rows span {core_box}, die {layout.die}; the rows' box is taken as the core")
        free = core - sums["macro"]
        if free <= 0:
            raise Unreadable(f"{level}: macros cover the core")
        utilisation = 100.0 * sums["cell"] / free
        planned = 100.0 * (sums["cell"] + sums["macro"]) / core
        partitions.append((level, sums, counts, core, utilisation, planned))
        notes.append(f"{level}: {counts['cell']} cells {area(sums['cell'], dbu)} um2, {counts['macro']} macros "
                     f"{area(sums['macro'], dbu)} um2, core {area(core, dbu)} um2, cells over core less macros "
                     f"{utilisation:.1f}%, cells and macros over core {planned:.1f}%"
                     f"{f' (target {TARGET:.0f}%)' if level == 'lal_lane' else ''}")
        spares, spare_count = tally(layout, macros, lambda name, _component: name.startswith(SPARE_PREFIX))
        notes.append(f"{level}: {spare_count['cell']} spare cells {area(spares['cell'], dbu)} um2, counted in the cells above")
        if level == "lal_lane" and utilisation > UTILISATION_LIMIT:
            misses.append(f"lal_lane: utilisation {utilisation:.1f}% is over {UTILISATION_LIMIT:.0f}%")
        if level == "lal_lane" and planned > TARGET:
            misses.append(f"lal_lane: cells and macros take {planned:.2f}% of the core, over the {TARGET:.1f}% of the "
                          f"specification (section Lane size)")

    # lane boxes against the plan
    lanes = {name: component for name, component in top_layout.components.items() if component[0] == LANE}
    boxes = {}
    for index, name in enumerate(LANES):
        if name not in lanes:
            misses.append(f"{name}: not placed in the top")
            continue
        boxes[name] = box(lanes[name], macros)
        x = plan["x"] + index * plan["pitch"]
        planned = (x, plan["y"], x + plan["lane_width"], plan["y"] + plan["lane_height"])
        if lanes[name][4] != "N" or lanes[name][1] not in ("FIXED", "PLACED"):
            misses.append(f"{name}: {lanes[name][1]} {lanes[name][4]}, planned fixed and unrotated")
        if max(abs(a - b) for a, b in zip(boxes[name], planned)) > plan["tolerance"]:
            misses.append(f"{name}: box ({', '.join(micron(v, dbu) for v in boxes[name])}) um is off the planned "
                          f"({', '.join(micron(v, dbu) for v in planned)}) by more than {micron(plan['tolerance'], dbu)} um")
    extra = sorted(set(lanes) - set(LANES))
    if extra:
        misses.append(f"lane instances not in the plan: {extra}")

    # channels and band
    channels = []
    if len(boxes) == len(LANES):
        x0, y0, x1, y1 = top_layout.die
        ordered = [boxes[name] for name in LANES]
        channels.append(("west edge", ordered[0][0] - x0, plan["channel"]))
        for index in range(len(LANES) - 1):
            channels.append((f"{LANES[index]} to {LANES[index + 1]}", ordered[index + 1][0] - ordered[index][2], plan["channel"]))
        channels.append(("east edge", x1 - ordered[-1][2], plan["channel"]))
        channels.append(("band height", y1 - max(b[3] for b in ordered), plan["band_top"] - plan["band_bottom"]))
        channels.append(("port strip", min(b[1] for b in ordered) - y0, plan["y"]))
        for label, width, planned in channels:
            if width < planned:
                misses.append(f"{label}: {micron(width, dbu)} um, narrower than the planned {micron(planned, dbu)} um")

    # band above the lanes
    band_area = (top_layout.die[2] - top_layout.die[0]) * (plan["band_top"] - plan["band_bottom"])
    band_sums, band_counts = tally(top_layout, macros, lambda _name, component: component[0] != LANE and
                                   box(component, macros)[1] >= plan["band_bottom"] and
                                   box(component, macros)[3] <= plan["band_top"])
    band = (band_sums, band_counts, band_area, 100.0 * band_sums["cell"] / band_area)
    top_sums = partitions[1][1]
    notes.append(f"lal_top: {partitions[1][2]['cell'] - band_counts['cell']} cells "
                 f"{area(top_sums['cell'] - band_sums['cell'], dbu)} um2 stand in the port strip and the channels")
    notes.append(f"band y = {micron(plan['band_bottom'], dbu)} to {micron(plan['band_top'], dbu)} um: "
                 f"{band_counts['cell']} cells {area(band_sums['cell'], dbu)} um2 of {area(band_area, dbu)} um2, {band[3]:.1f}%")
    return misses, notes, partitions, channels, band, dbu


def tables(partitions, channels, band, dbu):
    lines = ["| Partition | Standard cells (um2) | Fill (um2) | Tap (um2) | Decap (um2) | Antenna (um2) | Macros (um2) "
             "| Core (um2) | Utilisation | Cells and macros over core |",
             "|---|---|---|---|---|---|---|---|---|---|"]
    for level, sums, counts, core, utilisation, planned in partitions:
        lines.append(f"| `{level}` | {area(sums['cell'], dbu)} ({counts['cell']:,}) | {area(sums['fill'], dbu)} "
                     f"({counts['fill']:,}) | {area(sums['tap'], dbu)} ({counts['tap']}) | {area(sums['decap'], dbu)} "
                     f"({counts['decap']}) | {area(sums['antenna'], dbu)} ({counts['antenna']}) | "
                     f"{area(sums['macro'], dbu)} ({counts['macro']}) | {area(core, dbu)} | {utilisation:.1f}% | {planned:.1f}% |")
    band_sums, band_counts, band_area, band_use = band
    lines.append(f"| top band, y = {micron(BAND[0] * dbu // 1000, dbu)} to {micron(BAND[1] * dbu // 1000, dbu)} um "
                 f"| {area(band_sums['cell'], dbu)} ({band_counts['cell']:,}) | {area(band_sums['fill'], dbu)} "
                 f"({band_counts['fill']:,}) | {area(band_sums['tap'], dbu)} ({band_counts['tap']}) | "
                 f"{area(band_sums['decap'], dbu)} ({band_counts['decap']}) | {area(band_sums['antenna'], dbu)} "
                 f"({band_counts['antenna']}) | 0 | {area(band_area, dbu)} | {band_use:.1f}% | {band_use:.1f}% |")
    lines += ["", "| Channel | Planned (um) | Measured (um) |", "|---|---|---|"]
    for label, width, planned in channels:
        lines.append(f"| {label} | {micron(planned, dbu)} | {micron(width, dbu)} |")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--cell-lef", default=os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"))
    parser.add_argument("--sram-lefs", default=os.path.join(kit, "sg13g2_sram", "lef"))
    arguments = parser.parse_args()
    try:
        misses, notes, partitions, channels, band, dbu = check(arguments)
    except (Unreadable, KeyError, ValueError) as error:
        print(f"check_utilisation: cannot check: {error}")
        sys.exit(1)
    for note in notes:
        print(f"note: {note}")
    print()
    print("\n".join(tables(partitions, channels, band, dbu)))
    print()
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"check_utilisation: {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
