#!/usr/bin/env python3
"""Sites of the spare groups of one level: a greedy cover of the rows that
may hold a group, so that every point of them lies within a Manhattan radius
of a group centre. Reads the layout summary that flow/common/spares.tcl
writes and prints one line per group. Exits 1 when the rows can't be
covered, 2 on an unreadable input."""

import argparse
import sys

import numpy

STEP_X = 4.0
CANDIDATE_STEP_X = 8.0
DENSITY_WINDOW = 40.0
NEAR_BEST = 0.9
GAP = 2.0
ROW_PAIR = 7.56


class Unreadable(Exception):
    pass


def read_layout(path):
    rows, keepouts, cells = [], [], []
    floor = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from error
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "row":
                rows.append((float(words[1]), float(words[2]), float(words[3]), float(words[4]), words[5]))
            elif words[0] == "keepout":
                keepouts.append(tuple(float(word) for word in words[1:5]))
            elif words[0] == "floor":
                floor = float(words[1])
            elif words[0] == "cell":
                cells.append(tuple(float(word) for word in words[1:4]))
            else:
                raise ValueError(words[0])
        except (ValueError, IndexError) as error:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'") from error
    if not rows:
        raise Unreadable(f"{path}: no rows")
    return rows, keepouts, floor or 0.0, cells


def free_stretches(rows, keepouts, floor):
    """Row pieces outside every keep-out and above the floor, as (x0, x1, y0, y1, orient)."""
    stretches = []
    for x0, y0, x1, y1, orient in rows:
        if y0 < floor - 1e-6:
            continue
        pieces = [(x0, x1)]
        for kx0, ky0, kx1, ky1 in keepouts:
            if ky0 >= y1 or ky1 <= y0:
                continue
            cut = []
            for a, b in pieces:
                if kx1 <= a or kx0 >= b:
                    cut.append((a, b))
                    continue
                if kx0 > a:
                    cut.append((a, kx0))
                if kx1 < b:
                    cut.append((kx1, b))
            pieces = cut
        stretches += [(a, b, y0, y1, orient) for a, b in pieces if b > a]
    return stretches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--width", type=float, required=True, help="cluster width, um")
    parser.add_argument("--site", type=float, required=True)
    args = parser.parse_args()
    try:
        rows, keepouts, floor, cells = read_layout(args.layout)
    except Unreadable as error:
        print(f"spare_sites: {error}", file=sys.stderr)
        return 2

    stretches = free_stretches(rows, keepouts, floor)
    if not stretches:
        print("spare_sites: no free row above the floor", file=sys.stderr)
        return 1

    # points to cover, along the middle of every free stretch
    points = []
    for x0, x1, y0, y1, _orient in stretches:
        count = max(1, int((x1 - x0) // STEP_X))
        xs = numpy.linspace(x0 + (x1 - x0) / count / 2, x1 - (x1 - x0) / count / 2, count)
        points += [(x, (y0 + y1) / 2) for x in xs]
    points = numpy.array(points)

    # candidate clusters, two rows tall, over two stretches that abut
    by_row = {}
    for stretch in stretches:
        by_row.setdefault(round(stretch[2], 3), []).append(stretch)
    candidates = []
    for low_y, lows in by_row.items():
        for low in lows:
            for high in by_row.get(round(low[3], 3), []):
                a, b = max(low[0], high[0]), min(low[1], high[1])
                if b - a < args.width:
                    continue
                start = a + args.width / 2
                while start <= b - args.width / 2 + 1e-6:
                    candidates.append((start, low[3], low[2], low[4], high[4], a, b))
                    start += CANDIDATE_STEP_X
    if not candidates:
        print("spare_sites: no two abutting rows hold a cluster", file=sys.stderr)
        return 1
    centres = numpy.array([candidate[:2] for candidate in candidates])

    # cell area around each candidate, to keep groups off the densest spots
    density = numpy.zeros(len(centres))
    if cells:
        placed = numpy.array(cells)
        bin_size = DENSITY_WINDOW / 8
        origin = centres.min(axis=0) - DENSITY_WINDOW
        shape = numpy.ceil((centres.max(axis=0) - origin + DENSITY_WINDOW) / bin_size).astype(int) + 1
        bins = numpy.zeros(shape)
        index = numpy.floor((placed[:, :2] - origin) / bin_size).astype(int)
        inside = (index >= 0).all(axis=1) & (index < shape).all(axis=1)
        numpy.add.at(bins, (index[inside, 0], index[inside, 1]), placed[inside, 2])
        total = numpy.zeros((shape[0] + 1, shape[1] + 1))
        total[1:, 1:] = bins.cumsum(axis=0).cumsum(axis=1)
        low = numpy.floor((centres - DENSITY_WINDOW / 2 - origin) / bin_size).astype(int)
        high = low + 8
        density = (total[high[:, 0], high[:, 1]] - total[low[:, 0], high[:, 1]] - total[high[:, 0], low[:, 1]]
                   + total[low[:, 0], low[:, 1]]).clip(min=0) / DENSITY_WINDOW ** 2

    def reach(centre):
        return numpy.abs(points[:, 0] - centre[0]) + numpy.abs(points[:, 1] - centre[1]) <= args.radius

    # greedy cover: most newly covered points, least dense among those near the best; the gains only fall, so
    # each pick takes off what its newly covered points gave the other candidates
    def gains_of(chosen_points):
        gains = numpy.zeros(len(centres), int)
        for start in range(0, len(chosen_points), 512):
            block = chosen_points[start:start + 512]
            distance = (numpy.abs(centres[:, None, 0] - block[None, :, 0])
                        + numpy.abs(centres[:, None, 1] - block[None, :, 1]))
            gains += (distance <= args.radius).sum(axis=1)
        return gains

    uncovered = numpy.ones(len(points), bool)
    free = numpy.ones(len(centres), bool)
    gains = gains_of(points)
    chosen = []
    while uncovered.any():
        best = numpy.where(free, gains, 0).max()
        if best == 0:
            left = points[uncovered][0]
            print(f"spare_sites: point {left[0]:.2f} {left[1]:.2f} is out of reach of every site", file=sys.stderr)
            return 1
        near_best = numpy.flatnonzero(free & (gains >= NEAR_BEST * best))
        pick = near_best[numpy.argmin(density[near_best])]
        chosen.append(pick)
        newly = uncovered & reach(centres[pick])
        uncovered &= ~newly
        gains -= gains_of(points[newly])
        # no two clusters on the same rows closer than a cluster width and a gap
        free &= ~((numpy.abs(centres[:, 0] - centres[pick, 0]) < args.width + GAP)
                  & (numpy.abs(centres[:, 1] - centres[pick, 1]) < 2 * ROW_PAIR))

    # drop groups that the others make redundant, latest first
    for pick in list(reversed(chosen)):
        others = [other for other in chosen if other != pick]
        covered = numpy.zeros(len(points), bool)
        for other in others:
            covered |= reach(centres[other])
        if covered.all():
            chosen = others

    worst = (numpy.abs(points[:, None, 0] - centres[None, chosen, 0])
             + numpy.abs(points[:, None, 1] - centres[None, chosen, 1])).min(axis=1).max()
    chosen.sort(key=lambda pick: (round(centres[pick, 1], 2), centres[pick, 0]))
    for pick in chosen:
        x, y, low_y, low_orient, high_orient, start, end = candidates[pick]
        left = round((x - args.width / 2) / args.site) * args.site
        left = min(max(left, numpy.ceil(start / args.site - 1e-6) * args.site),
                   numpy.floor((end - args.width) / args.site + 1e-6) * args.site)
        print(f"group {left:.3f} {low_y:.3f} {low_orient} {high_orient} {density[pick]:.3f}")
    print(f"cover {len(chosen)} {len(points)} {worst:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
