#!/usr/bin/env python3
"""Spare cells of a placed or final layout"""

import argparse
import fnmatch
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "common"))
from spares_plan import Targets, cover_targets, redundant, union  # noqa: E402

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE_PREFIX = "spare_"
ROTATED = ("E", "W", "FE", "FW")
KEEP_OUT_LAYERS = ("M1", "M2", "M3", "M4")
SHOWN = 8


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--mix", nargs="+", required=True, help="master of each cell of a cluster")
    parser.add_argument("--share", type=float, required=True, help="least share of the logic cells, percent")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a logic cell to a spare, um")
    parser.add_argument("--clearance", type=float, required=True, help="halo around macros kept free of spares, um")
    parser.add_argument("--avoid", nargs="*", default=[], help="instance patterns that spares keep away from")
    parser.add_argument("--avoid-distance", type=float, default=0.0,
                        help="distance kept from those instances and from hard blockages, um")
    parser.add_argument("--growth", type=float,
                        help="logic cells at the end of the flow over those placed; with --spread and --margin, "
                             "the clusters of a placed layout are judged for redundancy")
    parser.add_argument("--spread", type=float, help="free sites this near a logic cell need a spare too, um")
    parser.add_argument("--margin", type=float, help="reach kept in hand at placement, um")
    args = parser.parse_args()
    given = [args.growth is not None, args.spread is not None, args.margin is not None]
    if any(given) and not all(given):
        parser.error("--growth, --spread and --margin go together")
    return args


def spare_kind(master):
    """Kind of gate in a spare's name, as the placement step names it"""
    kind = re.sub(r"x[0-9p]+_ASAP7_75t_[A-Z]+$", "", master)
    return "dff" if kind == "DFFHQN" else kind.lower()


def spare_clusters(instances, mix):
    """Group the spare cells by cluster, with every name or cluster that breaks the pattern or the mix"""
    kinds = sorted({spare_kind(master) for master in mix}, key=len, reverse=True)
    name_pattern = re.compile(r"^spare_c(\d+)_(%s)(\d+)$" % "|".join(re.escape(kind) for kind in kinds))
    clusters = defaultdict(list)
    problems = []
    for name, master in instances:
        if not name.startswith(SPARE_PREFIX):
            continue
        match = name_pattern.match(name)
        if not match:
            problems.append(f"{name} ({master}) is not named spare_cNN_<kind><i> with a kind of the mix")
            continue
        if master not in mix or spare_kind(master) != match.group(2):
            problems.append(f"{name} is {master}, not the mix's {match.group(2)} cell")
            continue
        clusters[int(match.group(1))].append((name, master))

    # Hold every cluster to the mix
    wanted = Counter(mix)
    for number, members in sorted(clusters.items()):
        held = Counter(master for _, master in members)
        if held != wanted:
            missing = ", ".join(f"{count} {master}" for master, count in sorted((wanted - held).items()))
            extra = ", ".join(f"{count} {master}" for master, count in sorted((held - wanted).items()))
            problems.append(f"cluster {number:02d} is not the mix: missing {missing or 'none'}, "
                            f"extra {extra or 'none'}")
    return dict(clusters), problems


def read_lefs(paths):
    """{master: (class words, width, height, {pin: (direction, use)})} and {site: (width, height)}, in um"""
    masters, sites = {}, {}
    for path in paths:
        if not Path(path).is_file():
            raise SystemExit(f"check_spares: LEF {path} is missing")
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*SITE\s+(\S+)[ \t]*\n(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.MULTILINE)
            if size:
                sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.MULTILINE)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
            if not kind or not size:
                raise SystemExit(f"check_spares: MACRO {match.group(1)} in {path} has no CLASS or SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"\bUSE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = (kind.group(1).split(), float(size.group(1)), float(size.group(2)), pins)
    if not masters:
        raise SystemExit("check_spares: the LEFs hold no MACRO")
    return masters, sites


def def_section(text, name, path, required=True):
    """Entries of one DEF section, checked against its declared count"""
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s\b" % (name, name), text, re.MULTILINE | re.DOTALL)
    if not match:
        if required:
            raise SystemExit(f"check_spares: {path} has no {name} section")
        return []
    entries = [entry.strip() for entry in match.group(2).split(";") if entry.strip()]
    unparsed = [entry for entry in entries if not entry.startswith("-")]
    if unparsed:
        raise SystemExit(f"check_spares: unparsed entry in {name} of {path}: {unparsed[0][:80]}")
    if len(entries) != int(match.group(1)):
        raise SystemExit(f"check_spares: {path} declares {match.group(1)} {name} and holds {len(entries)}")
    return entries


def rectangles(text):
    return [tuple(int(value) for value in match.groups()) for match in
            re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    """Units, components, hard placement and keep-out blockages, nets and row lines of a DEF"""
    if not Path(path).is_file():
        raise SystemExit(f"check_spares: DEF {path} is missing")
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units:
        raise SystemExit(f"check_spares: {path} has no UNITS line")

    # Components with their status and origin
    components = {}
    for entry in def_section(text, "COMPONENTS", path):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", entry, re.DOTALL)
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", match.group(3))
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        components[match.group(1)] = (match.group(2), place.group(1) if place else "UNPLACED", location)

    # Hard placement blockages, and routing blockages on the keep-out's layers. A spare under one of those could
    # never be wired. Soft and partial blockages take cells in legalization, so spares may stand there too.
    blocked = []
    for entry in def_section(text, "BLOCKAGES", path, required=False):
        if "POLYGON" in entry:
            raise SystemExit(f"check_spares: polygon blockage in {path}: {entry[:80]}")
        words = entry.split()
        if words[1] == "PLACEMENT" and "SOFT" not in words and "PARTIAL" not in words:
            blocked += [("placement", box) for box in rectangles(entry)]
        elif words[1] == "LAYER" and words[2] in KEEP_OUT_LAYERS:
            blocked += [(words[2], box) for box in rectangles(entry)]

    # Connections of every net, routing left off
    nets = {}
    for entry in def_section(text, "NETS", path):
        head = re.split(r"\s\+\s", entry, maxsplit=1)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        nets[entry.split()[1]] = (members, use.group(1) if use else "SIGNAL")

    row_lines = re.findall(r"^\s*ROW\s.*$", text, re.MULTILINE)
    return int(units.group(1)), components, blocked, nets, row_lines


def box_of(location, master, masters, units):
    x, y, orient = location
    _, width, height, _ = masters[master]
    if orient in ROTATED:
        width, height = height, width
    return x, y, x + round(width * units), y + round(height * units)


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def gaps(first, second):
    return max(second[0] - first[2], first[0] - second[2], 0), max(second[1] - first[3], first[1] - second[3], 0)


class Nearest:
    """Nearest spare to a point, on a grid of buckets as wide as the reach"""

    def __init__(self, points, bucket):
        self.points = points
        self.bucket = bucket
        self.grid = defaultdict(list)
        for x, y in points:
            self.grid[(int(x // bucket), int(y // bucket))].append((x, y))

    def distance(self, x, y):
        column, row = int(x // self.bucket), int(y // self.bucket)
        near = [point for dx in (-1, 0, 1) for dy in (-1, 0, 1) for point in self.grid.get((column + dx, row + dy), ())]
        best = min((math.hypot(px - x, py - y) for px, py in near), default=math.inf)
        if best > self.bucket:
            best = min((math.hypot(px - x, py - y) for px, py in self.points), default=math.inf)
        return best


def describe_net(net, nets, components, masters, spares):
    """What a net other than the tie net reaches, for the failure line"""
    members, use = nets[net]
    others = [(inst, pin) for inst, pin in members if inst not in spares]
    ports = [pin for inst, pin in others if inst == "PIN"]
    clocked = [inst for inst, pin in others if inst != "PIN"
               and masters[components[inst][0]][3].get(pin, ("", ""))[1] == "CLOCK"]
    if use == "CLOCK" or clocked:
        role = f"a clock net to {len(clocked)} clock pins"
    elif any(pin == "SI" for _, pin in others) or any(port.startswith("scan_") for port in ports):
        role = "a scan net"
    else:
        role = f"a net to {len(others)} other pins"
    return f"{net}, {role}"


def row_boxes(lines, sites, units, path):
    """Rows one site high as the spare plan takes them: box, site width and orientation"""
    pattern = re.compile(r"\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+"
                         r"STEP\s+(\d+)\s+0\s*;")
    rows = []
    for line in lines:
        match = pattern.match(line)
        if not match or match.group(1) not in sites:
            raise SystemExit(f"check_spares: unparsed row, or one on a site that no LEF gives, in {path}: "
                             f"{line.strip()[:80]}")
        x, y, count, step = (int(match.group(number)) for number in (2, 3, 5, 6))
        rows.append((x, y, x + count * step, y + round(sites[match.group(1)][1] * units), step, match.group(4)))
    if not rows:
        raise SystemExit(f"check_spares: {path} has no rows")
    return rows


def redundant_clusters(args, units, components, boxes, masters, sites, row_lines, logic, spares, clusters):
    """One failure for each cluster that can be taken out with every target still in reach"""
    wanted = math.ceil(len(logic) * args.growth * args.share / 100 / len(args.mix))
    if len(clusters) <= wanted:
        print(f"  {len(clusters)} clusters, {wanted} for {args.share}% of {args.growth} times the logic cells: the "
              "share sets the count, so no cluster is redundant")
        return []
    placed = [(name, master, boxes[name]) for name, (master, _, _) in components.items()
              if name not in spares and masters[master][0][0] != "BLOCK"]
    points = [tuple(value / units for value in centre(boxes[name])) for name in logic]
    radius = args.reach - args.margin
    rows = row_boxes(row_lines, sites, units, args.def_file)
    targets = Targets(cover_targets(rows, placed, points, args.spread, units), radius / 4)
    masks = {number: targets.around([tuple(value / units for value in centre(boxes[name])) for name, _ in members],
                                    radius)
             for number, members in clusters.items()}
    covered = union(masks, masks).bit_count()
    print(f"  {len(clusters)} clusters, {wanted} for the share; {covered} of {len(targets.points)} logic cells and "
          f"free sites within {args.spread} um of one have a spare within {radius} um")
    return [f"cluster {number:02d} is redundant: the other clusters reach every logic cell and free site near one "
            f"that it reaches within {radius} um" for number in redundant(masks, sorted(masks))]


def verdict(name, failures):
    """Print each failure and the verdict; return the exit status."""
    for failure in failures:
        print(f"{name}: {failure}")
    print(f"{name}: FAIL" if failures else f"{name}: PASS")
    return 1 if failures else 0


def main():
    args = parse_arguments()
    masters, sites = read_lefs(args.lef)
    units, components, blocked, nets, row_lines = read_def(args.def_file)
    print(f"check_spares: {args.def_file}, {len(components)} components, {len(nets)} nets")
    unknown = sorted({master for master, _, _ in components.values() if master not in masters})
    if unknown:
        raise SystemExit(f"check_spares: no LEF gives {', '.join(unknown[:SHOWN])}")
    unplaced = sorted(name for name, (_, status, _) in components.items() if status == "UNPLACED")
    if unplaced:
        raise SystemExit(f"check_spares: {len(unplaced)} components are not placed, {', '.join(unplaced[:SHOWN])}")
    failures = []

    # Sort the components into macros, logic and spares
    boxes = {name: box_of(location, master, masters, units) for name, (master, _, location) in components.items()}
    macros = [name for name, (master, _, _) in components.items() if masters[master][0][0] == "BLOCK"]
    spares = {name for name in components if name.startswith(SPARE_PREFIX)}
    logic = [name for name, (master, _, _) in components.items()
             if name not in spares and masters[master][0][0] != "BLOCK" and not PHYSICAL_ONLY.match(master)]
    if not logic:
        raise SystemExit(f"check_spares: {args.def_file} has no logic cells")

    # Count the clusters and hold each to the mix
    clusters, problems = spare_clusters(((name, components[name][0]) for name in sorted(spares)), args.mix)
    failures += problems
    share = 100 * len(spares) / len(logic)
    print(f"  {len(spares)} spare cells in {len(clusters)} clusters of {len(args.mix)}, {len(logic)} logic cells")
    if not spares:
        failures.append("no spare cells")
    missing = sorted(set(range(max(clusters, default=-1) + 1)) - set(clusters))
    if missing:
        failures.append(f"clusters {', '.join(f'{number:02d}' for number in missing[:SHOWN])} are missing")
    if share < args.share:
        failures.append(f"spares are {share:.2f}% of the logic cells, under {args.share}%")
    loose = sorted(name for name in spares if components[name][1] not in ("FIXED", "FIRM"))
    if loose:
        failures.append(f"{len(loose)} spare cells are not fixed, {', '.join(loose[:SHOWN])}")

    # Tie every input to the cluster's TIELO and leave every output open
    pins_of = defaultdict(dict)
    for net, (members, _) in nets.items():
        for inst, pin in members:
            if inst in spares:
                pins_of[inst][pin] = net
    wiring = []
    for number, members in sorted(clusters.items()):
        tie = f"spare_c{number:02d}_tie0"
        if tie not in nets:
            wiring.append(f"cluster {number:02d} has no tie net {tie}")
        else:
            prefix = f"spare_c{number:02d}_"
            strangers = [f"{inst}/{pin}" for inst, pin in nets[tie][0] if not inst.startswith(prefix)]
            if strangers:
                wiring.append(f"tie net {tie} reaches {len(strangers)} pins outside its cluster, "
                              f"{', '.join(strangers[:SHOWN])}")
        for name, master in members:
            kind = spare_kind(master)
            for pin, (direction, use) in sorted(masters[master][3].items()):
                if use in ("POWER", "GROUND"):
                    continue
                net = pins_of[name].get(pin)
                if direction == "INPUT" and net != tie:
                    where = "open" if net is None else "on " + describe_net(net, nets, components, masters, spares)
                    role = "clock pin" if use == "CLOCK" else "input"
                    wiring.append(f"{name} {role} {pin} is {where}, not on {tie}")
                elif direction != "INPUT" and net is not None and not (kind == "tielo" and net == tie):
                    loads = [member for member in nets[net][0] if member != (name, pin)]
                    if loads:
                        reached = describe_net(net, nets, components, masters, spares)
                        wiring.append(f"{name} output {pin} drives {reached}")
    failures += wiring[:SHOWN]
    if len(wiring) > SHOWN:
        failures.append(f"{len(wiring)} wiring faults in all, {len(wiring) - SHOWN} more not shown")

    # Keep spares out of blockages, the keep-out, the macros' halo and the space around avoided instances
    avoided = sorted(name for name in components if name not in spares
                     and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.avoid))
    halos = [(name, "macro", args.clearance) for name in macros]
    halos += [(name, "avoided instance", args.avoid_distance) for name in avoided]
    print(f"  {len(blocked)} hard placement and M1 to M4 routing blockages kept {args.avoid_distance} um away, "
          f"{len(macros)} macros with a "
          f"{args.clearance} um halo" + (f", {len(avoided)} instances named {' '.join(args.avoid)} kept "
                                         f"{args.avoid_distance} um away" if args.avoid else ""))
    placement = []
    reach = round(args.avoid_distance * units)
    for name in sorted(spares):
        hits = [(kind, area) for kind, area in blocked
                if overlaps(boxes[name], (area[0] - reach, area[1] - reach, area[2] + reach, area[3] + reach))]
        if hits:
            corner = f"({hits[0][1][0] / units:.3f}, {hits[0][1][1] / units:.3f})"
            placement.append(f"{name} lies in or within {args.avoid_distance} um of blockages from {corner}: "
                             f"{', '.join(kind for kind, _ in hits)}")
        for other, kind, distance in halos:
            margin = round(distance * units)
            x0, y0, x1, y1 = boxes[other]
            if overlaps(boxes[name], (x0 - margin, y0 - margin, x1 + margin, y1 + margin)):
                dx, dy = gaps(boxes[name], boxes[other])
                placement.append(f"{name} is within {distance} um of {kind} {other}, {dx / units:.3f} um apart in x "
                                 f"and {dy / units:.3f} um in y")
    failures += placement[:SHOWN]
    if len(placement) > SHOWN:
        failures.append(f"{len(placement)} placement faults in all, {len(placement) - SHOWN} more not shown")

    # Measure from every logic cell to the nearest spare
    print(f"  spares {share:.2f}% of the logic cells against at least {args.share}%")
    if not spares:
        print("  largest distance from a logic cell to a spare: no spare to measure to")
        failures.append(f"no logic cell has a spare within {args.reach} um")
    else:
        nearest = Nearest([centre(boxes[name]) for name in spares], args.reach * units)
        worst, farthest = max((nearest.distance(*centre(boxes[name])), name) for name in logic)
        worst /= units
        where = centre(boxes[farthest])
        print(f"  largest distance from a logic cell to a spare {worst:.1f} um ({farthest} at "
              f"{where[0] / units:.1f}, {where[1] / units:.1f}) against {args.reach} um")
        if worst > args.reach:
            failures.append(f"{farthest} is {worst:.1f} um from the nearest spare, over {args.reach} um")

    # Judge every cluster of a placed layout for redundancy against what placement covers: the logic cells and the
    # free sites near them, with the margin kept in hand. A count that the share sets has no cluster to spare.
    if args.growth is not None:
        failures += redundant_clusters(args, units, components, boxes, masters, sites, row_lines, logic, spares,
                                       clusters)

    return verdict("check_spares", failures)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("check_spares: FAIL")
            sys.exit(1)
        raise
