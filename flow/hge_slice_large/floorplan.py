#!/usr/bin/env python3
"""Large slice outline and bank slots from the synthesized netlist."""

import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "hge_slice"))
from floorplan import M4_PITCH, ROW_HEIGHT, SITE_WIDTH, cell_area, snap_down, snap_up  # noqa: E402

# A bank flipped about the X axis in its 84 um height puts its pins 24 nm off the M4 tracks of an origin on the
# 48 nm grid, so its origin takes that offset.
FLIPPED_OFFSET = 0.024

# Orientation of each column from the pin edge, in its north row and its south row. Every pin edge faces a channel
# and every read-data end faces the band.
COLUMNS = (("MY", "R180"), ("R0", "MX"), ("MY", "R180"), ("R0", "MX"))


def on_grid(value, offset, grid, rounding):
    return offset + rounding(value - offset, grid)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="height over width")
    parser.add_argument("--margin", type=float, required=True, help="die edge to core, um")
    parser.add_argument("--strip", type=float, required=True, help="pin edge to the pin-side bank column, um")
    parser.add_argument("--channel", type=float, required=True, help="width of each pin channel, um")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--core-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="frozen core in um; the utilization then follows from it")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    # Count the cells and their area, with every flip-flop as its scan twin
    std_area, macro_area, flops, (macro_width, macro_height) = cell_area(args.netlist, args.lef, args.macro,
                                                                         args.chains)

    # Size the core from the utilization at the given aspect ratio, unless the outline is frozen
    core_area = (std_area + macro_area) / args.utilization
    core_width = snap_up(math.sqrt(core_area / args.aspect), SITE_WIDTH)
    core_height = snap_up(core_width * args.aspect, ROW_HEIGHT)
    print(f"floorplan: core of {core_area:.1f} um2 at {100 * args.utilization:.0f}%, "
          f"{core_width:.3f} x {core_height:.3f} um")
    if args.core_size:
        core_width, core_height = args.core_size
        if abs(core_width / SITE_WIDTH - round(core_width / SITE_WIDTH)) > 1e-6 or \
                abs(core_height / ROW_HEIGHT - round(core_height / ROW_HEIGHT)) > 1e-6:
            sys.exit(f"floorplan: frozen core {core_width} x {core_height} um is off the site grid")
        print(f"floorplan: core frozen at {core_width:.3f} x {core_height:.3f} um")

    margin = snap_up(args.margin, ROW_HEIGHT)
    core_x0 = snap_up(args.margin, SITE_WIDTH)
    core_y0 = margin

    # Set the columns from the pin edge: the strip, a mirrored column, a channel, a column, then from the far edge
    # a column, a channel and a mirrored column. What the core has to spare lies between the two pairs.
    column_a = snap_up(args.strip, SITE_WIDTH)
    column_b = snap_up(column_a + macro_width + args.channel, SITE_WIDTH)
    least_width = snap_up(column_b + macro_width - core_x0 + 2 * macro_width + args.channel, SITE_WIDTH)
    if core_width < least_width:
        print(f"floorplan: WARNING a core {core_width:.2f} um wide cannot hold four bank columns and two channels, "
              f"so it is made {least_width:.2f} um wide")
        core_width = least_width
        core_height = snap_up(core_area / core_width, ROW_HEIGHT)
    column_d = snap_down(core_x0 + core_width - macro_width, SITE_WIDTH)
    column_c = snap_down(column_d - args.channel - macro_width, SITE_WIDTH)
    columns = [column_a, column_b, column_c, column_d]
    channels = [column_b - (column_a + macro_width), column_d - (column_c + macro_width)]

    # Set the rows flush with the south and north core edges, each bank on its own M4 track grid
    south_y = on_grid(core_y0, FLIPPED_OFFSET, M4_PITCH, snap_up)
    north_y = snap_down(core_y0 + core_height - macro_height, M4_PITCH)
    band = north_y - (south_y + macro_height)
    if band <= 0:
        sys.exit(f"floorplan: a core {core_height:.2f} um tall leaves no band between the bank rows")

    die_width = round(core_width + 2 * snap_up(args.margin, SITE_WIDTH), 3)
    die_height = round(core_height + 2 * margin, 3)

    # Number the banks along the south row from the pin edge, then along the north row
    slots = []
    for row, y in enumerate((south_y, north_y)):
        for column, x in enumerate(columns):
            orient = COLUMNS[column][1 if row == 0 else 0]
            slots.append({"bank": 4 * row + column, "x": round(x, 3), "y": round(y, 3), "orient": orient})

    utilization = (std_area + macro_area) / (core_width * core_height)
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"utilization {100 * utilization:.1f}%")
    print(f"floorplan: strip {column_a:.2f} um, channels {channels[0]:.2f} and {channels[1]:.2f} um, "
          f"{column_c - (column_b + macro_width):.2f} um between the column pairs, band {band:.2f} um")

    geometry = {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [round(core_x0, 3), round(core_y0, 3), round(core_x0 + core_width, 3), round(core_y0 + core_height, 3)],
        "std_area_um2": round(std_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round(utilization, 4),
        "aspect": round(core_height / core_width, 4),
        "scan_flops": flops,
        "strip_um": round(column_a, 3),
        "channel_um": round(min(channels), 3),
        "band_um": round(band, 3),
        "macro_size": [macro_width, macro_height],
        "slots": slots,
    }
    with open(args.json, "w") as out:
        json.dump(geometry, out, indent=2)
    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/hge_slice_large/floorplan.py from the synthesized netlist\n")
        out.write(f"set die_area {{{' '.join(str(v) for v in geometry['die'])}}}\n")
        out.write(f"set core_area {{{' '.join(str(v) for v in geometry['core'])}}}\n")
        out.write(f"set strip_width {geometry['strip_um']}\n")
        out.write("set bank_slots {\n")
        for slot in slots:
            out.write(f"    {{{slot['bank']} {slot['x']} {slot['y']} {slot['orient']}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
