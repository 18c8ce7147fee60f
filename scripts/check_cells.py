#!/usr/bin/env python3
"""Threshold and hold-buffer shares of a netlist or placed DEF"""

import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spares import PHYSICAL_ONLY, spare_clusters, verdict  # noqa: E402

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SPARE_SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "common" / "spares.mk"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Verilog netlist")
    source.add_argument("--def", dest="def_file", help="placed DEF")
    parser.add_argument("--top", help="module to count in the netlist; default the last one")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the standard cells")
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="percent of cells")
    parser.add_argument("--hold-limit", type=float, default=8.0, help="percent of cell area")
    parser.add_argument("--hold-pattern", default=r"^hold\d+$",
                        help="regular expression for the instance names that the hold repair gives its buffers")
    parser.add_argument("--spare-mix", nargs="+",
                        help=f"master of each cell of a spare cluster; default SPARE_MIX of {SPARE_SETTINGS}")
    return parser.parse_args()


def spare_mix_setting():
    if not SPARE_SETTINGS.is_file():
        raise SystemExit(f"check_cells: {SPARE_SETTINGS} is missing, so no spare mix")
    text = SPARE_SETTINGS.read_text().replace("\\\n", " ")
    match = re.search(r"^SPARE_MIX\s*[:?]?=\s*(.+)$", text, re.MULTILINE)
    if not match:
        raise SystemExit(f"check_cells: {SPARE_SETTINGS} sets no SPARE_MIX")
    return match.group(1).split()


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{(.*?)\barea\s*:\s*([0-9.eE+-]+)", text,
                                 re.DOTALL):
            areas[match.group(1)] = float(match.group(3))
    if not areas:
        raise SystemExit("check_cells: no cell areas in the Liberty files")
    return areas


def netlist_instances(path, top):
    text = Path(path).read_text()
    modules = list(re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.MULTILINE | re.DOTALL))
    if not modules:
        raise SystemExit(f"check_cells: no module in {path}")
    chosen = [m for m in modules if m.group(1) == top] if top else modules[-1:]
    if not chosen:
        raise SystemExit(f"check_cells: no module {top} in {path}")
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", chosen[0].group(2), re.MULTILINE):
        if match.group(1) in ("input", "output", "inout", "wire", "assign", "reg", "module"):
            continue
        instances.append((match.group(2), match.group(1)))
    return instances


def def_instances(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise SystemExit(f"check_cells: {path} has no COMPONENTS section")
    return [(m.group(1), m.group(2)) for m in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.MULTILINE)]


def main():
    args = parse_arguments()
    areas = read_areas(args.lib)
    instances = def_instances(args.def_file) if args.def_file else netlist_instances(args.netlist, args.top)
    source = args.def_file or args.netlist
    hold_name = re.compile(args.hold_pattern)

    # Set the spare clusters apart from the logic
    mix = args.spare_mix or spare_mix_setting()
    clusters, spare_problems = spare_clusters(((name.lstrip("\\"), master) for name, master in instances), mix)
    spares = {name for members in clusters.values() for name, _ in members}

    # Count standard cells by flavour, and hold buffers by name
    counts = {"R": 0, "L": 0, "SL": 0}
    total_area = 0.0
    hold_area = 0.0
    hold_count = 0
    spare_area = 0.0
    macros = set()
    unknown = set()
    for name, master in instances:
        flavour = KIT_CELL.search(master)
        if not flavour:
            macros.add(master)
            continue
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in areas:
            unknown.add(master)
            continue
        if name.lstrip("\\") in spares:
            spare_area += areas[master]
            continue
        counts[flavour.group(1)] += 1
        total_area += areas[master]
        if hold_name.match(name.lstrip("\\")):
            hold_count += 1
            hold_area += areas[master]
    if unknown:
        print(f"check_cells: FAIL, no Liberty area for {', '.join(sorted(unknown))}")
        return 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"check_cells: FAIL, no standard cells in {source}")
        return 1

    slvt_share = 100.0 * counts["SL"] / cells
    hold_share = 100.0 * hold_area / total_area
    print(f"check_cells: {source}")
    print(f"  standard cells {cells} (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}), "
          f"area {total_area:.2f} um2; taps, fillers, decaps and macros ({', '.join(sorted(macros)) or 'none'}) left out")
    print(f"  spare cells {len(spares)} in {len(clusters)} clusters of {len(mix)} (spare_cNN_<kind><i>), "
          f"{spare_area:.2f} um2, {100.0 * len(spares) / cells:.2f}% of the standard cells above; "
          "left out of both shares")
    print(f"  SLVT share of cells {slvt_share:.2f}% against {args.slvt_limit}%")
    print(f"  hold buffers (instance names matching {args.hold_pattern}) {hold_count}, {hold_area:.2f} um2, "
          f"{hold_share:.2f}% of cell area against {args.hold_limit}%")

    failures = [f"spare cells: {problem}" for problem in spare_problems]
    if slvt_share > args.slvt_limit:
        failures.append(f"SLVT share {slvt_share:.2f}% is over {args.slvt_limit}%")
    if hold_share >= args.hold_limit:
        failures.append(f"hold buffers take {hold_share:.2f}% of cell area, not under {args.hold_limit}%")
    return verdict("check_cells", failures)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("check_cells: FAIL")
            sys.exit(1)
        raise
