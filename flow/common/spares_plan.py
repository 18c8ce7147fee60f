#!/usr/bin/env python3
"""Spare-cell clusters on the free sites of a placed block"""

import argparse
import fnmatch
import heapq
import math
import re
import sys
import time
from collections import defaultdict
from itertools import combinations

import numpy

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# targets sampled at first in a trade search, and targets added from each pair that misses some
SAMPLE = 256
SAMPLE_ADDED = 16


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
    parser.add_argument("--trade-budget", type=int, default=6000000,
                        help="slots and pairs that the search for trades of three clusters for two may test")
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
    """Free x intervals of the rows, taken one cell or one run at a time"""

    def __init__(self, rows, free):
        self.rows = rows
        self.free = [list(slot) for slot in free]

    def holds(self, index, x, width):
        return any(slot[0] == index and slot[1] <= x and x + width <= slot[2] for slot in self.free)

    def take(self, index, x, width):
        slot = next(slot for slot in self.free if slot[0] == index and slot[1] <= x and x + width <= slot[2])
        self.free.remove(slot)
        if x > slot[1]:
            self.free.append([index, slot[1], x])
        if x + width < slot[2]:
            self.free.append([index, x + width, slot[2]])
        x0, y0, x1, y1, site, orient = self.rows[index]
        return x, y0, orient

    def place(self, width, cx, cy):
        """Take the free slot of the given width nearest to (cx, cy)"""
        best = None
        for index, start, end in self.free:
            x0, y0, x1, y1, site, orient = self.rows[index]
            left = snap_up(start, x0, site)
            right = x0 + (end - width - x0) // site * site
            if left > right:
                continue
            x = min(max(x0 + (cx - width // 2 - x0) // site * site, left), right)
            cost = abs(x + width / 2 - cx) + abs((y0 + y1) / 2 - cy)
            if best is None or cost < best[0]:
                best = (cost, index, x)
        if best is None:
            raise SystemExit(f"spares_plan: no free slot of width {width} left")
        return self.take(best[1], best[2], width)


class Nearest:
    """Distance from a point to the nearest of a set of points, on a grid of buckets"""

    def __init__(self, bucket):
        self.bucket = bucket
        self.points = defaultdict(list)

    def add(self, x, y):
        self.points[(int(x // self.bucket), int(y // self.bucket))].append((x, y))

    def near(self, x, y, limit):
        gx, gy = int(x // self.bucket), int(y // self.bucket)
        reach = max(1, int(math.ceil(limit / self.bucket)))
        for dx in range(-reach, reach + 1):
            for dy in range(-reach, reach + 1):
                yield from self.points.get((gx + dx, gy + dy), ())

    def count_within(self, x, y, limit):
        return sum(1 for px, py in self.near(x, y, limit) if math.hypot(px - x, py - y) <= limit)

    def distance(self, x, y, limit):
        return min((math.hypot(px - x, py - y) for px, py in self.near(x, y, limit)), default=math.inf)


def cover_targets(rows, cells, logic, spread, dbu):
    """Logic cell centres, and the free sites within spread of one, where the tree and repair will add cells"""
    near = Nearest(max(spread, 1.0))
    for x, y in logic:
        near.add(x, y)
    points = list(logic)
    for index, start, end in free_intervals(rows, cells, []):
        x0, y0, x1, y1, site, orient = rows[index]
        for x in range(start + dbu // 2, end, 2 * dbu):
            point = (x / dbu, (y0 + y1) / 2 / dbu)
            if near.distance(*point, spread) <= spread:
                points.append(point)
    return points


class Targets:
    """Points that need a spare in reach, as the bits of an integer, numbered bucket by bucket"""

    def __init__(self, points, bucket):
        self.bucket = bucket
        grouped = defaultdict(list)
        for x, y in points:
            grouped[(int(x // bucket), int(y // bucket))].append((x, y))
        self.points = []
        self.runs = {}
        for key in sorted(grouped):
            self.runs[key] = (len(self.points), len(self.points) + len(grouped[key]))
            self.points.extend(grouped[key])
        self.all = (1 << len(self.points)) - 1

    def within(self, left, right, cy, radius):
        """Bits of the points within radius of the segment from (left, cy) to (right, cy)"""
        mask = 0
        size = self.bucket
        limit = radius * radius
        row = int(cy // size)
        span = int(radius // size) + 1
        for gx in range(int(left // size) - span, int(right // size) + span + 1):
            x0, x1 = gx * size, (gx + 1) * size
            dx_near = max(x0 - right, 0.0, left - x1)
            dx_far = max(left - x0, x1 - right, 0.0)
            for gy in range(row - span, row + span + 1):
                run = self.runs.get((gx, gy))
                if run is None:
                    continue
                y0, y1 = gy * size, (gy + 1) * size
                dy_near = max(y0 - cy, 0.0, cy - y1)
                if dx_near * dx_near + dy_near * dy_near > limit:
                    continue
                first, end = run
                dy_far = max(cy - y0, y1 - cy)
                if dx_far * dx_far + dy_far * dy_far <= limit:
                    mask |= ((1 << (end - first)) - 1) << first
                    continue
                bits = 0
                for offset, (x, y) in enumerate(self.points[first:end]):
                    dx = max(left - x, 0.0, x - right)
                    if dx * dx + (y - cy) ** 2 <= limit:
                        bits |= 1 << offset
                mask |= bits << first
        return mask

    def around(self, centres, radius):
        """Bits of the points within radius of any of the cell centres"""
        mask = 0
        for cx, cy in centres:
            mask |= self.within(cx, cx, cy, radius)
        return mask

    def first(self, mask):
        return self.points[(mask & -mask).bit_length() - 1]


def union(masks, numbers):
    covered = 0
    for number in numbers:
        covered |= masks[number]
    return covered


def redundant(masks, numbers):
    """The clusters whose targets all have another cluster in reach"""
    return [number for number in numbers if not masks[number] & ~union(masks, (other for other in numbers
                                                                              if other != number))]


def drop_redundant(masks, chosen):
    """Take out redundant clusters one at a time, the one that covers fewest targets first"""
    kept = list(chosen)
    for number in sorted(chosen, key=lambda item: (masks[item].bit_count(), item)):
        if number in redundant(masks, kept):
            kept.remove(number)
    return kept


class Cover:
    """Cluster slots chosen so that every target has a spare in reach"""

    def __init__(self, targets, slots, masks, reach):
        self.targets = targets
        self.slots = slots
        self.masks = masks
        self.reach = reach
        self.nearby = defaultdict(list)
        for number, (cx, cy, *_) in enumerate(slots):
            self.nearby[(int(cx // reach), int(cy // reach))].append(number)

    def bucket(self, number):
        cx, cy = self.slots[number][:2]
        return int(cx // self.reach), int(cy // self.reach)

    def clashes(self, number, chosen):
        _, _, index, x, width = self.slots[number]
        return any(self.slots[other][2] == index and self.slots[other][3] < x + width
                   and x < self.slots[other][3] + self.slots[other][4] for other in chosen)

    def fits(self, needed, rest):
        """Free slots that reach every needed target"""
        px, py = self.targets.first(needed)
        column, row = int(px // self.reach), int(py // self.reach)
        return [number for dx in (-1, 0, 1) for dy in (-1, 0, 1) for number in self.nearby[(column + dx, row + dy)]
                if math.dist(self.slots[number][:2], (px, py)) <= self.reach
                and self.masks[number] & needed == needed and not self.clashes(number, rest)]

    def greedy(self):
        """Slots in the order of the most targets newly covered, each counted again when it comes to the top"""
        heap = [(-mask.bit_count(), number) for number, mask in enumerate(self.masks) if mask]
        heapq.heapify(heap)
        chosen = []
        uncovered = self.targets.all
        while uncovered and heap:
            _, number = heapq.heappop(heap)
            gain = (self.masks[number] & uncovered).bit_count()
            if not gain or self.clashes(number, chosen):
                continue
            if heap and gain < -heap[0][0]:
                heapq.heappush(heap, (-gain, number))
                continue
            chosen.append(number)
            uncovered &= ~self.masks[number]
        return chosen, uncovered

    def merge_pairs(self, chosen):
        """Replace two clusters by one wherever a single slot reaches all that the rest leave out"""
        kept = list(chosen)
        while True:
            pairs = sorted((math.dist(self.slots[first][:2], self.slots[second][:2]), first, second)
                           for position, first in enumerate(kept) for second in kept[position + 1:])
            for distance, first, second in (pair for pair in pairs if pair[0] <= 2 * self.reach):
                rest = [number for number in kept if number not in (first, second)]
                needed = self.targets.all & ~union(self.masks, rest)
                if not needed:
                    kept = rest
                    break
                fits = self.fits(needed, rest)
                if fits:
                    kept = rest + [max(fits, key=lambda number: (self.masks[number].bit_count(), -number))]
                    break
            else:
                return kept

    def bits_of(self, mask):
        """Numbers of the targets in a mask"""
        size = self.matrix.shape[1]
        return numpy.flatnonzero(numpy.unpackbits(numpy.frombuffer(mask.to_bytes(size, "little"), numpy.uint8),
                                                  bitorder="little"))

    def pairs_on(self, numbers, sample, budget):
        """Slot pairs that reach every sampled target, each slot standing for all that reach the same ones"""
        columns, where = numpy.unique(sample >> 3, return_inverse=True)
        reached = numpy.unpackbits(self.matrix[numpy.ix_(numbers, columns)], axis=1, bitorder="little")
        reached = reached[:, where * 8 + (sample & 7)]
        counts = reached.sum(axis=0)
        if not counts.all():
            return [], 0

        # Number the targets from the one that fewest slots reach, and keep the largest slot of each local cover
        reached = reached[:, numpy.lexsort((sample, counts))]
        packed = numpy.packbits(reached, axis=1, bitorder="little")
        owners = {}
        for index, number in enumerate(numbers):
            local = int.from_bytes(packed[index].tobytes(), "little")
            if local and (local not in owners or self.sizes[number] > self.sizes[numbers[owners[local]]]):
                owners[local] = index
        covers = sorted(owners, key=lambda local: (-local.bit_count(), numbers[owners[local]]))
        table = reached[[owners[local] for local in covers]]

        # Pair each cover of the hardest target with the largest cover of all that it leaves
        full = (1 << len(sample)) - 1
        reaching = {}
        found = []
        tests = 0
        for first in covers:
            if not first & 1:
                continue
            left = full & ~first
            if not left:
                found.append([numbers[owners[first]]])
                continue
            bit = (left & -left).bit_length() - 1
            if bit not in reaching:
                reaching[bit] = [covers[index] for index in numpy.flatnonzero(table[:, bit])]
            for second in reaching[bit]:
                tests += 1
                if second & left == left and not self.clashes(numbers[owners[second]], [numbers[owners[first]]]):
                    found.append([numbers[owners[first]], numbers[owners[second]]])
                    break
            if tests >= budget:
                break
        return found, tests

    def pair_for(self, triple, rest, needed, budget):
        """One or two free slots that reach every needed target, and the slots and pairs that the search tested"""
        points = self.bits_of(needed)

        # Take the slots within two reaches of the triple that clash with none of the rest
        centres = [self.slots[cluster][:2] for cluster in triple]
        around = {number for cluster in triple for column, row in [self.bucket(cluster)]
                  for dx in range(-2, 3) for dy in range(-2, 3) for number in self.nearby[(column + dx, row + dy)]}
        numbers = [number for number in sorted(around)
                   if any(math.dist(self.slots[number][:2], centre) <= 2 * self.reach for centre in centres)
                   and not self.clashes(number, rest)]

        # Search on a sample of the needed targets, which proves that no pair exists when none covers the sample.
        # Where the pairs found miss targets outside the sample, those targets join it and the search runs again.
        sample = points[::max(1, len(points) // SAMPLE)]
        tests = len(numbers)
        while tests < budget:
            found, work = self.pairs_on(numbers, sample, budget - tests)
            tests += work
            if not found:
                return None, tests
            covering = [pair for pair in found if union(self.masks, pair) & needed == needed]
            if covering:
                return min(covering, key=lambda pair: (len(pair), -union(self.masks, pair).bit_count(), pair)), tests
            missed = [self.bits_of(needed & ~union(self.masks, pair))[:SAMPLE_ADDED] for pair in found[:SAMPLE_ADDED]]
            sample = numpy.union1d(sample, numpy.concatenate(missed))
        return None, tests

    def trade_triples(self, chosen, distance, budget):
        """Replace three nearby clusters by one or two while a trade is found, the most compact triples first"""
        size = (len(self.targets.points) + 7) // 8
        self.matrix = numpy.stack([numpy.frombuffer(mask.to_bytes(size, "little"), numpy.uint8)
                                   for mask in self.masks])
        self.sizes = [mask.bit_count() for mask in self.masks]
        kept = list(chosen)
        failed = set()
        trades = 0
        spent = 0
        while spent < budget:
            triples = sorted((sum(math.dist(self.slots[first][:2], self.slots[second][:2])
                                  for first, second in combinations(triple, 2)), triple)
                             for triple in combinations(sorted(kept), 3)
                             if all(math.dist(self.slots[first][:2], self.slots[second][:2]) <= distance
                                    for first, second in combinations(triple, 2)))
            for _, triple in triples:
                rest = [number for number in kept if number not in triple]
                needed = self.targets.all & ~union(self.masks, rest)
                neighbours = tuple(number for number in rest if any(
                    math.dist(self.slots[number][:2], self.slots[cluster][:2]) <= 3 * self.reach for cluster in triple))
                if (triple, needed, neighbours) in failed:
                    continue
                pair, work = self.pair_for(triple, rest, needed, budget - spent)
                spent += work
                if pair is not None:
                    kept = drop_redundant(self.masks, self.merge_pairs(drop_redundant(self.masks, rest + pair)))
                    trades += 1
                    break
                failed.add((triple, needed, neighbours))
                if spent >= budget:
                    break
            else:
                return kept, trades, spent, True
        return kept, trades, spent, False

    def slide(self, chosen, direction):
        """Move each cluster to the slot farthest in a direction that still reaches the targets only it reaches"""
        kept = list(chosen)
        for position, number in enumerate(kept):
            rest = kept[:position] + kept[position + 1:]
            needed = self.targets.all & ~union(self.masks, rest)
            if needed:
                kept[position] = max(self.fits(needed, rest), key=lambda number: (
                    direction[0] * self.slots[number][0] + direction[1] * self.slots[number][1], -number))
        return kept


def free_slots(rows, free, width, dbu):
    """Free runs of a width, the first in each 2 um square by the centre of the run"""
    slots = {}
    for index, start, end in free:
        x0, y0, x1, y1, site, orient = rows[index]
        step = 2 * dbu // site * site
        for x in range(snap_up(start, x0, site), end - width + 1, step):
            cx, cy = (x + width / 2) / dbu, (y0 + y1) / 2 / dbu
            slots.setdefault((round(cx / 2), round(cy / 2)), (cx, cy, index, x, width))
    return [slots[key] for key in sorted(slots)]


def main():
    args = parse_arguments()
    dbu, rows, cells, macros, blockages, widths = read_layout(args.layout)
    missing = [name for name in args.mix if name not in widths]
    if missing:
        raise SystemExit(f"spares_plan: no width for {' '.join(missing)}")

    # Free sites outside the macros' halo, the blockages and the avoided instances
    clearance = round(args.clearance * dbu)
    obstacles = [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance) for _, _, (x0, y0, x1, y1) in macros]
    distance = round(args.avoid_distance * dbu)
    obstacles += [(x0 - distance, y0 - distance, x1 + distance, y1 + distance) for (x0, y0, x1, y1) in blockages]
    distance = round((args.avoid_distance + args.avoid_margin) * dbu)
    avoided = [box for name, master, box in cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.avoid)]
    obstacles += [(x0 - distance, y0 - distance, x1 + distance, y1 + distance) for (x0, y0, x1, y1) in avoided]
    print(f"spares_plan: keeping {args.avoid_distance} um from {len(blockages)} blockages and {distance / dbu} um "
          f"from {len(avoided)} instances named {' '.join(args.avoid)}")
    free = free_intervals(rows, cells, obstacles)

    logic = [((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu)
             for name, master, box in cells if not PHYSICAL_ONLY.match(master)]
    wanted = math.ceil(len(logic) * args.growth * args.share / 100 / len(args.mix))
    print(f"spares_plan: {len(logic)} logic cells, {len(free)} free intervals, at least {wanted} clusters")
    radius = args.reach - args.margin
    targets = Targets(cover_targets(rows, cells, logic, args.spread, dbu), radius / 4)
    print(f"spares_plan: {len(targets.points) - len(logic)} free sites within {args.spread} um of the logic covered "
          "too")

    # A cluster's cells stand side by side in one row, in the order of the mix, wherever a run is free for them. A
    # point within the reduced radius of the segment between the first and last cell centres is then within the
    # radius of one of them. Where the logic is too dense for such a run, the widest cell anchors the cluster and
    # the others take the free sites nearest to it, and only the disc around the anchor counts.
    width = sum(widths[master] for master in args.mix)
    offsets = [sum(widths[master] for master in args.mix[:position]) for position in range(len(args.mix))]
    centres = [(offset + widths[master] / 2) / dbu for offset, master in zip(offsets, args.mix)]
    pitch = max(second - first for first, second in zip(centres, centres[1:]))
    segment_radius = math.sqrt(radius * radius - pitch * pitch / 4)
    anchor = max(args.mix, key=lambda master: widths[master])
    slots = free_slots(rows, free, width, dbu) + free_slots(rows, free, widths[anchor], dbu)
    masks = []
    for cx, cy, index, x, run in slots:
        if run == width:
            masks.append(targets.within(x / dbu + centres[0], x / dbu + centres[-1], cy, segment_radius))
        else:
            masks.append(targets.within(cx, cx, cy, radius))
    print(f"spares_plan: {sum(1 for slot in slots if slot[4] == width)} free runs for a whole cluster, "
          f"{sum(1 for slot in slots if slot[4] != width)} free sites for an anchor")

    # Cover every target: a greedy cover, the redundant clusters dropped, and pairs merged
    cover = Cover(targets, slots, masks, segment_radius + (centres[-1] - centres[0]) / 2)
    chosen, uncovered = cover.greedy()
    if uncovered:
        sys.exit(f"spares_plan: {uncovered.bit_count()} logic cells or free sites near them are out of reach of any "
                 "free site")
    kept = drop_redundant(masks, chosen)
    merged = drop_redundant(masks, cover.merge_pairs(kept))
    print(f"spares_plan: {len(chosen)} clusters from the greedy cover of {len(targets.points)} targets at {radius} um, "
          f"{len(kept)} once the redundant ones are dropped, {len(merged)} once pairs are merged")

    # Slide the clusters one way, then drop and merge again, while that saves clusters. Each of the four directions
    # starts from the same cover, and the smallest result is kept.
    start = merged
    for name, direction in (("south", (0, -1)), ("north", (0, 1)), ("west", (-1, 0)), ("east", (1, 0))):
        current = start
        while True:
            moved = drop_redundant(masks, cover.merge_pairs(drop_redundant(masks, cover.slide(current, direction))))
            if len(moved) >= len(current):
                break
            current = moved
        print(f"spares_plan: {len(current)} clusters once they slide {name}, and are dropped and merged again")
        if len(current) < len(merged):
            merged = current

    # Trade three clusters within four reaches of each other for two, while the reach and not the share sets the
    # count. Where the share sets it, the search could only move clusters that the share would add back.
    if len(merged) > wanted:
        started = time.process_time()
        merged, trades, spent, settled = cover.trade_triples(merged, 4 * cover.reach, args.trade_budget)
        ending = "no further trade" if settled else f"the search stopped at its budget of {args.trade_budget} tests"
        print(f"spares_plan: {len(merged)} clusters after {trades} trades of three clusters for two, {ending}, "
              f"{spent} slot and pair tests in {time.process_time() - started:.1f} s")
    else:
        print(f"spares_plan: {len(merged)} clusters reach every target and the share asks for {wanted}, so no "
              "trades are searched")

    # Take the runs and anchors first, then the free sites nearest each anchor for the rest of its cluster
    sites = Sites(rows, free)
    anchor_position = args.mix.index(anchor)
    others = sorted((item for item in enumerate(args.mix) if item[0] != anchor_position),
                    key=lambda item: -widths[item[1]])

    def reserve(number):
        cx, cy, index, x, run = slots[number]
        if run == width:
            sites.take(index, x, width)
            return [(position, master, x + offset, rows[index][1], rows[index][5])
                    for position, (master, offset) in enumerate(zip(args.mix, offsets))]
        return [(anchor_position, anchor, *sites.take(index, x, run))]

    def complete(number, members):
        cx, cy = slots[number][:2]
        if len(members) == 1:
            for position, master in others:
                members.append((position, master, *sites.place(widths[master], round(cx * dbu), round(cy * dbu))))
        return sorted(members)

    def cell_centres(members):
        height = rows[0][3] - rows[0][1]
        return [((x + widths[master] / 2) / dbu, (y + height / 2) / dbu) for position, master, x, y, orient in members]

    reserved = {number: reserve(number) for number in merged}
    placed = {number: complete(number, members) for number, members in reserved.items()}

    # Drop the clusters that the others' placed cells now cover
    for number, members in placed.items():
        masks[number] = targets.around(cell_centres(members), radius)
    reach_clusters = drop_redundant(masks, merged)
    if union(masks, reach_clusters) != targets.all:
        sys.exit("spares_plan: the placed cells leave targets out of reach that their clusters were chosen for")
    if len(reach_clusters) < len(merged):
        print(f"spares_plan: {len(merged) - len(reach_clusters)} more dropped, judged by their placed cells")

    # Add clusters where the most logic cells share the fewest spares until the share is reached
    plan = [placed[number] for number in sorted(reach_clusters, key=lambda item: (slots[item][1], slots[item][0]))]
    nearest = Nearest(args.reach)
    for members in plan:
        for point in cell_centres(members):
            nearest.add(*point)
    cells_near = Nearest(args.reach)
    for x, y in logic:
        cells_near.add(x, y)

    def crowding(number):
        cx, cy = slots[number][:2]
        return cells_near.count_within(cx, cy, args.reach) / (1 + nearest.count_within(cx, cy, args.reach))

    while len(plan) < wanted:
        number = next(number for number in sorted(range(len(slots)), key=crowding, reverse=True)
                      if sites.holds(*slots[number][2:]))
        plan.append(complete(number, reserve(number)))
        for point in cell_centres(plan[-1]):
            nearest.add(*point)

    worst = max(nearest.distance(x, y, 4 * args.reach) for x, y in targets.points)
    spares = sum(len(members) for members in plan)
    with open(args.plan, "w") as handle:
        for cluster, members in enumerate(plan):
            for position, master, x, y, orient in members:
                handle.write(f"{cluster} {position} {master} {x} {y} {orient}\n")
    print(f"spares_plan: {len(plan)} clusters, {spares} cells, {100 * spares / len(logic):.2f}% of the logic cells, "
          f"largest distance from a logic cell or a free site near one to a spare {worst:.1f} um")
    if worst > args.reach:
        sys.exit(f"spares_plan: a logic cell or a free site near one is {worst:.1f} um from the nearest spare, "
                 f"over {args.reach} um")


if __name__ == "__main__":
    main()
