#!/usr/bin/env python3
"""IR drop of the slice and the top together"""

import argparse
import json
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# 3% per rail at 1.25 times peak power is 2.4% at peak, because the drop scales with current
LIMIT_PCT = 3.0
PEAK_SCALE = 1.25


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", dest="slice_report", required=True, help="report.json of a sign-off run of the slice")
    parser.add_argument("--top", dest="top_report", required=True, help="report.json of a sign-off run of the top")
    parser.add_argument("--slice-name", default="hge_slice", help="name of the slice's sign-off configuration")
    parser.add_argument("--top-name", default="hge_top",
                        help="name of the top's sign-off configuration, such as that of an ECO of the top")
    return parser.parse_args()


def read_drop(path, level):
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"add_ir_drop: {path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise SystemExit(f"add_ir_drop: {path} is not JSON: {error}")
    if report.get("name") != level:
        raise SystemExit(f"add_ir_drop: {path} is a report of {report.get('name')}, not of {level}")
    figures = report.get("figures", {})
    drop = figures.get("ir_drop_pct")
    if not isinstance(drop, (int, float)) or not math.isfinite(drop):
        status = report.get("checks", {}).get("ir", {}).get("status", "not run")
        raise SystemExit(f"add_ir_drop: {path} has no ir_drop_pct (the ir check: {status})")
    print(f"  {level:10s}  ir_drop_pct {drop:.3f}  ir_drop_mv {figures.get('ir_drop_mv', float('nan')):.2f}  "
          f"power_mw {figures.get('power_mw', float('nan')):.2f}  verdict {report.get('verdict')}  {path}")
    return drop


def main():
    args = parse_arguments()
    print("add_ir_drop: reading the static drop of each level")
    slice_drop = read_drop(args.slice_report, args.slice_name)
    top_drop = read_drop(args.top_report, args.top_name)

    # Add the levels and scale to 1.25 times peak
    total = slice_drop + top_drop
    limit = LIMIT_PCT / PEAK_SCALE
    print(f"add_ir_drop: {slice_drop:.3f}% in the slice and {top_drop:.3f}% in the top give {total:.3f}% at peak "
          f"and {total * PEAK_SCALE:.3f}% at {PEAK_SCALE} times peak")
    if total > limit:
        print(f"add_ir_drop: FAIL, {total:.3f}% is over {limit:.1f}% at peak ({LIMIT_PCT:.0f}% at {PEAK_SCALE} times peak)")
        return 1
    print(f"add_ir_drop: PASS, within {limit:.1f}% at peak")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("add_ir_drop: FAIL")
            sys.exit(1)
        raise
