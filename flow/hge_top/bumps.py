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
              "bump_pad", "mesh_pitch"]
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

    # Feed each bump at points along its own net's M9 strap, a quarter mesh pitch off the bump's centre, spread
    # over the pad's height.
    offset = geometry["mesh_pitch"] / 4
    half_pad = geometry["bump_pad"] / 2
    sources = {"VDD": [], "VSS": []}
    for column in range(int(geometry["bump_columns"])):
        for row in range(int(geometry["bump_rows"])):
            x = geometry["bump_x"] + column * geometry["bump_pitch"]
            y = geometry["bump_y"] + row * geometry["bump_pitch"]
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            strap_x = x - offset if net == "VDD" else x + offset
            if not (half_pad <= x <= geometry["die_width"] - half_pad and
                    half_pad <= y <= geometry["die_height"] - half_pad):
                sys.exit(f"bumps: pad at {x:.3f} {y:.3f} leaves the die")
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
        print(f"bumps: {net} {len(points) // POINTS_PER_PAD} bumps, {len(points)} points")


if __name__ == "__main__":
    main()
