#!/usr/bin/env python3
# hge_top floorplan geometry

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
CHANNEL_MAX = 10.0
# The channel is one row under the largest that fits 10 um, because that one (9.99 um) makes the die
# 84,501.10 um2 and passes the outline goal of 84,501 um2 by 0.1 um2.
CHANNEL_ROWS_SPARED = 1
KEEPOUT = 30.0
KEEPOUT_HEIGHT_SHARE = 0.70
# The keep-out's south edge stands 0.2 um above a row boundary. At 12 nm above one, the row just under it
# read 17 mV of drop on VDD, against 6 mV elsewhere.
KEEPOUT_ROW_OFFSET = 0.2
STRIP = 14.0
PIN_ESCAPE = 2.16
EDGE_MARGIN = 1.08
BUMP_PITCH = 50.0
BUMP_PAD = 16.0
# M8 and M9 straps per bump pitch. An odd count puts the other net's strap on the next bump column and row.
MESH_STRAPS = 17
MESH_WIDTH = 1.9


def macro_size(lef_path, name):
    text = open(lef_path).read()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (name, name), text, re.S)
    if not block:
        sys.exit(f"floorplan: no MACRO {name} in {lef_path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    return float(size.group(1)), float(size.group(2)), block.group(1)


def pin_edge(body, width, height):
    """Edge that the slice's signal pins sit on, in the LEF's own orientation."""
    edges = set()
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
            x1, y1, x2, y2 = map(float, rect.groups())
            if x1 <= 0.001:
                edges.add("west")
            elif x2 >= width - 0.001:
                edges.add("east")
            elif y1 <= 0.001:
                edges.add("south")
            elif y2 >= height - 0.001:
                edges.add("north")
            else:
                edges.add("inside")
    return edges


def snap(value, grid, rounding=round):
    return rounding(value / grid - 1e-9) * grid


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-name", default="hge_slice")
    parser.add_argument("--rob-lef", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--mk", required=True)
    args = parser.parse_args()

    # read the macro sizes
    slice_width, slice_height, slice_body = macro_size(args.slice_lef, args.slice_name)
    rob_width, rob_height, _ = macro_size(args.rob_lef, "fakeregfile_64x64")

    # check the slice's pin edge
    edges = pin_edge(slice_body, slice_width, slice_height)
    if edges != {"west"}:
        sys.exit(f"floorplan: {args.slice_name} must have all signal pins on its west edge, found {sorted(edges)}; "
                 "the east slices face the spine unmirrored and the west slices mirrored about the Y axis")

    # size the die from two slices and the spine
    die_width = snap(2 * slice_width + KEEPOUT + 2 * (PIN_ESCAPE + STRIP), SITE_WIDTH)
    spine_width = die_width - 2 * slice_width
    die_height = snap(2 * slice_height + CHANNEL_MAX, ROW_HEIGHT, math.floor) - CHANNEL_ROWS_SPARED * ROW_HEIGHT
    channel = die_height - 2 * slice_height
    if channel <= 0 or channel > CHANNEL_MAX + 1e-6:
        sys.exit(f"floorplan: channel of {channel:.3f} um is outside 0 to {CHANNEL_MAX} um")
    if rob_width > STRIP:
        sys.exit(f"floorplan: a {rob_width} um macro does not fit the {STRIP} um strip beside the keep-out")

    # place the keep-out on the spine's axis
    axis = die_width / 2
    keepout_y = snap(KEEPOUT_HEIGHT_SHARE * die_height - KEEPOUT / 2, ROW_HEIGHT, math.floor) + KEEPOUT_ROW_OFFSET
    keepout = (axis - KEEPOUT / 2, keepout_y, axis + KEEPOUT / 2, keepout_y + KEEPOUT)

    # Stack the reorder-buffer columns from the north edge. Each column stands clear of its slice, so that the
    # wires from the slice's dense M6 pins can change layer before they pass over the macros' grid.
    rob_top = die_height - EDGE_MARGIN
    rob_bottom = rob_top - 4 * rob_height
    west_column = slice_width + PIN_ESCAPE
    east_column = die_width - slice_width - PIN_ESCAPE - rob_width

    # centre the bump array on the die, whole pads inside it
    bump_columns = int((die_width - BUMP_PAD) // BUMP_PITCH) + 1
    bump_rows = int((die_height - BUMP_PAD) // BUMP_PITCH) + 1
    bump_x = die_width / 2 - BUMP_PITCH * (bump_columns - 1) / 2
    bump_y = die_height / 2 - BUMP_PITCH * (bump_rows - 1) / 2

    print(f"floorplan: slice {slice_width:.3f} x {slice_height:.3f} um, pins on its west edge")
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, spine {spine_width:.3f} um, channel {channel:.3f} um")
    print(f"floorplan: keep-out {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}")
    print(f"floorplan: reorder buffer columns at x {west_column:.3f} and {east_column:.3f}, "
          f"y {rob_bottom:.3f} to {rob_top:.3f}")
    print(f"floorplan: {bump_columns} x {bump_rows} bumps from {bump_x:.3f} {bump_y:.3f} on a {BUMP_PITCH} um pitch")

    with open(args.mk, "w") as mk:
        mk.write("# Written by flow/hge_top/floorplan.py\n")
        mk.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        mk.write(f"export CORE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")

    with open(args.tcl, "w") as tcl:
        tcl.write("# Written by flow/hge_top/floorplan.py\n")
        tcl.write("namespace eval ::hge_top {}\n")
        values = {
            "die_width": die_width, "die_height": die_height,
            "slice_width": slice_width, "slice_height": slice_height,
            "spine_left": slice_width, "spine_right": die_width - slice_width,
            "channel_bottom": slice_height, "channel_top": die_height - slice_height,
            "keepout_left": keepout[0], "keepout_bottom": keepout[1],
            "keepout_right": keepout[2], "keepout_top": keepout[3],
            "rob_width": rob_width, "rob_height": rob_height,
            "rob_west_x": west_column, "rob_east_x": east_column, "rob_top": rob_top,
            "bump_columns": bump_columns, "bump_rows": bump_rows, "bump_x": bump_x, "bump_y": bump_y,
            "bump_pitch": BUMP_PITCH, "bump_pad": BUMP_PAD, "mesh_straps": MESH_STRAPS,
            "mesh_width": MESH_WIDTH,
        }
        for name, value in values.items():
            tcl.write(f"set ::hge_top::{name} {value:.3f}\n")


if __name__ == "__main__":
    main()
