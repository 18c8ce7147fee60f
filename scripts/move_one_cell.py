#!/usr/bin/env python3
"""Copy of a GDS with one cell moved"""

import argparse
import re
import sys
import time
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    sys.exit("move_one_cell: this Python has no klayout module, run it with the flow's Python ($PYTHON_EXE)")

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE_NAME = 1


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS to copy, which is only read")
    parser.add_argument("--top", default="hge_top", help="top cell")
    parser.add_argument("--out-dir", required=True, help="folder of the copy")
    parser.add_argument("--instance", help="instance to move (default: the leftmost logic cell of the lowest row)")
    parser.add_argument("--shift", type=float, default=0.054, help="move in x, um (one placement site)")
    return parser.parse_args()


def instance_name(instance):
    name = instance.property(INSTANCE_NAME)
    return str(name) if name is not None else None


def pick_instance(top, wanted):
    """Named instance, or the leftmost logic cell of the lowest row"""
    candidates = []
    for instance in top.each_inst():
        if instance.is_regular_array():
            continue
        master = instance.cell.name
        if not STANDARD_CELL.search(master) or PHYSICAL_ONLY.match(master):
            continue
        if wanted is not None:
            if instance_name(instance) == wanted:
                return instance
            continue
        origin = instance.trans.disp
        candidates.append((origin.y, origin.x, master, instance))
    if wanted is not None:
        sys.exit(f"move_one_cell: {top.name} has no standard-cell instance named {wanted}")
    if not candidates:
        sys.exit(f"move_one_cell: {top.name} places no logic cell of the standard-cell library")
    return min(candidates, key=lambda item: item[:3])[3]


def main():
    arguments = parse_arguments()
    source = Path(arguments.gds)
    if not source.is_file():
        sys.exit(f"move_one_cell: {source} is missing")

    # Read the layout
    start = time.monotonic()
    print(f"move_one_cell: reading {source}", flush=True)
    layout = db.Layout()
    try:
        layout.read(str(source))
    except RuntimeError as error:
        sys.exit(f"move_one_cell: cannot read {source}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"move_one_cell: {source} has no cell {arguments.top}")
    print(f"move_one_cell: read in {time.monotonic() - start:.1f} s", flush=True)

    # Move the instance
    instance = pick_instance(top, arguments.instance)
    shift = round(arguments.shift / layout.dbu)
    before = instance.dcplx_trans.disp
    instance.transform(db.Trans(shift, 0))
    after = instance.dcplx_trans.disp
    name = instance_name(instance) or "(no name)"
    print(f"move_one_cell: moved {name} ({instance.cell.name}) from ({before.x:.3f}, {before.y:.3f}) "
          f"to ({after.x:.3f}, {after.y:.3f}) um, {shift} database units", flush=True)

    # Write the copy
    out_dir = Path(arguments.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    target = out_dir / f"{source.stem}_moved.gds"
    if target.resolve() == source.resolve():
        sys.exit(f"move_one_cell: the copy would overwrite {source}")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(str(target), options)
    print(f"move_one_cell: wrote {target} in {time.monotonic() - start:.1f} s", flush=True)


if __name__ == "__main__":
    main()
