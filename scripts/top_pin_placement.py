#!/usr/bin/env python3
# Pin placement of the top from release 1.2

import argparse
import hashlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_top_pins import (  # noqa: E402
    EDGES, SUPPLY_PINS, Pin, ReadError, edge_order, microns, pin_edge, read_lef)

RELEASE = "1.2"
COMMIT = "c2e2c5a"
RELEASE_LEF = "handoff/hge_top_eco/hge_top.lef"
RELEASE_DEF = "hge_top_eco/final/hge_top.def"
MACRO = "hge_top"


def def_pins(path):
    """Die area and pins of a DEF, with the pins' shapes placed"""
    die = None
    entries = []
    inside = False
    try:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise ReadError(f"{path}: DIEAREA is not a rectangle")
                    die = tuple(numbers)
                elif words[0] == "PINS":
                    inside = True
                elif words[:2] == ["END", "PINS"]:
                    break
                elif inside and words[0] == "-":
                    entries.append(words)
                elif inside:
                    entries[-1] += words
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}")
    if die is None or not entries:
        raise ReadError(f"{path} has no DIEAREA or no PINS section")

    pins = {}
    for words in entries:
        pin = Pin(words[1])
        port, shapes = None, []
        position = 2
        while position < len(words):
            word = words[position]
            if word in ("DIRECTION", "USE"):
                setattr(pin, word.lower(), words[position + 1])
            elif word == "PORT" or (word == "LAYER" and port is None):
                port = []
                pin.ports.append(port)
            if word == "LAYER":
                try:
                    x1, y1, x2, y2 = (int(words[position + index]) for index in (3, 4, 7, 8))
                except (ValueError, IndexError):
                    raise ReadError(f"{path}: pin {pin.name} has a shape that is not a rectangle")
                shapes.append((words[position + 1], x1, y1, x2, y2))
                position += 10
                continue
            if word in ("PLACED", "FIXED", "COVER"):
                x, y, orientation = int(words[position + 2]), int(words[position + 3]), words[position + 5]
                if orientation != "N":
                    raise ReadError(f"{path}: pin {pin.name} has orientation {orientation}, only N is read")
                port += [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in shapes]
                shapes = []
                position += 6
                continue
            position += 1
        pins[pin.name] = pin
    return die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help=f"build folder of commit {COMMIT} after make release")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef_path = Path(args.build) / RELEASE_LEF
    def_path = Path(args.build) / RELEASE_DEF
    try:
        print(f"top_pin_placement: reading {lef_path}")
        abstract = read_lef(lef_path, MACRO)
        print(f"top_pin_placement: reading the pins of {def_path}")
        die, layout_pins = def_pins(def_path)
    except ReadError as error:
        sys.exit(f"top_pin_placement: {error}")

    # Hold the abstract to the layout it was written from.
    problems = []
    if die != (0, 0) + abstract.size:
        problems.append(f"DIEAREA {die} differs from SIZE {abstract.size}")
    if sorted(layout_pins) != sorted(abstract.pins):
        problems.append("the DEF and the LEF name different pins")
    for name, pin in abstract.pins.items():
        other = layout_pins.get(name)
        if other is None:
            continue
        if (pin.direction, pin.use) != (other.direction, other.use):
            problems.append(f"{name}: direction or use differs between the DEF and the LEF")
        if sorted(pin.shapes()) != sorted(other.shapes()):
            problems.append(f"{name}: shapes differ between the DEF and the LEF")
        if name not in SUPPLY_PINS and (len(pin.ports) != 1 or len(pin.shapes()) != 1):
            problems.append(f"{name}: a signal pin must have one shape, place_pin draws no more")
        if name not in SUPPLY_PINS and pin_edge(abstract, pin) == "inside":
            problems.append(f"{name}: the pin is not on an edge of the die")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        sys.exit(f"top_pin_placement: {len(problems)} problems in the release {RELEASE} layout")

    # write the placement
    digests = {path: hashlib.sha256(path.read_bytes()).hexdigest() for path in (lef_path, def_path)}
    width, height = abstract.size
    lines = [
        f"# hge_top pin placement of release {RELEASE}",
        "#",
        f"# Generated from the abstract and the final layout of release {RELEASE} (commit {COMMIT}, built with",
        "# make release) by the command below, with RELEASE the build folder of that commit. Do not edit.",
        f"#   python3 scripts/top_pin_placement.py --build RELEASE --out {args.out}",
        f"#   {RELEASE_LEF:32} sha256 {digests[lef_path]}",
        f"#   {RELEASE_DEF:32} sha256 {digests[def_path]}",
        "#",
        "# Columns, in microns:",
        "#   outline X1 Y1 X2 Y2",
        "#   pin EDGE NAME DIRECTION USE LAYER X1 Y1 X2 Y2, each edge listed from its lower or left end",
        "#   supply NAME DIRECTION USE LAYER X1 Y1 X2 Y2",
        "",
        f"outline 0.000 0.000 {microns(width)} {microns(height)}",
    ]
    order = edge_order(abstract)
    for edge in EDGES:
        lines.append("")
        for name in order.get(edge, []):
            pin = abstract.pins[name]
            layer, *box = pin.shapes()[0]
            lines.append(f"pin {edge} {name} {pin.direction} {pin.use} {layer} " + " ".join(map(microns, box)))
    for name in SUPPLY_PINS:
        lines.append("")
        pin = abstract.pins[name]
        for layer, *box in pin.shapes():
            lines.append(f"supply {name} {pin.direction} {pin.use} {layer} " + " ".join(map(microns, box)))
    Path(args.out).write_text("\n".join(lines) + "\n")

    counts = ", ".join(f"{len(order.get(edge, []))} {edge}" for edge in EDGES)
    supply = sum(len(abstract.pins[name].shapes()) for name in SUPPLY_PINS)
    print(f"top_pin_placement: {args.out}, outline {microns(width)} x {microns(height)} um, "
          f"pins {counts}, {supply} supply shapes")


if __name__ == "__main__":
    main()
