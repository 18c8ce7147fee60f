#!/usr/bin/env python3
"""Slice outline and macro slots from the synthesized netlist."""

import argparse
import json
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(netlist):
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    return cells


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def cell_area(netlist, lef_files, macro, chains):
    """Standard-cell area after scan insertion, macro area, and the counts behind them."""
    sizes = read_sizes(lef_files)
    cells = read_cells(netlist)
    print(f"floorplan: {sum(cells.values())} instances of {len(cells)} masters in {netlist}")
    std_area = 0.0
    macro_count = 0
    flops = 0
    for master, count in cells.items():
        if master == macro:
            macro_count += count
            continue
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")
        if master.startswith("DFFHQN"):
            master = master.replace("DFFHQN", "SDFH")
            flops += count
        width, height = sizes[master]
        std_area += count * width * height
    lockup = sizes["DLLx1_ASAP7_75t_R"]
    std_area += chains * lockup[0] * lockup[1]
    macro_width, macro_height = sizes[macro]
    macro_area = macro_count * macro_width * macro_height
    print(f"floorplan: {flops} scan flops, standard cells {std_area:.1f} um2, {macro_count} macros {macro_area:.1f} um2")
    if macro_count != 8:
        sys.exit(f"floorplan: expected 8 {macro}, found {macro_count}")
    return std_area, macro_area, flops, (macro_width, macro_height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True, help="height over width")
    parser.add_argument("--margin", type=float, required=True, help="die edge to core, um")
    parser.add_argument("--strip", type=float, required=True, help="pin edge to the pin-side bank column, um")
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
    if args.core_size:
        core_width, core_height = args.core_size
        if abs(core_width / SITE_WIDTH - round(core_width / SITE_WIDTH)) > 1e-6 or \
                abs(core_height / ROW_HEIGHT - round(core_height / ROW_HEIGHT)) > 1e-6:
            sys.exit(f"floorplan: frozen core {core_width} x {core_height} um is off the site grid")
        print(f"floorplan: core frozen at {core_width:.3f} x {core_height:.3f} um")

    # Stack four banks a column at least one row apart. Each bank sits on the M4 track grid, because its pins are
    # on M4 tracks of its own and the router finds no access to pins between tracks.
    bank_pitch = snap_up(macro_height + ROW_HEIGHT, M4_PITCH)
    column_height = 3 * bank_pitch + macro_height
    # Grow a core that is too short for the bank column, keeping its area. The floorplan check then fails on the aspect ratio.
    least_height = snap_up(column_height + 4 * ROW_HEIGHT, ROW_HEIGHT)
    if core_height < least_height:
        print(f"floorplan: WARNING a core {core_height:.2f} um tall cannot hold a bank column of {column_height:.2f} um, "
              f"so it is made {least_height:.2f} um tall")
        core_height = least_height
        core_width = snap_up(core_area / core_height, SITE_WIDTH)

    margin = snap_up(args.margin, ROW_HEIGHT)
    die_width = round(core_width + 2 * snap_up(args.margin, SITE_WIDTH), 3)
    die_height = round(core_height + 2 * margin, 3)
    core_x0 = snap_up(args.margin, SITE_WIDTH)
    core_y0 = margin

    # Place the pin-side column the strip width in from the pin edge, the other flush with the far core edge
    west_x = snap_up(args.strip, SITE_WIDTH)
    east_x = snap_down(core_x0 + core_width - macro_width, SITE_WIDTH)
    bottom_y = snap_down(core_y0 + (core_height - column_height) / 2, M4_PITCH)
    channel = east_x - (west_x + macro_width)
    slots = []
    for row in range(4):
        y = round(bottom_y + row * bank_pitch, 3)
        slots.append({"bank": 2 * row, "x": round(west_x, 3), "y": y, "orient": "MY"})
        slots.append({"bank": 2 * row + 1, "x": round(east_x, 3), "y": y, "orient": "R0"})

    utilization = (std_area + macro_area) / (core_width * core_height)
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
          f"utilization {100 * utilization:.1f}%")
    print(f"floorplan: strip {west_x:.2f} um, logic channel {channel:.2f} um, bank pitch {bank_pitch:.2f} um")

    geometry = {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [round(core_x0, 3), round(core_y0, 3), round(core_x0 + core_width, 3), round(core_y0 + core_height, 3)],
        "std_area_um2": round(std_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization": round(utilization, 4),
        "aspect": round(core_height / core_width, 4),
        "scan_flops": flops,
        "strip_um": round(west_x, 3),
        "channel_um": round(channel, 3),
        "macro_size": [macro_width, macro_height],
        "slots": slots,
    }
    with open(args.json, "w") as out:
        json.dump(geometry, out, indent=2)
    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/hge_slice/floorplan.py from the synthesized netlist\n")
        out.write(f"set die_area {{{' '.join(str(v) for v in geometry['die'])}}}\n")
        out.write(f"set core_area {{{' '.join(str(v) for v in geometry['core'])}}}\n")
        out.write(f"set strip_width {geometry['strip_um']}\n")
        out.write("set bank_slots {\n")
        for slot in slots:
            out.write(f"    {{{slot['bank']} {slot['x']} {slot['y']} {slot['orient']}}}\n")
        out.write("}\n")


if __name__ == "__main__":
    main()
