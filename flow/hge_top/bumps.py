#!/usr/bin/env python3
# hge_top bump sources for the drop analysis

import argparse
import re
import sys

POINTS_PER_PAD = 5


def read_geometry(path):
    values = {}
    for line in open(path):
        match = re.match(r"set ::hge_top::(\w+) (\S+)$", line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    needed = ["die_width", "die_height", "bump_columns", "bump_rows", "bump_x", "bump_y", "bump_pitch",
              "bump_pad", "mesh_pitch", "mesh_width"]
    missing = [name for name in needed if name not in values]
    if missing:
        sys.exit(f"bumps: {path} lacks {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    geometry = read_geometry(args.geometry)

    # Feed each bump at points along every M9 strap of its own net that lies wholly under the pad, spread over the
    # pad's height. VDD straps sit half a mesh pitch off each bump column's centre and VSS straps on it.
    pitch = geometry["mesh_pitch"]
    half_pad = geometry["bump_pad"] / 2
    reach = half_pad - geometry["mesh_width"] / 2
    sources = {"VDD": [], "VSS": []}
    for column in range(int(geometry["bump_columns"])):
        for row in range(int(geometry["bump_rows"])):
            x = geometry["bump_x"] + column * geometry["bump_pitch"]
            y = geometry["bump_y"] + row * geometry["bump_pitch"]
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            first = x - pitch / 2 if net == "VDD" else x
            if not (half_pad <= x <= geometry["die_width"] - half_pad and
                    half_pad <= y <= geometry["die_height"] - half_pad):
                sys.exit(f"bumps: pad at {x:.3f} {y:.3f} leaves the die")
            straps = [first + step * pitch for step in range(-3, 4) if abs(first + step * pitch - x) <= reach]
            for strap_x in straps:
                for point in range(POINTS_PER_PAD):
                    point_y = y - half_pad + (point + 0.5) * geometry["bump_pad"] / POINTS_PER_PAD
                    sources[net].append((strap_x, point_y))

    with open(args.out, "w") as out:
        out.write("# Bump feed points of hge_top, written by flow/hge_top/bumps.py from the floorplan geometry\n")
        out.write("[power]\n")
        for net, points in sources.items():
            body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
            out.write(f"sources.{net} = [{body}]\n")
    for net, points in sources.items():
        print(f"bumps: {net} {len(points)} points")


if __name__ == "__main__":
    main()
