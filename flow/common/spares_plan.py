#!/usr/bin/env python3
"""Spare-cell clusters on the free sites of a placed block"""

import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="rows, instances and blockages, as spares.tcl writes them")
    parser.add_argument("--mix", nargs="+", required=True, help="master of each cell of a cluster")
    parser.add_argument("--share", type=float, required=True, help="spares as a percent of the logic cells")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a logic cell to a spare, um")
    parser.add_argument("--growth", type=float, default=1.0, help="logic cells at the end of the flow over those now")
    parser.add_argument("--margin", type=float, default=0.0, help="reach kept in hand for cells added later, um")
    parser.add_argument("--spread", type=float, default=0.0,
                        help="free sites this near a logic cell are covered too, for the cells that repair adds, um")
    parser.add_argument("--clearance", type=float, required=True, help="free space kept around macros, um")
    parser.add_argument("--avoid", nargs="*", default=[], help="instance patterns that spares keep away from")
    parser.add_argument("--avoid-distance", type=float, default=0.0,
                        help="distance kept from those instances and from hard placement blockages, um")
    parser.add_argument("--avoid-margin", type=float, default=0.0,
                        help="distance added at placement for the moves of those instances later, not of blockages, um")
    parser.add_argument("--plan", required=True, help="output: one line per spare cell")
    return parser.parse_args()


def read_layout(path):
    rows, cells, macros, blockages, widths = [], [], [], [], {}
    dbu = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "dbu":
                dbu = int(fields[1])
            elif kind == "row":
                rows.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5]), fields[6]))
            elif kind in ("cell", "macro"):
                box = tuple(int(value) for value in fields[3:7])
                (cells if kind == "cell" else macros).append((fields[1], fields[2], box))
            elif kind == "blockage":
                blockages.append(tuple(int(value) for value in fields[1:5]))
            elif kind == "master":
                widths[fields[1]] = int(fields[2])
            else:
                raise SystemExit(f"spares_plan: unknown line in {path}: {line.strip()}")
    if dbu is None or not rows or not cells:
        raise SystemExit(f"spares_plan: {path} has no database unit, rows or cells")
    return dbu, rows, cells, macros, blockages, widths


def free_intervals(rows, cells, obstacles):
    """Free x intervals of each row, in database units"""
    by_row = defaultdict(list)
    row_index = {}
    for index, (x0, y0, x1, y1, site, orient) in enumerate(rows):
        row_index.setdefault(y0, []).append(index)
    for _, _, (x0, y0, x1, y1) in cells:
        for index in row_index.get(y0, []):
            by_row[index].append((x0, x1))
    for (bx0, by0, bx1, by1) in obstacles:
        for index, (x0, y0, x1, y1, site, orient) in enumerate(rows):
            if y0 < by1 and y1 > by0:
                by_row[index].append((bx0, bx1))
    free = []
    for index, (x0, y0, x1, y1, site, orient) in enumerate(rows):
        position = x0
        for start, end in sorted(by_row[index]):
            if end <= x0 or start >= x1:
                continue
            if start > position:
                free.append([index, position, start])
            position = max(position, end)
        if position < x1:
            free.append([index, position, x1])
    return free


def snap_up(value, origin, site):
    return origin + -(-(value - origin) // site) * site


class Sites:
    def __init__(self, rows, free):
        self.rows = rows
        self.free = free

    def place(self, width, cx, cy):
        """Take the free slot of the given width nearest to (cx, cy)"""
        best = None
        for slot in self.free:
            index, start, end = slot
            x0, y0, x1, y1, site, orient = self.rows[index]
            left = snap_up(start, x0, site)
            right = x0 + (end - width - x0) // site * site
            if left > right:
                continue
            x = min(max(x0 + (cx - width // 2 - x0) // site * site, left), right)
            cost = abs(x + width / 2 - cx) + abs((y0 + y1) / 2 - cy)
            if best is None or cost < best[0]:
                best = (cost, slot, x)
        if best is None:
            raise SystemExit(f"spares_plan: no free slot of width {width} left")
        _, slot, x = best
        index, start, end = slot
        self.free.remove(slot)
        if x > start:
            self.free.append([index, start, x])
        if x + width < end:
            self.free.append([index, x + width, end])
        x0, y0, x1, y1, site, orient = self.rows[index]
        return x, y0, orient, y1 - y0


class Nearest:
    """Distance from a point to the nearest placed spare, on a grid of buckets"""

    def __init__(self, bucket):
        self.bucket = bucket
        self.points = defaultdict(list)
        self.count = 0

    def add(self, x, y):
        self.points[(int(x // self.bucket), int(y // self.bucket))].append((x, y))
        self.count += 1

    def count_within(self, x, y, limit):
        gx, gy = int(x // self.bucket), int(y // self.bucket)
        reach = max(1, int(math.ceil(limit / self.bucket)))
        return sum(1 for dx in range(-reach, reach + 1) for dy in range(-reach, reach + 1)
                   for px, py in self.points.get((gx + dx, gy + dy), ()) if math.hypot(px - x, py - y) <= limit)

    def distance(self, x, y, limit):
        gx, gy = int(x // self.bucket), int(y // self.bucket)
        reach = max(1, int(math.ceil(limit / self.bucket)))
        best = math.inf
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                for px, py in self.points.get((gx + dx, gy + dy), ()):
                    best = min(best, math.hypot(px - x, py - y))
        return best


def main():
    args = parse_arguments()
    dbu, rows, cells, macros, blockages, widths = read_layout(args.layout)
    missing = [name for name in args.mix if name not in widths]
    if missing:
        raise SystemExit(f"spares_plan: no width for {' '.join(missing)}")

    clearance = round(args.clearance * dbu)
    obstacles = [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance) for _, _, (x0, y0, x1, y1) in macros]
    distance = round(args.avoid_distance * dbu)
    obstacles += [(x0 - distance, y0 - distance, x1 + distance, y1 + distance) for (x0, y0, x1, y1) in blockages]
    distance = round((args.avoid_distance + args.avoid_margin) * dbu)
    avoided = [box for name, master, box in cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.avoid)]
    obstacles += [(x0 - distance, y0 - distance, x1 + distance, y1 + distance) for (x0, y0, x1, y1) in avoided]
    print(f"spares_plan: keeping {args.avoid_distance} um from {len(blockages)} blockages and {distance / dbu} um "
          f"from {len(avoided)} instances named {' '.join(args.avoid)}")
    sites = Sites(rows, free_intervals(rows, cells, obstacles))

    logic = [((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)
             for name, master, box in cells if not PHYSICAL_ONLY.match(master)]
    wanted = math.ceil(len(logic) * args.growth * args.share / 100 / len(args.mix))
    print(f"spares_plan: {len(logic)} logic cells, {len(sites.free)} free intervals, at least {wanted} clusters")

    # Cover the free sites near the logic as well, where the tree and repair will add cells
    spread = Nearest(max(args.spread, 1.0))
    for x, y in logic:
        spread.add(x, y)
    targets = list(logic)
    step = dbu
    for index, start, end in free_intervals(rows, cells, []):
        x0, y0, x1, y1, site, orient = rows[index]
        for x in range(start + step // 2, end, 2 * step):
            point = (x / dbu, (y0 + y1) / 2 / dbu)
            if spread.distance(*point, args.spread) <= args.spread:
                targets.append(point)
    print(f"spares_plan: {len(targets) - len(logic)} free sites within {args.spread} um of the logic covered too")

    nearest = Nearest(args.reach)
    plan = []

    def add_cluster(cx, cy):
        number = len(plan)
        members = []
        for position, master in sorted(enumerate(args.mix), key=lambda item: -widths[item[1]]):
            x, y, orient, height = sites.place(widths[master], round(cx * dbu), round(cy * dbu))
            members.append((position, master, x, y, orient))
            nearest.add((x + widths[master] / 2) / dbu, (y + height / 2) / dbu)
        plan.append(sorted(members))
        return number

    # Cover every target, each cluster where it covers the most cells still out of reach
    radius = args.reach - args.margin
    buckets = defaultdict(list)
    for index, (x, y) in enumerate(targets):
        buckets[(int(x // radius), int(y // radius))].append(index)

    def within(cx, cy):
        found = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for index in buckets.get((int(cx // radius) + dx, int(cy // radius) + dy), ()):
                    x, y = targets[index]
                    if (x - cx) ** 2 + (y - cy) ** 2 <= radius * radius:
                        found.append(index)
        return found

    # Take cluster centres only where free sites are, so that each cluster lands where it was planned
    candidates = set()
    for index, start, end in sites.free:
        x0, y0, x1, y1, site, orient = rows[index]
        for x in range(start, end, 2 * dbu):
            candidates.add((round(x / dbu / 2) * 2, round((y0 + y1) / dbu / 4) * 2))
    candidates = sorted(candidates)
    reach_of = {point: set(within(*point)) for point in candidates}
    uncovered = set(range(len(targets)))
    while uncovered:
        point = max(candidates, key=lambda item: len(reach_of[item] & uncovered))
        if not reach_of[point] & uncovered:
            sys.exit(f"spares_plan: {len(uncovered)} logic cells or free sites near them are out of reach of any "
                     "free site")
        add_cluster(*point)
        uncovered -= {index for index in uncovered if nearest.distance(*targets[index], args.reach) <= radius}
        candidates.remove(point)

    # Add clusters where the most logic cells share the fewest spares until the share is reached
    cells_near = Nearest(args.reach)
    for x, y in logic:
        cells_near.add(x, y)

    def crowding(point):
        return cells_near.count_within(*point, args.reach) / (1 + nearest.count_within(*point, args.reach))

    while len(plan) < wanted:
        point = max(candidates, key=crowding)
        add_cluster(*point)
        candidates.remove(point)

    worst = max(nearest.distance(x, y, 4 * args.reach) for x, y in targets)
    spares = sum(len(members) for members in plan)
    with open(args.plan, "w") as handle:
        for number, members in enumerate(plan):
            for position, master, x, y, orient in members:
                handle.write(f"{number} {position} {master} {x} {y} {orient}\n")
    print(f"spares_plan: {len(plan)} clusters, {spares} cells, {100 * spares / len(logic):.2f}% of the logic cells, "
          f"largest distance from a logic cell or a free site near one to a spare {worst:.1f} um")
    if worst > args.reach:
        sys.exit(f"spares_plan: a logic cell or a free site near one is {worst:.1f} um from the nearest spare, "
                 f"over {args.reach} um")


if __name__ == "__main__":
    main()
