#!/usr/bin/env python3
"""Port slack of a hand-off SDC against the committed one"""

import argparse
import sys
from pathlib import Path

# The hand-off SDC may be tighter by the lost reconvergence credit, never looser
LOOSER_PS = 0.5


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--committed", required=True, help="slack lines of the committed SDC")
    parser.add_argument("--handoff", required=True, help="slack lines of the hand-off SDC")
    parser.add_argument("--arrivals", required=True, help="arrival lines of the same mode and corner")
    parser.add_argument("--name", required=True, help="label of the SDC in the messages")
    return parser.parse_args()


def read_slack(path):
    slack = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3 or words[0] not in ("max", "min") or words[1] not in ("from", "to"):
            raise SystemExit(f"handoff_slack: {path} line {number} is not SIDE DIRECTION SLACK: {line!r}")
        slack[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
    if len(slack) != 4:
        raise SystemExit(f"handoff_slack: {path} holds {len(slack)} of the 4 port slacks")
    return slack


def main():
    args = parse_arguments()
    committed = read_slack(args.committed)
    handoff = read_slack(args.handoff)
    spreads = [float(line.split()[5]) - float(line.split()[4])
               for line in Path(args.arrivals).read_text().splitlines() if line.strip()]
    if not spreads:
        raise SystemExit(f"handoff_slack: {args.arrivals} holds no arrival")
    tighter_ps = max(spreads)

    failures = []
    for key in sorted(committed):
        side, direction = key
        label = f"{'setup' if side == 'max' else 'hold'} {direction} ports"
        before, after = committed[key], handoff[key]
        if before is None or after is None:
            if before is not after:
                failures.append(f"{label}: committed {before}, hand-off {after}")
            continue
        difference = after - before
        status = "pass" if -tighter_ps <= difference <= LOOSER_PS else "FAIL"
        print(f"  {args.name}  {label:16s}  committed {before:9.2f}  hand-off {after:9.2f}  ps  {status}")
        if status != "pass":
            failures.append(f"{label}: {difference:+.2f} ps against the committed SDC, outside "
                            f"{-tighter_ps:.2f} to +{LOOSER_PS} ps")
    if failures:
        for failure in failures:
            print(f"handoff_slack: {args.name}: {failure}")
        print("handoff_slack: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("handoff_slack: FAIL")
            sys.exit(1)
        raise
