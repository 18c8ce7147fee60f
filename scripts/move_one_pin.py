#!/usr/bin/env python3
# Copy of an abstract with one pin moved

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path

RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract to copy, which is only read")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pin", default="smp_valid")
    parser.add_argument("--dx", default="0.128", help="move in x, um (two M7 tracks)")
    parser.add_argument("--dy", default="0")
    args = parser.parse_args()

    # move every shape of the pin
    dx, dy = Decimal(args.dx), Decimal(args.dy)
    lines = Path(args.lef).read_text().splitlines(keepends=True)
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words == ["PIN", args.pin]:
            inside = True
        elif words == ["END", args.pin]:
            inside = False
        elif inside and (match := RECT.match(line)):
            x1, y1, x2, y2 = (Decimal(value) for value in match.group(2, 3, 4, 5))
            box = " ".join(format(value.normalize(), "f") for value in (x1 + dx, y1 + dy, x2 + dx, y2 + dy))
            lines[index] = f"{match.group(1)}{box}{match.group(6)}\n"
            moved += 1
    if not moved:
        sys.exit(f"move_one_pin: {args.lef} has no shape of pin {args.pin}")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(lines))
    print(f"move_one_pin: {args.out}, {moved} shapes of {args.pin} moved by {dx} {dy} um")


if __name__ == "__main__":
    main()
