#!/usr/bin/env python3
"""Scan chain structure check"""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, help="chain description of one level")
    parser.add_argument("--chains", type=int, required=True, help="number of chains the level must have")
    parser.add_argument("--first", type=int, default=0, help="index of the level's first chain")
    parser.add_argument("--balance", type=float, default=2.0, help="largest spread of lengths, percent of the longest")
    parser.add_argument("--lockup-cell", default="DLLx1_ASAP7_75t_R")
    parser.add_argument("--sync-first-stage", action="append", default=[],
                        help="name pattern of synchronizer first stages, which must not end a run")
    parser.add_argument("--def", dest="def_file", help="placed DEF, to measure each end latch from its scan_out pin")
    parser.add_argument("--latch-distance", type=float, default=20.0, help="um, end latch to its pin")
    return parser.parse_args()


def read_def_places(path, names):
    """Return the placed origins of the named components and of every pin, in um."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit(f"check_scan: {path} has no UNITS line")
    scale = float(units.group(1))
    places = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not components or not pins:
        raise SystemExit(f"check_scan: {path} lacks a COMPONENTS or PINS section")
    for entry in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.DOTALL)
        if match and match.group(1) in names:
            places[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    for entry in re.split(r"\n\s*-\s+", "\n" + pins.group(1)):
        match = re.match(r"(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.DOTALL)
        if match:
            places["PIN " + match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return places


def main():
    args = parse_arguments()
    description = json.loads(Path(args.json).read_text())
    chains = description.get("chains")
    if not chains:
        print(f"check_scan: FAIL, {args.json} describes no chains")
        return 1
    failures = []
    print(f"check_scan: {description.get('design')} from {args.json}")

    # Count and number the chains
    indices = sorted(chain["chain"] for chain in chains)
    wanted = list(range(args.first, args.first + args.chains))
    if indices != wanted:
        failures.append(f"chains {indices[0]} to {indices[-1]} ({len(indices)}), not {wanted[0]} to {wanted[-1]}")

    # Balance
    lengths = [chain["length"] for chain in chains]
    for chain in chains:
        if chain["length"] != len(chain["cells"]) or chain["length"] == 0:
            failures.append(f"chain {chain['chain']} gives length {chain['length']} for {len(chain['cells'])} cells")
    spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    print(f"  lengths {min(lengths)} to {max(lengths)}, spread {spread:.2f}% against {args.balance}%")
    if spread > args.balance:
        failures.append(f"lengths spread {spread:.2f}%, over {args.balance}%")

    # Cells, parity and latches chain by chain
    seen = {}
    latch_names = []
    domain_changes = 0
    for chain in sorted(chains, key=lambda entry: entry["chain"]):
        index = chain["chain"]
        cells = chain["cells"]
        parity = 0
        for position, cell in enumerate(cells):
            if cell["name"] in seen:
                failures.append(f"{cell['name']} stands in chains {seen[cell['name']]} and {index}")
            seen[cell["name"]] = index
            if bool(cell["load_inverted"]) != bool(parity):
                failures.append(f"chain {index} position {position}: load parity {cell['load_inverted']}, counted {parity}")
            parity ^= int(bool(cell["inverting"]))
        if bool(chain["output_inverted"]) != bool(parity):
            failures.append(f"chain {index}: output parity {chain['output_inverted']}, counted {parity}")

        # A latch is needed after every cell whose clock differs from the next one, and after the last cell
        needed = {position + 1 for position in range(len(cells) - 1)
                  if cells[position]["clock"] != cells[position + 1]["clock"]}
        domain_changes += len(needed)
        needed.add(len(cells))
        placed = {}
        for latch in chain["latches"]:
            placed[latch["after"]] = latch
            latch_names.append((index, latch))
            if latch["cell"] != args.lockup_cell:
                failures.append(f"chain {index}: latch {latch['name']} is a {latch['cell']}, not {args.lockup_cell}")
            if 0 < latch["after"] <= len(cells) and latch["clock"] != cells[latch["after"] - 1]["clock"]:
                failures.append(f"chain {index}: latch {latch['name']} runs on {latch['clock']}, "
                                f"its launching flop on {cells[latch['after'] - 1]['clock']}")
        for position in sorted(needed - set(placed)):
            where = "the chain's end" if position == len(cells) else f"the domain change after position {position - 1}"
            failures.append(f"chain {index}: no lockup latch at {where}")
        for position in sorted(set(placed) - needed):
            failures.append(f"chain {index}: latch {placed[position]['name']} after position {position - 1} "
                            f"stands where no domain changes")

        # No run may end on a synchronizer's first stage
        for position in sorted(needed):
            name = cells[position - 1]["name"]
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.sync_first_stage):
                failures.append(f"chain {index}: run ends on synchronizer first stage {name}")
    print(f"  {len(seen)} scan cells, {len(latch_names)} lockup latches, {domain_changes} domain changes")

    # End latches beside their pins
    if args.def_file:
        ends = {latch["name"]: chain for chain in chains for latch in chain["latches"]
                if latch["after"] == chain["length"]}
        places = read_def_places(args.def_file, set(ends))
        farthest = 0.0
        for name, chain in sorted(ends.items()):
            pin = places.get("PIN " + chain["scan_out"])
            if name not in places or pin is None:
                failures.append(f"chain {chain['chain']}: latch {name} or pin {chain['scan_out']} not placed in the DEF")
                continue
            distance = abs(places[name][0] - pin[0]) + abs(places[name][1] - pin[1])
            farthest = max(farthest, distance)
            if distance > args.latch_distance:
                failures.append(f"chain {chain['chain']}: latch {name} stands {distance:.1f} um from {chain['scan_out']}")
        print(f"  end latches at most {farthest:.1f} um from their pins, against {args.latch_distance} um")

    if failures:
        for failure in failures:
            print(f"check_scan: {failure}")
        print("check_scan: FAIL")
        return 1
    print("check_scan: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("check_scan: FAIL")
            sys.exit(1)
        raise
