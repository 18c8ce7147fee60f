#!/usr/bin/env python3
"""Spine utilization of the placed top"""

import argparse
import re
import sys
from pathlib import Path

ROTATED = ("E", "W", "FE", "FW")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF of the top")
    parser.add_argument("--slice-name", default="hge_slice", help="macro of the slice")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and slice LEFs")
    return parser.parse_args()


def read_lefs(paths):
    """{macro: (class, width, height)}"""
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            raise SystemExit(f"check_utilization: LEF {path} is missing")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", Path(path).read_text(), re.MULTILINE | re.DOTALL):
            body = match.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.MULTILINE)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
            if not kind or not size:
                raise SystemExit(f"check_utilization: MACRO {match.group(1)} in {path} has no CLASS or SIZE")
            masters[match.group(1)] = (kind.group(1).split(), float(size.group(1)), float(size.group(2)))
    if not masters:
        raise SystemExit("check_utilization: the LEFs hold no MACRO")
    return masters


def read_def(path, masters):
    """Die box and [(name, master, box)] of the placed components, in um."""
    if not Path(path).is_file():
        raise SystemExit(f"check_utilization: DEF {path} is missing")
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        raise SystemExit(f"check_utilization: {path} lacks UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    components = []
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise SystemExit(f"check_utilization: {path} declares {section.group(1)} components and holds {len(entries)}")
    for entry in entries:
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", entry, re.DOTALL)
        if not match:
            raise SystemExit(f"check_utilization: unparsed component in {path}: {entry[:80]}")
        name, master, rest = match.groups()
        if master not in masters:
            raise SystemExit(f"check_utilization: no LEF gives the size of {master} ({name})")
        place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        if not place:
            raise SystemExit(f"check_utilization: {name} is not placed")
        _, width, height = masters[master]
        if place.group(3) in ROTATED:
            width, height = height, width
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        components.append((name.replace("\\", ""), master, (x, y, x + width, y + height)))
    return die, components


def overlap(box, area):
    width = min(box[2], area[2]) - max(box[0], area[0])
    height = min(box[3], area[3]) - max(box[1], area[1])
    return width * height if width > 0 and height > 0 else 0.0


def main():
    args = parse_arguments()
    masters = read_lefs(args.lef)
    die, components = read_def(args.def_file, masters)
    print(f"check_utilization: {args.def_file}, {len(components)} components, die {die[2] - die[0]:.3f} x "
          f"{die[3] - die[1]:.3f} um")

    # Find the spine between the slice columns
    slices = [(name, box) for name, master, box in components if master == args.slice_name]
    if len(slices) != 4:
        raise SystemExit(f"check_utilization: {len(slices)} instances of {args.slice_name}, expected 4")
    beyond = [name for name, box in slices if overlap(box, die) < (box[2] - box[0]) * (box[3] - box[1]) - 1e-6]
    if beyond:
        raise SystemExit(f"check_utilization: {', '.join(sorted(beyond))} reach outside the die, "
                         f"so the {args.slice_name} LEF is not the one that the layout was made with")
    middle = (die[0] + die[2]) / 2
    west = [box for _, box in slices if (box[0] + box[2]) / 2 < middle]
    east = [box for _, box in slices if (box[0] + box[2]) / 2 >= middle]
    if len(west) != 2 or len(east) != 2:
        raise SystemExit(f"check_utilization: {len(west)} slices in the west half and {len(east)} in the east, expected 2 and 2")
    spine = (max(box[2] for box in west), die[1], min(box[0] for box in east), die[3])
    if spine[2] <= spine[0]:
        raise SystemExit("check_utilization: the slice columns overlap, so there is no spine")
    spine_area = (spine[2] - spine[0]) * (spine[3] - spine[1])
    for name, box in sorted(slices):
        print(f"  {name:10s} at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f})")
    print(f"  spine from x = {spine[0]:.3f} to {spine[2]:.3f} um, {spine[2] - spine[0]:.3f} um wide, {spine_area:.0f} um2")

    # Count cells, taps and macros of the top, fill and decap left out
    cell_area = macro_area = outside_area = 0.0
    cells = macros = outside = 0
    for name, master, box in components:
        kind = masters[master][0]
        if master == args.slice_name or kind[:2] == ["CORE", "SPACER"]:
            continue
        area = (box[2] - box[0]) * (box[3] - box[1])
        inside = overlap(box, spine)
        if kind[0] == "BLOCK":
            macros += 1
            macro_area += inside
        else:
            cells += 1
            cell_area += inside
        if inside < area - 1e-6:
            outside += 1
            outside_area += area - inside
    utilization = (cell_area + macro_area) / spine_area
    print(f"  {cells} cells and taps, {cell_area:.0f} um2 in the spine")
    print(f"  {macros} macros, {macro_area:.0f} um2 in the spine")
    print(f"  {outside} instances reach outside the spine with {outside_area:.1f} um2")
    if cells == 0 or not 0 < utilization < 1:
        print(f"check_utilization: FAIL, spine utilization {100 * utilization:.1f}% cannot be right")
        return 1
    print(f"check_utilization: spine utilization {100 * utilization:.1f}%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("check_utilization: FAIL")
            sys.exit(1)
        raise
