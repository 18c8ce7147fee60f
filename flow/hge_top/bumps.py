#!/usr/bin/env python3
# hge_top bump sites, mesh straps and drop-analysis sources

import argparse
import re
import sys

POINTS_PER_PAD = 5
EDGE_CLEARANCE = 0.5


def read_geometry(path):
    values = {}
    for line in open(path):
        match = re.match(r"set ::hge_top::(\w+) (\S+)$", line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    needed = ["die_width", "die_height", "bump_columns", "bump_rows", "bump_x", "bump_y", "bump_pitch",
              "bump_pad", "mesh_straps", "mesh_width"]
    missing = [name for name in needed if name not in values]
    if missing:
        sys.exit(f"bumps: {path} lacks {', '.join(missing)}")
    return values


def bump_sites(geometry):
    """Every bump as (x, y, net), VDD and VSS in a checkerboard."""
    sites = []
    half_pad = geometry["bump_pad"] / 2
    for column in range(int(geometry["bump_columns"])):
        for row in range(int(geometry["bump_rows"])):
            x = geometry["bump_x"] + column * geometry["bump_pitch"]
            y = geometry["bump_y"] + row * geometry["bump_pitch"]
            if not (half_pad <= x <= geometry["die_width"] - half_pad and
                    half_pad <= y <= geometry["die_height"] - half_pad):
                sys.exit(f"bumps: pad at {x:.3f} {y:.3f} leaves the die")
            sites.append((x, y, "VDD" if (column + row) % 2 == 0 else "VSS"))
    return sites


def mesh_step(geometry):
    """Distance between neighbouring M8 or M9 straps, on the nanometre grid so that each net's straps repeat at
    exactly twice it."""
    return round(geometry["bump_pitch"] / geometry["mesh_straps"], 3)


def straps(first_site, extent, geometry):
    """Strap centres along one axis, counted from the first bump column or row, with their nets. The strap on a
    bump's centre line is VDD on even columns and rows, and the nets alternate strap by strap. The grid generator
    wants a whole strap width between a centre and the far edge."""
    step = mesh_step(geometry)
    width = geometry["mesh_width"]
    low = -int((first_site - EDGE_CLEARANCE - width / 2) // step)
    high = int((extent - EDGE_CLEARANCE - width - first_site) // step)
    return [(round(first_site + index * step, 3), "VDD" if index % 2 == 0 else "VSS")
            for index in range(low, high + 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--out", required=True, help="sign-off power sources, TOML")
    parser.add_argument("--straps", help="M8 and M9 strap centres for the grid script, Tcl")
    parser.add_argument("--design", default="hge_top", help="level named in the title line")
    args = parser.parse_args()
    geometry = read_geometry(args.geometry)

    sites = bump_sites(geometry)
    m9 = straps(geometry["bump_x"], geometry["die_width"], geometry)
    m8 = straps(geometry["bump_y"], geometry["die_height"], geometry)
    print(f"bumps: {len(sites)} pads, {len(m9)} M9 straps, {len(m8)} M8 straps, {mesh_step(geometry):.3f} um apart")

    # Find how far each net's M9 straps run: from its first M8 strap to its last, each by half a width
    half_width = geometry["mesh_width"] / 2
    reach_y = {}
    for net in ("VDD", "VSS"):
        centres = [centre for centre, strap_net in m8 if strap_net == net]
        reach_y[net] = (min(centres) - half_width, max(centres) + half_width)

    # Feed each pad at points along every M9 strap of its own net that lies wholly under it, spread over the
    # pad's height. A pad in the bottom or top row can reach past the end of its net's straps, which stop at that
    # net's outermost M8 strap, so its points are spread over the part of the pad that the straps run under.
    half_pad = geometry["bump_pad"] / 2
    reach = half_pad - geometry["mesh_width"] / 2
    sources = {"VDD": [], "VSS": []}
    for x, y, net in sites:
        under = [strap_x for strap_x, strap_net in m9 if strap_net == net and abs(strap_x - x) <= reach]
        if len(under) < 2:
            sys.exit(f"bumps: the {net} pad at {x:.3f} {y:.3f} covers {len(under)} strap(s) of its net")
        low = max(y - half_pad, reach_y[net][0])
        high = min(y + half_pad, reach_y[net][1])
        if high - low < geometry["bump_pad"] / 2:
            sys.exit(f"bumps: the {net} pad at {x:.3f} {y:.3f} lies mostly beyond the ends of its net's straps")
        for strap_x in under:
            for point in range(POINTS_PER_PAD):
                if low == y - half_pad and high == y + half_pad:
                    point_y = y - half_pad + (point + 0.5) * geometry["bump_pad"] / POINTS_PER_PAD
                else:
                    point_y = low + (point + 0.5) * (high - low) / POINTS_PER_PAD
                sources[net].append((strap_x, point_y))

    with open(args.out, "w") as out:
        out.write(f"# Bump feed points of {args.design}, written by flow/hge_top/bumps.py from the floorplan geometry\n")
        out.write("[power]\n")
        for net, points in sources.items():
            body = ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points)
            out.write(f"sources.{net} = [{body}]\n")
    for net, points in sources.items():
        print(f"bumps: {net} {len(points)} points")

    # Give the grid script each layer's first strap, its net and the pitch at which each net repeats
    if args.straps:
        with open(args.straps, "w") as tcl:
            tcl.write("# Written by flow/hge_top/bumps.py: mesh straps counted from the bumps\n")
            tcl.write("namespace eval ::hge_top {}\n")
            tcl.write(f"set ::hge_top::mesh_net_pitch {2 * mesh_step(geometry):.3f}\n")
            for layer, layer_straps in (("m9", m9), ("m8", m8)):
                centre, net = layer_straps[0]
                tcl.write(f"set ::hge_top::{layer}_offset {centre:.3f}\n")
                tcl.write(f"set ::hge_top::{layer}_first {'POWER' if net == 'VDD' else 'GROUND'}\n")


if __name__ == "__main__":
    main()
