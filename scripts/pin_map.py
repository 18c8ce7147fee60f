#!/usr/bin/env python3
"""Outline and pin map of both levels"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rst_table import list_table  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
EDGE_TOLERANCE = 1.0


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", default="build/hge_top/final/hge_top.def")
    parser.add_argument("--slice-def", default="build/hge_slice/final/hge_slice.def")
    parser.add_argument("--top-name", default="hge_top", help="module of the top")
    parser.add_argument("--slice-name", default="hge_slice", help="module of the slice")
    parser.add_argument("--layout", required=True, help="words that name the layout, such as its commit")
    parser.add_argument("--out", default="doc/generated/pin_map.rst")
    return parser.parse_args()


def read_def(path, slice_name="hge_slice"):
    """Die size, placed pins and supply pin shapes of a DEF, in um."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        raise SystemExit(f"pin_map: {path} lacks a UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    blocks = re.split(r"\n\s*-\s+", "\n" + section.group(2))[1:]
    if len(blocks) != int(section.group(1)):
        raise SystemExit(f"pin_map: {path} declares {section.group(1)} pins and holds {len(blocks)}")
    instance = rf"^\s*-\s+(\S+)\s+{re.escape(slice_name)}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    placed = [(name.replace("\\", ""), int(x) / scale, int(y) / scale, orient)
              for name, x, y, orient in re.findall(instance, text, re.MULTILINE)]
    signals = []
    supplies = {}
    for block in blocks:
        name = block.split()[0].replace("\\", "")
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"\+\s+USE\s+(\w+)", block)
        layers = re.findall(r"LAYER\s+(\w+)", block)
        if use and use.group(1) in ("POWER", "GROUND"):
            counts = supplies.setdefault(name, {})
            for layer in layers:
                counts[layer] = counts.get(layer, 0) + 1
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if not place or not layers or not direction:
            raise SystemExit(f"pin_map: pin {name} in {path} has no layer, direction or placement")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        signals.append((name, direction.group(1).lower(), layers[0], x, y))
    return width, height, signals, supplies, placed


def edge_of(x, y, width, height):
    if y <= EDGE_TOLERANCE:
        return "south", x
    if y >= height - EDGE_TOLERANCE:
        return "north", x
    if x <= EDGE_TOLERANCE:
        return "west", y
    if x >= width - EDGE_TOLERANCE:
        return "east", y
    raise SystemExit(f"pin_map: a pin at {x:.3f}, {y:.3f} um lies on no edge")


def groups(width, height, signals):
    """Rows by bus name: name, direction, count, edge, layers, span along the edge."""
    found = {}
    for name, direction, layer, x, y in signals:
        bus = re.sub(r"\[\d+\]$", "", name)
        edge, along = edge_of(x, y, width, height)
        entry = found.setdefault((bus, edge), {"direction": direction, "bits": 0, "layers": set(), "along": []})
        entry["bits"] += 1
        entry["layers"].add(layer)
        entry["along"].append(along)
    rows = []
    order = {"south": 0, "west": 1, "north": 2, "east": 3}
    for (bus, edge), entry in sorted(found.items(), key=lambda item: (order[item[0][1]], min(item[1]["along"]))):
        rows.append([f"``{bus}``", entry["direction"], entry["bits"], edge, ", ".join(sorted(entry["layers"])),
                     f"{min(entry['along']):.2f} to {max(entry['along']):.2f}"])
    return rows


def main():
    args = parse_arguments()
    missing = [path for path in (args.top_def, args.slice_def) if not Path(path).is_file()]
    if missing:
        print(f"pin_map: FAIL, missing {', '.join(missing)}")
        return 1

    # Read both levels
    levels = {}
    for level, path in ((args.top_name, args.top_def), (args.slice_name, args.slice_def)):
        levels[level] = read_def(path, args.slice_name)
        width, height, signals, supplies, placed = levels[level]
        print(f"pin_map: {level} {width:.3f} x {height:.3f} um, {len(signals)} signal pins, "
              f"supplies {', '.join(sorted(supplies))}")
        if set(supplies) != {"VDD", "VSS"}:
            raise SystemExit(f"pin_map: {level} has supply pins {sorted(supplies)}, expected VDD and VSS")

    # Write the outline, the supply pins and one pin table per level
    lines = [
        f".. Generated by scripts/pin_map.py from the final DEFs of {args.layout}.",
        ".. Do not edit. Regenerate with: python3 scripts/pin_map.py --layout '...'",
        "",
    ]
    lines += list_table(["level", "outline (um)", "signal pins", "supply pin shapes"],
                        [[level, f"{width:.3f} x {height:.3f}", len(signals),
                          "; ".join(f"{net} " + ", ".join(f"{count} on {layer}"
                                                           for layer, count in sorted(layers.items()))
                                    for net, layers in sorted(supplies.items()))]
                         for level, (width, height, signals, supplies, placed) in levels.items()])

    # Place the slices in the top
    placed = levels[args.top_name][4]
    if sorted(name for name, *_ in placed) != [f"u_slice{copy}" for copy in range(4)]:
        names = sorted(name for name, *_ in placed)
        raise SystemExit(f"pin_map: the top places {names}, expected u_slice0 to u_slice3")
    slice_width, slice_height, slice_signals = levels[args.slice_name][:3]
    slice_edges = {edge_of(x, y, slice_width, slice_height)[0] for _, _, _, x, y in slice_signals}
    if len(slice_edges) != 1:
        raise SystemExit(f"pin_map: the slice has pins on the {', '.join(sorted(slice_edges))} edges, expected one")
    pin_edge = slice_edges.pop()
    mirrored = {"west": "east", "east": "west", "north": "north", "south": "south"}
    lines += ["", ".. slice-placement", ""]
    lines += list_table(["instance", "origin (um)", "orientation", "pin edge faces"],
                        [[f"``{name}``", f"{x:.3f}, {y:.3f}", orient,
                          mirrored[pin_edge] if orient == "FN" else pin_edge]
                         for name, x, y, orient in sorted(placed)])
    for level, (width, height, signals, supplies, placed) in levels.items():
        lines += ["", f".. pin-table-{level}", ""]
        lines += list_table(["port", "direction", "bits", "edge", "layer", "span along the edge (um)"],
                            groups(width, height, signals), [26, 10, 6, 8, 8, 20])
    out = (ROOT / args.out).resolve()
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"pin_map: PASS, {out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("pin_map: FAIL")
            sys.exit(1)
        raise
