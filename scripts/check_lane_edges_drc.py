#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

LANE_CELL = "lal_lane"
LANE_COUNT = 4
LANE_SIZE = (792.00, 967.68)
CHANNEL = 29.76
DIE = (3316.80, 1247.40)
HALF_HEIGHT = 8.0
MARGIN = 1.0
METAL2 = (10, 0)
PLANT_SIZE = 0.1
LISTED_PER_RULE = 40

# polygons are split at 4,000 points, so that no GDS record is longer than
# 32 kB and the reader does not warn of unsigned record lengths
MAX_VERTICES = 4000


class CheckFailed(Exception):
    pass


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckFailed(f"{path} can't be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckFailed(f"{path}: no cell {top_name}")
    return layout, top


def plant_metal2(source, target, top_name, point):
    layout, top = read_layout(source, top_name)
    x, y = point
    half = PLANT_SIZE / 2
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(x - half, y - half, x + half, y + half))
    layout.write(target)
    print(f"planted a {PLANT_SIZE} x {PLANT_SIZE} um Metal2 square at ({x}, {y}) in {target}")


def lane_origins(top):
    origins = []
    for instance in top.each_inst():
        if instance.cell.name != LANE_CELL:
            continue
        trans = instance.dcplx_trans
        if trans.angle != 0 or trans.is_mirror() or trans.mag != 1:
            raise CheckFailed(f"{LANE_CELL} at {trans} is rotated, mirrored or scaled")
        origins.append((trans.disp.x, trans.disp.y))
    if len(origins) != LANE_COUNT:
        raise CheckFailed(f"found {len(origins)} instances of {LANE_CELL}, expected {LANE_COUNT}")
    return sorted(origins)


def lane_windows(index, origin, extent):
    x, y = origin
    width, height = LANE_SIZE
    windows = []
    for side, edge in (("south", y), ("north", y + height)):
        box = db.DBox(x - CHANNEL, edge - HALF_HEIGHT, x + width + CHANNEL, edge + HALF_HEIGHT)

        # a window that reaches the die edge is taken out to the layout's
        # extent, so that shapes overhanging the die are not clipped
        left = extent.left if box.left <= 0 else box.left
        bottom = extent.bottom if box.bottom <= 0 else box.bottom
        right = extent.right if box.right >= DIE[0] else box.right
        top = extent.top if box.top >= DIE[1] else box.top
        box = db.DBox(left, bottom, right, top)

        windows.append({"name": f"lane{index} {side}", "box": box, "origin": db.DVector(x, y)})
    return windows


def cut_lines(area, extent, dbu):
    lines = []
    for edge in area.edges().each():
        line = edge.to_dtype(dbu)
        on_extent = (line.x1 == line.x2 and line.x1 in (extent.left, extent.right)) or \
                    (line.y1 == line.y2 and line.y1 in (extent.bottom, extent.top))
        if not on_extent:
            lines.append(line)
    return lines


def crop(layout, top, windows, target):
    area = db.Region()
    for window in windows:
        area.insert(window["box"].to_itype(layout.dbu))
    area.merge()

    output = db.Layout()
    output.dbu = layout.dbu
    cell = output.create_cell(top.name)
    lane = layout.cell(LANE_CELL)
    for window in windows:
        window["shapes"] = 0
        window["lane shapes"] = 0

    for layer in layout.layer_indexes():
        polygons = db.Region(db.RecursiveShapeIterator(layout, top, layer, area, True)) & area
        texts = db.Texts(db.RecursiveShapeIterator(layout, top, layer, area, True)).interacting(area)
        if polygons.is_empty() and texts.is_empty():
            continue
        target_layer = output.layer(layout.get_info(layer))
        cell.shapes(target_layer).insert(polygons)
        cell.shapes(target_layer).insert(texts)

        # lane shapes are counted in the lane cell itself, so that top wires
        # over an empty lane can't stand in for them
        for window in windows:
            box = window["box"].to_itype(layout.dbu)
            window["shapes"] += polygons.interacting(db.Region(box)).count()
            in_lane = window["box"].moved(-window["origin"]).to_itype(layout.dbu)
            window["lane shapes"] += db.Region(db.RecursiveShapeIterator(layout, lane, layer, in_lane, True)).count()

    options = db.SaveLayoutOptions()
    options.gds2_max_vertex_count = MAX_VERTICES
    output.write(target, options)
    return cut_lines(area, top.dbbox(), layout.dbu)


def crop_lanes(source, top_name, folder):
    layout, top = read_layout(source, top_name)

    runs = []
    for index, origin in enumerate(lane_origins(top)):
        name = f"lane{index}"
        windows = lane_windows(index, origin, top.dbbox())
        gds = os.path.join(folder, f"{name}_edges.gds")
        lines = crop(layout, top, windows, gds)
        runs.append({"name": name, "gds": gds, "windows": windows, "lines": lines,
                     "report": os.path.join(folder, f"{name}_edges.lyrdb"),
                     "log": os.path.join(folder, f"{name}_edges.log")})
    return runs


def start_deck(run, klayout, deck, top_name, threads):
    if os.path.exists(run["report"]):
        os.remove(run["report"])

    # the deck takes a relative report path from the folder of its input, so
    # both are given as absolute paths
    command = [klayout, "-b", "-r", deck,
               "-rd", f"input={os.path.abspath(run['gds'])}", "-rd", f"topcell={top_name}",
               "-rd", f"report={os.path.abspath(run['report'])}",
               "-rd", f"threads={threads}", "-rd", "run_mode=flat"]
    print(" ".join(command))
    run["handle"] = open(run["log"], "w")
    try:
        run["process"] = subprocess.Popen(command, stdout=run["handle"], stderr=subprocess.STDOUT)
    except OSError as error:
        raise CheckFailed(f"{klayout}: {error.strerror}")
    run["start"] = time.monotonic()


def run_decks(runs, klayout, deck, top_name, threads, jobs, timeout):
    waiting = list(runs)
    active = []
    try:
        while waiting or active:
            while waiting and len(active) < jobs:
                run = waiting.pop(0)
                start_deck(run, klayout, deck, top_name, threads)
                active.append(run)
            time.sleep(2)
            for run in list(active):
                status = run["process"].poll()
                if status is None:
                    if time.monotonic() - run["start"] > timeout:
                        raise CheckFailed(f"the deck on {run['name']} did not finish within {timeout} s")
                    continue
                run["seconds"] = time.monotonic() - run["start"]
                run["handle"].close()
                active.remove(run)
                if status != 0:
                    raise CheckFailed(f"the deck on {run['name']} stopped with status {status}, see {run['log']}")
    finally:
        for run in active:
            run["process"].kill()
            run["process"].wait()
            run["handle"].close()


def read_log(run):
    with open(run["log"]) as handle:
        text = handle.read()

    # some rules are written twice under one name, so their counts are added
    counts = {}
    for name, count in re.findall(r"^Rule (\S+): (\d+) error\(s\)$", text, re.M):
        counts[name] = counts.get(name, 0) + int(count)
    total = re.search(r"^Number of DRC errors for maximum rule set: (\d+)$", text, re.M)

    # klayout exits with 0 even when the report can't be saved
    errors = re.findall(r"^ERROR.*$", text, re.M)
    if errors:
        raise CheckFailed(f"{run['log']}: {errors[0]}")
    if not counts or total is None or "completed in" not in text:
        raise CheckFailed(f"{run['log']} does not show a finished run of the deck")
    if sum(counts.values()) != int(total.group(1)):
        raise CheckFailed(f"{run['log']}: the rule counts add up to {sum(counts.values())}, not {total.group(1)}")
    return counts


def value_box(value):
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    return None


def read_markers(report, counts):
    if not os.path.exists(report):
        raise CheckFailed(f"no report {report}")
    database = rdb.ReportDatabase("")
    try:
        database.load(report)
    except Exception as error:
        raise CheckFailed(f"{report} can't be read: {error}")

    markers = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        box = db.DBox()
        for value in item.each_value():
            found = value_box(value)
            if found is not None:
                box += found
        if box.empty():
            raise CheckFailed(f"{report}: a {category.name()} marker has no geometry")
        markers.append((category.name(), category.description, box))

    found = {}
    for name, _, _ in markers:
        found[name] = found.get(name, 0) + 1
    for name in set(counts) | set(found):
        if found.get(name, 0) != counts.get(name, 0):
            raise CheckFailed(f"{report} holds {found.get(name, 0)} {name} markers, the log {counts.get(name, 0)}")
    return markers


def touches_cut(box, lines, margin):
    reach = box.enlarged(margin, margin)
    return any(reach.touches(db.DBox(line.p1, line.p2)) for line in lines)


def window_of(box, windows):
    names = [window["name"] for window in windows if window["box"].contains(box.center())]
    return ", ".join(names) or "outside the windows"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="lal_top")
    parser.add_argument("--deck", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--margin", type=float, default=MARGIN)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--plant-metal2", metavar="X,Y",
                        help="check a copy of the GDS with a small Metal2 square added at X,Y (um)")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    start = time.monotonic()
    markers = []
    try:
        if not os.path.exists(args.deck):
            raise CheckFailed(f"no deck {args.deck}")
        gds = args.gds
        if args.plant_metal2:
            point = tuple(float(part) for part in args.plant_metal2.split(","))
            gds = os.path.join(args.out, "planted.gds")
            plant_metal2(args.gds, gds, args.top, point)

        runs = crop_lanes(gds, args.top, args.out)
        print(f"{'window':<12} {'x from':>9} {'x to':>9} {'y from':>8} {'y to':>8} {'shapes':>8} {'in lane':>8}")
        for run in runs:
            for window in run["windows"]:
                box = window["box"]
                print(f"{window['name']:<12} {box.left:9.2f} {box.right:9.2f} {box.bottom:8.2f} {box.top:8.2f} "
                      f"{window['shapes']:8d} {window['lane shapes']:8d}")
        empty = [window["name"] for run in runs for window in run["windows"] if window["lane shapes"] == 0]
        if empty:
            raise CheckFailed(f"no lane shapes in the window of {', '.join(empty)}")
        for run in runs:
            print(f"{run['name']} cut lines: " + "; ".join(f"{line.p1} to {line.p2}" for line in run["lines"]))

        run_decks(runs, args.klayout, args.deck, args.top, args.threads, args.jobs, args.timeout)
        for run in runs:
            counts = read_log(run)
            print(f"{run['name']}: deck finished in {run['seconds']:.0f} s, {len(counts)} rules, "
                  f"{sum(counts.values())} markers")
            for name, description, box in read_markers(run["report"], counts):
                markers.append((name, description, box, run))
    except CheckFailed as error:
        print(f"lane edge DRC: FAIL, {error}")
        return 1

    kept = {}
    cut = 0
    density = 0
    for name, description, box, run in markers:
        if re.search("density", description, re.I):
            density += 1
        elif touches_cut(box, run["lines"], args.margin):
            cut += 1
        else:
            kept.setdefault(name, []).append((box, run))

    print(f"set aside: {cut} markers within {args.margin} um of a cut line, {density} density markers")
    for name in sorted(kept):
        print(f"{name}: {len(kept[name])}")
        for box, run in kept[name][:LISTED_PER_RULE]:
            print(f"  {box} ({window_of(box, run['windows'])})")
        if len(kept[name]) > LISTED_PER_RULE:
            print(f"  and {len(kept[name]) - LISTED_PER_RULE} more")
    print(f"run time {time.monotonic() - start:.0f} s")
    if kept:
        print(f"lane edge DRC: FAIL, markers away from the cut lines: {sum(len(found) for found in kept.values())}")
        return 1
    print("lane edge DRC: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
