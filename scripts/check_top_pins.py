#!/usr/bin/env python3
# Top pins against release 1.2

import argparse
import fnmatch
import re
import sys
from collections import Counter
from dataclasses import dataclass, field
from decimal import Decimal, InvalidOperation
from pathlib import Path

SUPPLY_PINS = ("VDD", "VSS")
EDGES = ("west", "south", "east", "north")
# Side of each signal port by name, the first match winning: samples, table load, core clock and reset and scan
# south, features north, AHB, TAP, fabric clock and the other resets west.
SIDE_RULES = (
    ("south", ("smp_*", "tbl_*", "core_clk", "core_rst_n", "scan_*")),
    ("north", ("feat_*",)),
    ("west", ("ahb_*", "tck", "tms", "tdi", "tdo", "trst_n", "fabric_clk", "fabric_rst_n")),
)
# Pin shapes of a DEF, moved to the pin's location, by its orientation
DEF_ORIENTATIONS = {
    "N": lambda x, y, x1, y1, x2, y2: (x + x1, y + y1, x + x2, y + y2),
    "S": lambda x, y, x1, y1, x2, y2: (x - x2, y - y2, x - x1, y - y1),
    "W": lambda x, y, x1, y1, x2, y2: (x - y2, y + x1, x - y1, y + x2),
    "E": lambda x, y, x1, y1, x2, y2: (x + y1, y - x2, x + y2, y - x1),
    "FN": lambda x, y, x1, y1, x2, y2: (x - x2, y + y1, x - x1, y + y2),
    "FS": lambda x, y, x1, y1, x2, y2: (x + x1, y - y2, x + x2, y - y1),
}
MACRO_IGNORED = ("FOREIGN", "CLASS", "SYMMETRY", "SITE")
HEADER_IGNORED = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")


class ReadError(Exception):
    pass


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = ""
    ports: list = field(default_factory=list)

    def shapes(self):
        return [shape for port in self.ports for shape in port]


@dataclass
class Abstract:
    source: str
    size: tuple = None
    pins: dict = field(default_factory=dict)
    listed: list = field(default_factory=list)


def nanometres(text, where):
    try:
        value = Decimal(text) * 1000
    except InvalidOperation:
        raise ReadError(f"{where}: {text} is not a number")
    if value != value.to_integral_value():
        raise ReadError(f"{where}: {text} is off the 1 nm grid")
    return int(value)


def microns(value):
    return f"{value / 1000:.3f}"


def shape_text(shape):
    return f"{shape[0]} " + " ".join(microns(value) for value in shape[1:])


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}")


def read_lef(path, macro):
    abstract = Abstract(str(path))
    state = "header"
    pin = port = layer = None
    skipped_macro = None
    closed = False
    for number, raw in enumerate(read_lines(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        words = line.rstrip(";").split()
        keyword = words[0]

        # library level
        if state == "header":
            if keyword in HEADER_IGNORED:
                continue
            if keyword == "UNITS":
                state = "units"
            elif keyword == "MACRO" and len(words) == 2:
                if words[1] == macro:
                    if abstract.size or abstract.pins:
                        raise ReadError(f"{where}: a second MACRO {macro}")
                    state = "macro"
                else:
                    state, skipped_macro = "other", words[1]
            elif words == ["END", "LIBRARY"]:
                closed = True
            else:
                raise ReadError(f"{where}: unexpected line '{line}'")
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "header"
            elif words[:2] != ["DATABASE", "MICRONS"]:
                raise ReadError(f"{where}: unexpected line '{line}' in UNITS")
        elif state == "other":
            if words == ["END", skipped_macro]:
                state = "header"

        # macro level
        elif state == "macro":
            if keyword in MACRO_IGNORED:
                continue
            if keyword == "ORIGIN":
                if len(words) != 3 or any(nanometres(value, where) for value in words[1:]):
                    raise ReadError(f"{where}: origin other than 0 0")
            elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                abstract.size = (nanometres(words[1], where), nanometres(words[3], where))
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in abstract.pins:
                    raise ReadError(f"{where}: pin {words[1]} is given twice")
                pin = Pin(words[1])
                abstract.pins[pin.name] = pin
                abstract.listed.append(pin.name)
                state = "pin"
            elif keyword == "OBS":
                state = "obs"
            elif words == ["END", macro]:
                state = "header"
            else:
                raise ReadError(f"{where}: unexpected line '{line}' in MACRO {macro}")
        elif state == "obs":
            if keyword == "END" and len(words) == 1:
                state = "macro"
        elif state == "pin":
            if keyword == "DIRECTION" and len(words) == 2:
                pin.direction = words[1]
            elif keyword == "USE" and len(words) == 2:
                pin.use = words[1]
            elif keyword == "SHAPE":
                continue
            elif keyword == "PORT" and len(words) == 1:
                port, layer = [], None
                pin.ports.append(port)
                state = "port"
            elif words == ["END", pin.name]:
                state = "macro"
            else:
                raise ReadError(f"{where}: unexpected line '{line}' in PIN {pin.name}")
        elif state == "port":
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5 and layer:
                x1, y1, x2, y2 = (nanometres(value, where) for value in words[1:])
                port.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword == "END" and len(words) == 1:
                state = "pin"
            else:
                raise ReadError(f"{where}: unexpected line '{line}' in a PORT of {pin.name}")

    # sections that must be there
    if state != "header" or not closed:
        raise ReadError(f"{path} ends inside {state} or has no END LIBRARY")
    if not abstract.size and not abstract.pins:
        raise ReadError(f"{path} has no MACRO {macro}")
    if not abstract.size:
        raise ReadError(f"{path}: MACRO {macro} has no SIZE")
    check_pins(abstract)
    return abstract


def read_def(path):
    text = "\n".join(read_lines(path))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ReadError(f"{path} lacks its units, a rectangular die area or a PINS section")
    if int(units.group(1)) != 1000:
        raise ReadError(f"{path}: {units.group(1)} units a micron, where the check counts nanometres")
    x_min, y_min, x_max, y_max = map(int, die.groups())
    if x_min or y_min:
        raise ReadError(f"{path}: the die must start at 0 0")

    abstract = Abstract(str(path), (x_max, y_max))
    for entry in re.findall(r"^\s*-\s(.*?);", section.group(1), re.M | re.S):
        words = entry.split()
        name = words[0]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise ReadError(f"{path}: pin {name} is not placed")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        if orientation not in DEF_ORIENTATIONS:
            raise ReadError(f"{path}: pin {name} has the orientation {orientation}")
        shapes = [(layer, *DEF_ORIENTATIONS[orientation](x, y, *map(int, corners)))
                  for layer, *corners in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                     entry)]
        if name in abstract.pins:
            raise ReadError(f"{path}: pin {name} is given twice")
        abstract.pins[name] = Pin(name, direction, use, [shapes])
        abstract.listed.append(name)
    check_pins(abstract)
    return abstract


def read_placement(path):
    abstract = Abstract(str(path))
    edges = {}
    for number, raw in enumerate(read_lines(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        words = line.split()
        if words[0] == "outline" and len(words) == 5:
            x1, y1, x2, y2 = (nanometres(value, where) for value in words[1:])
            if x1 or y1:
                raise ReadError(f"{where}: the outline must start at 0 0")
            abstract.size = (x2, y2)
        elif words[0] == "pin" and len(words) == 10:
            edge, name, direction, use, layer = words[1:6]
            shape = (layer, *(nanometres(value, where) for value in words[6:]))
            if name in abstract.pins:
                raise ReadError(f"{where}: pin {name} is given twice")
            abstract.pins[name] = Pin(name, direction, use, [[shape]])
            abstract.listed.append(name)
            edges[name] = edge
        elif words[0] == "supply" and len(words) == 9:
            name, direction, use, layer = words[1:5]
            shape = (layer, *(nanometres(value, where) for value in words[5:]))
            pin = abstract.pins.setdefault(name, Pin(name, direction, use, [[]]))
            if (pin.direction, pin.use) != (direction, use):
                raise ReadError(f"{where}: {name} changes its direction or use")
            pin.ports[0].append(shape)
        else:
            raise ReadError(f"{where}: unexpected line '{line}'")

    if not abstract.size:
        raise ReadError(f"{path} has no outline")
    check_pins(abstract)

    # The listed order and edges must be the ones the shapes give.
    for edge, names in edge_order(abstract).items():
        listed = [name for name in abstract.listed if edges.get(name) == edge]
        if listed != names:
            raise ReadError(f"{path}: the {edge} edge is not listed in its order along the edge")
    for name, edge in edges.items():
        if edge != pin_edge(abstract, abstract.pins[name]):
            raise ReadError(f"{path}: {name} is listed on the {edge} edge")
    return abstract


def check_pins(abstract):
    signals = [name for name in abstract.pins if name not in SUPPLY_PINS]
    if not signals:
        raise ReadError(f"{abstract.source} has no signal pins")
    for name in SUPPLY_PINS:
        if name not in abstract.pins:
            raise ReadError(f"{abstract.source} has no supply pin {name}")
    for name, pin in abstract.pins.items():
        if not pin.direction or not pin.use or not pin.shapes():
            raise ReadError(f"{abstract.source}: pin {name} lacks a direction, a use or a shape")


def pin_edge(abstract, pin):
    width, height = abstract.size
    _, x1, y1, x2, y2 = min(pin.shapes())
    if x1 == 0:
        return "west"
    if y1 == 0:
        return "south"
    if x2 == width:
        return "east"
    if y2 == height:
        return "north"
    return "inside"


def edge_order(abstract):
    """Signal pins of each edge, from the edge's lower-left end."""
    order = {}
    for name, pin in abstract.pins.items():
        if name in SUPPLY_PINS:
            continue
        layer, x1, y1, x2, y2 = min(pin.shapes())
        edge = pin_edge(abstract, pin)
        along = y1 + y2 if edge in ("west", "east") else x1 + x2
        order.setdefault(edge, []).append((along, layer, name))
    return {edge: [name for _, _, name in sorted(entries)] for edge, entries in order.items()}


def port_text(port):
    return ", ".join(shape_text(shape) for shape in sorted(port))


def compare(test, reference):
    differences = []

    # outline
    if test.size != reference.size:
        differences.append(f"outline {microns(test.size[0])} x {microns(test.size[1])} um here, "
                           f"{microns(reference.size[0])} x {microns(reference.size[1])} um in the reference")
    print(f"check_top_pins: outline {microns(reference.size[0])} x {microns(reference.size[1])} um compared")

    # signal pins
    names = [name for name in reference.listed if name not in SUPPLY_PINS]
    extra = [name for name in test.listed if name not in reference.pins]
    for name in names:
        if name not in test.pins:
            differences.append(f"pin {name} is missing here")
            continue
        here, there = test.pins[name], reference.pins[name]
        for attribute in ("direction", "use"):
            if getattr(here, attribute) != getattr(there, attribute):
                differences.append(f"pin {name}: {attribute} {getattr(here, attribute)} here, "
                                   f"{getattr(there, attribute)} in the reference")
        ports_here = sorted(port_text(port) for port in here.ports)
        ports_there = sorted(port_text(port) for port in there.ports)
        if ports_here != ports_there:
            differences.append(f"pin {name}: {' | '.join(ports_here)} here, {' | '.join(ports_there)} in the reference")
    differences += [f"pin {name} is not in the reference" for name in extra]
    print(f"check_top_pins: {len(names)} signal pins compared by direction, use, layer and shape")

    # order along each edge, of the pins that both have on that edge
    order_here, order_there = edge_order(test), edge_order(reference)
    for edge in EDGES + ("inside",):
        there = order_there.get(edge, [])
        here = order_here.get(edge, [])
        common_here = [name for name in here if name in there]
        common_there = [name for name in there if name in here]
        for position, (name_here, name_there) in enumerate(zip(common_here, common_there), 1):
            if name_here != name_there:
                differences.append(f"{edge} edge: position {position} holds {name_here} here, "
                                   f"{name_there} in the reference")
        if there or here:
            print(f"check_top_pins: {edge} edge, {len(here)} pins here and {len(there)} in the reference")

    # supply pins
    for name in SUPPLY_PINS:
        here, there = test.pins[name], reference.pins[name]
        for attribute in ("direction", "use"):
            if getattr(here, attribute) != getattr(there, attribute):
                differences.append(f"{name}: {attribute} {getattr(here, attribute)} here, "
                                   f"{getattr(there, attribute)} in the reference")
        shapes_here, shapes_there = Counter(here.shapes()), Counter(there.shapes())
        for shape in sorted(shapes_there - shapes_here):
            differences.append(f"{name}: {shape_text(shape)} of the reference is missing here")
        for shape in sorted(shapes_here - shapes_there):
            differences.append(f"{name}: {shape_text(shape)} here is not in the reference")
        print(f"check_top_pins: {name}, {sum(shapes_here.values())} shapes here and "
              f"{sum(shapes_there.values())} in the reference")
    return differences


def wanted_side(name):
    for side, patterns in SIDE_RULES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


def check_sides(test):
    differences = []
    counts = Counter()
    for name in test.listed:
        if name in SUPPLY_PINS:
            continue
        side = wanted_side(name)
        edge = pin_edge(test, test.pins[name])
        if side is None:
            differences.append(f"pin {name} matches no side rule")
        elif edge != side:
            differences.append(f"pin {name} is on the {edge} edge, not the {side}")
        counts[edge] += 1
    for edge in EDGES + ("inside",):
        if counts[edge]:
            print(f"check_top_pins: {edge} edge, {counts[edge]} signal pins")
    return differences


def main():
    parser = argparse.ArgumentParser()
    test_source = parser.add_mutually_exclusive_group(required=True)
    test_source.add_argument("--lef", help="abstract under test")
    test_source.add_argument("--def", dest="def_file", help="placed or routed layout under test, for --sides")
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--placement", help="committed pin placement")
    reference.add_argument("--reference-lef", help="abstract to compare with")
    reference.add_argument("--sides", action="store_true", help="hold each signal pin to the side of its name")
    parser.add_argument("--macro", default="hge_top")
    args = parser.parse_args()
    if args.def_file and not args.sides:
        parser.error("--def serves only with --sides")

    try:
        source = args.lef or args.def_file
        print(f"check_top_pins: reading {source}")
        test = read_lef(args.lef, args.macro) if args.lef else read_def(args.def_file)
        if args.sides:
            expected = None
        elif args.placement:
            print(f"check_top_pins: reading the pin placement {args.placement}")
            expected = read_placement(args.placement)
        else:
            print(f"check_top_pins: reading the reference abstract {args.reference_lef}")
            expected = read_lef(args.reference_lef, args.macro)
    except ReadError as error:
        print(f"check_top_pins: FAIL, {error}")
        return 1

    if args.sides:
        differences = check_sides(test)
        reference_text = "the side rules"
    else:
        differences = compare(test, expected)
        reference_text = expected.source
    for difference in differences:
        print(f"  {difference}")
    if differences:
        print(f"check_top_pins: FAIL, {len(differences)} differences between {source} and {reference_text}")
        return 1
    if args.sides:
        print(f"check_top_pins: PASS, every signal pin of {source} is on the side of its name")
    else:
        print(f"check_top_pins: PASS, the pins and outline of {source} equal {expected.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
