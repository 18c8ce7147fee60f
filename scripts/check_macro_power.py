#!/usr/bin/env python3
"""Macro power in the sign-off power report"""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_periods  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Least power that each macro must count at 1.0 GHz, in mW, as the specification gives it for IR. The floors scale
# with the core clock's frequency, to the µW. The large part's banks count 5.0 mW, which the make rules pass.
FLOOR_1GHZ_MW = {"fakeram_256x64": 2.5, "fakeregfile_64x64": 1.5}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--run", help="folder of a sign-off run of the level, whose power report is read")
    source.add_argument("--report", help="power report to read")
    parser.add_argument("--level", help="level that the run's final netlist must hold")
    parser.add_argument("--config", help="sign-off configuration whose power.macro_mw is added to each macro")
    parser.add_argument("--expect", action="append", default=[], help="MACRO=COUNT of copies that the report must hold")
    parser.add_argument("--floor", action="append", default=[], metavar="MACRO=MW",
                        help="floor of a macro at 1.0 GHz; when given, only the macros named so are judged")
    clock_periods.add_argument(parser)
    return parser.parse_args()


def run_report(run, level, period_ns):
    """The power report of a sign-off run, whose final netlist must be of the level and whose core_clk must have
    run at the period of the floors."""
    report = Path(run) / "power/instances.tsv"
    netlist = Path(run) / "layout/final.v"
    summary = Path(run) / "report.json"
    for path in (report, netlist, summary):
        if not path.is_file():
            raise SystemExit(f"check_macro_power: {path} is missing")
    try:
        applied = float(json.loads(summary.read_text())["figures"]["period_core_clk_ns"])
    except (ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"check_macro_power: {summary} gives no period_core_clk_ns ({error})")
    if abs(applied - period_ns) > 5e-4:
        raise SystemExit(f"check_macro_power: the run applied core_clk at {applied:g} ns, not {period_ns:g} ns")
    if level:
        with open(netlist, errors="replace") as stream:
            head = stream.read(4096)
        if not re.search(rf"^module\s+{level}\b", head, re.MULTILINE):
            raise SystemExit(f"check_macro_power: {netlist} is not a netlist of {level}")
    return report


def top_ups(config):
    """power.macro_mw of a configuration and the files that it includes."""
    added = {}
    pending = [ROOT / config]
    while pending:
        path = pending.pop(0)
        if not path.is_file():
            raise SystemExit(f"check_macro_power: configuration {path} is missing")
        settings = tomllib.loads(path.read_text())
        for name, milliwatts in settings.get("power", {}).get("macro_mw", {}).items():
            added[name] = added.get(name, 0.0) + float(milliwatts)
        include = settings.get("include", [])
        pending += [ROOT / name for name in ([include] if isinstance(include, str) else include)]
    return added


def read_report(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise SystemExit(f"check_macro_power: {path} does not start with the header {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            rows.append((fields[0], fields[1], float(fields[5])))
        except ValueError:
            raise SystemExit(f"check_macro_power: {path} line {number} is not an instance row: {line[:80]}")
    if not rows:
        raise SystemExit(f"check_macro_power: {path} lists no instance")
    return rows


def main():
    args = parse_arguments()
    period_ns = clock_periods.core_from(args)
    floors_1ghz = FLOOR_1GHZ_MW
    if args.floor:
        floors_1ghz = {}
        for entry in args.floor:
            cell, _, milliwatts = entry.partition("=")
            try:
                floors_1ghz[cell] = float(milliwatts)
            except ValueError:
                raise SystemExit(f"check_macro_power: --floor {entry} gives no mW")
    floors = {cell: round(milliwatts / period_ns, 3) for cell, milliwatts in floors_1ghz.items()}
    report = Path(args.report) if args.report else run_report(args.run, args.level, period_ns)
    if not report.is_file():
        raise SystemExit(f"check_macro_power: {report} is missing")
    added = top_ups(args.config) if args.config else {}
    rows = read_report(report)
    print(f"check_macro_power: {report}, {len(rows)} instances"
          + (f", macro_mw {added} from {args.config}" if added else ""))
    print(f"check_macro_power: floors at core_clk {period_ns:g} ns, "
          + ", ".join(f"{cell} {milliwatts:.3f} mW" for cell, milliwatts in floors.items()))

    # Judge each macro
    failures = []
    counts = {}
    print(f"  {'instance':44s}  {'macro':18s}  {'report mW':>9s}  {'added':>6s}  {'counts':>6s}  {'floor':>5s}")
    for name, cell, watts in rows:
        if cell not in floors:
            continue
        counts[cell] = counts.get(cell, 0) + 1
        milliwatts = watts * 1e3 + added.get(cell, 0.0)
        passed = milliwatts >= floors[cell]
        print(f"  {name:44s}  {cell:18s}  {watts * 1e3:9.3f}  {added.get(cell, 0.0):6.3f}  {milliwatts:6.3f}  "
              f"{floors[cell]:5.3f}  {'pass' if passed else 'FAIL'}")
        if not passed:
            failures.append(f"{name} counts {milliwatts:.3f} mW, under {floors[cell]:.3f} mW")

    # Count the copies of each macro
    if not counts:
        failures.append(f"the report holds none of {', '.join(floors)}")
    for expect in args.expect:
        cell, _, count = expect.partition("=")
        if counts.get(cell, 0) != int(count):
            failures.append(f"{counts.get(cell, 0)} copies of {cell}, expected {count}")

    if failures:
        for failure in failures:
            print(f"check_macro_power: {failure}")
        print("check_macro_power: FAIL")
        return 1
    print(f"check_macro_power: PASS, {sum(counts.values())} macros at or above their floor at core_clk {period_ns:g} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("check_macro_power: FAIL")
            sys.exit(1)
        raise
