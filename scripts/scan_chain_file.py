#!/usr/bin/env python3
"""Chain file of a final netlist"""

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

# Pins through which a chain runs, by cell name
FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP_PINS = {"scan_in": "SI", "scan_enable": "SE", "clock": "CLK"}
LATCH_PINS = {"data": "D", "clock": "CLK", "output": "Q"}
DEPTH = 32

STATEMENT = re.compile(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.DOTALL)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", re.DOTALL)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.DOTALL)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--description", required=True, help="chain description that the stitch wrote")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and block in the netlist")
    parser.add_argument("--def", dest="layout", help="final DEF, for the places of the latches")
    parser.add_argument("--block", action="append", default=[],
                        help="INSTANCE=CHAIN_FILE:OFFSET: a hardened block whose chain k joins this level's chain "
                             "OFFSET + k")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_directions(paths):
    """{master: {pin: direction}} from LEF."""
    directions = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = words[1]
            elif words[0] == "PIN" and master and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not directions:
        raise SystemExit(f"scan_chain_file: no pin directions in {' '.join(paths)}")
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def bits(expression):
    """Nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


def read_netlist(path, top, directions):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.MULTILINE)
    if not start:
        raise SystemExit(f"scan_chain_file: no module {top} in {path}")
    body = text[start.start():text.index("endmodule", start.end())]
    ports = {}
    loads = defaultdict(list)
    drivers = defaultdict(list)
    instances = {}
    statements = body.split(";")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        match = DECLARATION.match(statement)
        if match:
            kind, msb, lsb, names = match.groups()
            if kind in ("input", "output"):
                for name in names.split(","):
                    name = net_name(name)
                    indexes = range(int(lsb), int(msb) + 1) if msb is not None else [None]
                    for index in indexes:
                        bit = name if index is None else f"{name}[{index}]"
                        ports[bit] = kind
                        (drivers if kind == "input" else loads)[bit].append(("port", bit))
            continue
        match = ASSIGN.match(statement)
        if match:
            target, source = net_name(match.group(1)), net_name(match.group(2))
            name = f"assign {target}"
            instances[name] = ("assign", {"A": source, "Y": target})
            loads[source].append((name, "A"))
            drivers[target].append((name, "Y"))
            continue
        match = STATEMENT.match(statement + ";")
        if not match:
            raise SystemExit(f"scan_chain_file: cannot read the statement {statement[:80]!r} in {path}")
        master, instance, connections = match.groups()
        instance = net_name(instance)
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            if not expression.strip():
                continue
            nets = bits(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        if master not in directions:
            raise SystemExit(f"scan_chain_file: no LEF gives the pins of {master} ({instance})")
        instances[instance] = (master, pins)
        for pin, net in pins.items():
            direction = directions[master].get(pin) or directions[master].get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                raise SystemExit(f"scan_chain_file: {master} has no pin {pin} in its LEF ({instance})")
            (drivers if direction == "output" else loads)[net].append((instance, pin))
    return ports, loads, drivers, instances


def clock_source(net, drivers, instances):
    """The input port behind a clock net, with a trailing ! where it arrives inverted."""
    inverted = False
    for _ in range(DEPTH):
        sources = drivers.get(net, [])
        if len(sources) != 1:
            raise SystemExit(f"scan_chain_file: clock net {net} has {len(sources)} drivers")
        instance, pin = sources[0]
        if instance == "port":
            return pin + ("!" if inverted else "")
        master, pins = instances[instance]
        if CLOCK_GATE.match(master):
            net = pins["CLK"]
        elif BUFFER.match(master) or master == "assign":
            net = pins["A"]
        elif INVERTER.match(master):
            net = pins["A"]
            inverted = not inverted
        else:
            raise SystemExit(f"scan_chain_file: clock net {net} comes from {instance} ({master})")
    raise SystemExit(f"scan_chain_file: clock net {net} is deeper than {DEPTH} cells")


def next_elements(net, loads, instances, blocks):
    """Scan pins reached from a net through buffers and inverters, with the inversion on the way."""
    found = []
    frontier = [(net, False)]
    for _ in range(DEPTH):
        following = []
        for current, inverted in frontier:
            for instance, pin in loads.get(current, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted))
                    continue
                master = instances[instance][0]
                if (FLOP.match(master) and pin == "SI") or (LATCH.match(master) and pin == "D"):
                    found.append((instance, pin, inverted))
                elif instance in blocks and pin.startswith("scan_in["):
                    found.append((instance, pin, inverted))
                elif BUFFER.match(master) or master == "assign":
                    following.append((instances[instance][1]["Y"], inverted))
                elif INVERTER.match(master):
                    following.append((instances[instance][1]["Y"], not inverted))
        if not following:
            return found
        frontier = following
    raise SystemExit(f"scan_chain_file: the loads of {net} run deeper than {DEPTH} cells")


def read_places(path, names):
    """{instance: (x, y)} in microns for the named instances, from the DEF's components."""
    places = {}
    units = 1000
    wanted = {name for name in names}
    with open(path) as layout:
        for line in layout:
            line = line.lstrip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("- "):
                words = line.split()
                name = words[1].replace("\\", "")
                if name in wanted:
                    match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if match:
                        places[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
            elif line.startswith("END COMPONENTS"):
                break
    return places


def trace(index, scan_in, scan_out, ports, loads, drivers, instances, blocks):
    """Cells and latches of one chain, from its scan_in port to its scan_out port."""
    if ports.get(scan_in) != "input" or ports.get(scan_out) != "output":
        raise SystemExit(f"scan_chain_file: chain {index} has no ports {scan_in} and {scan_out}")
    elements = []
    net = scan_in
    inverted = False
    for _ in range(200000):
        found = next_elements(net, loads, instances, blocks)
        if len(found) != 1:
            names = ", ".join(f"{instance}/{pin}" for instance, pin, _ in found) or "nothing"
            raise SystemExit(f"scan_chain_file: chain {index} reaches {names} after {net}, not exactly one scan pin")
        instance, pin, on_way = found[0]
        inverted ^= on_way
        if instance == "port":
            if pin != scan_out:
                raise SystemExit(f"scan_chain_file: chain {index} from {scan_in} ends at {pin}, not {scan_out}")
            return elements, inverted
        master, pins = instances[instance]
        if instance in blocks:
            inner = int(pin[len("scan_in["):-1])
            elements.append(("block", instance, inner, inverted))
            net = pins.get(f"scan_out[{inner}]")
            inverted = False
        elif FLOP.match(master):
            output = "QN" if "QN" in pins else "Q"
            elements.append(("flop", instance, master, output, inverted, clock_source(pins["CLK"], drivers, instances),
                             pins.get("SE")))
            net = pins[output]
            inverted = False
        else:
            elements.append(("latch", instance, master, inverted, clock_source(pins["CLK"], drivers, instances)))
            net = pins["Q"]
            inverted = False
        if net is None:
            raise SystemExit(f"scan_chain_file: chain {index} is open after {instance}")
    raise SystemExit(f"scan_chain_file: chain {index} does not end")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def main():
    args = parse_arguments()
    description = json.loads(Path(args.description).read_text())
    directions = read_directions(args.lef)
    print(f"scan_chain_file: reading {args.netlist}", flush=True)
    ports, loads, drivers, instances = read_netlist(args.netlist, args.top, directions)
    enable_source = description["scan_enable"]

    # Chains of the hardened blocks, by instance and their own index
    blocks = {}
    for block in args.block:
        instance, _, rest = block.partition("=")
        path, _, offset = rest.rpartition(":")
        if instance not in instances:
            raise SystemExit(f"scan_chain_file: no instance {instance} in {args.netlist}")
        chains = {chain["chain"]: chain for chain in json.loads(Path(path).read_text())["chains"]}
        blocks[instance] = (chains, int(offset))

    # Trace every chain of the description, then the blocks' chains through the level's own ports
    stitched = {chain["chain"]: chain for chain in description["chains"]}
    expected = sorted(stitched)
    for instance, (chains, offset) in blocks.items():
        expected += [offset + k for k in chains]
    if len(set(expected)) != len(expected):
        raise SystemExit("scan_chain_file: a chain index is described twice")

    output_chains = []
    added_latches = 0
    resized = 0
    latch_names = []
    for index in sorted(expected):
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        elements, tail_inverted = trace(index, scan_in, scan_out, ports, loads, drivers, instances, blocks)
        cells = []
        latches = []
        for element in elements:
            if element[0] == "block":
                _, instance, inner, on_way = element
                chains, offset = blocks[instance]
                if inner not in chains or offset + inner != index:
                    raise SystemExit(f"scan_chain_file: chain {index} enters {instance} at scan_in[{inner}], "
                                     f"which its chain file does not give as chain {index - offset}")
                if on_way:
                    raise SystemExit(f"scan_chain_file: chain {index} enters {instance} inverted")
                source = clock_source(instances[instance][1]["core_clk"], drivers, instances)
                if source.endswith("!"):
                    raise SystemExit(f"scan_chain_file: {instance} gets its clock inverted")
                for cell in chains[inner]["cells"]:
                    cells.append(dict(cell, name=f"{instance}/{cell['name']}", clock=source,
                                      edge=cell.get("edge", "rising")))
                # Places inside a block stay in the block's own chain file
                for latch in chains[inner]["latches"]:
                    inside = {key: value for key, value in latch.items() if key not in ("x", "y")}
                    latches.append(dict(inside, name=f"{instance}/{latch['name']}", clock=source,
                                        after=latch["after"] + len(cells) - len(chains[inner]["cells"])))
                continue
            if element[0] == "latch":
                _, instance, master, on_way, source = element
                latches.append({"name": instance, "cell": master, "clock": source.rstrip("!"),
                                "enable": "high" if source.endswith("!") else "low", "after": len(cells),
                                **{f"{role}_pin": pin for role, pin in LATCH_PINS.items()}})
                latch_names.append(instance)
                continue
            _, instance, master, output, on_way, source, enable_net = element
            if enable_net is None or clock_source(enable_net, drivers, instances) != enable_source:
                raise SystemExit(f"scan_chain_file: SE of {instance} does not come from {enable_source}")
            if on_way:
                raise SystemExit(f"scan_chain_file: chain {index} reaches {instance} through an odd number of "
                                 f"inverters, which the cells' parity does not count")
            cells.append({"name": instance, "cell": master, "clock": source.rstrip("!"),
                          "edge": "falling" if source.endswith("!") else "rising",
                          **{f"{role}_pin": pin for role, pin in FLOP_PINS.items()}, "scan_out_pin": output,
                          "inverting": output == "QN"})
        if tail_inverted:
            raise SystemExit(f"scan_chain_file: chain {index} ends through an odd number of inverters")

        # Hold the trace to the stitched order
        if index in stitched:
            chain = stitched[index]
            names = [plain(cell["name"]) for cell in chain["cells"]]
            if names != [cell["name"] for cell in cells]:
                first = next((k for k, (a, b) in enumerate(zip(names, [c["name"] for c in cells])) if a != b),
                             min(len(names), len(cells)))
                raise SystemExit(f"scan_chain_file: chain {index} of the final netlist leaves the stitched order at "
                                 f"position {first} ({len(cells)} cells traced, {len(names)} stitched)")
            for cell, stitched_cell in zip(cells, chain["cells"]):
                if cell["clock"] != stitched_cell["clock"].rstrip("!"):
                    raise SystemExit(f"scan_chain_file: {cell['name']} is on {cell['clock']}, stitched on "
                                     f"{stitched_cell['clock']}")
                resized += cell["cell"] != stitched_cell["cell"]
            stitched_latches = {plain(latch["name"]): latch["after"] for latch in chain["latches"]}
            traced_latches = {latch["name"]: latch["after"] for latch in latches}
            for name, after in stitched_latches.items():
                if traced_latches.get(name) != after:
                    raise SystemExit(f"scan_chain_file: chain {index} has lockup latch {name} after cell "
                                     f"{traced_latches.get(name)}, stitched after cell {after}")
            added_latches += len(set(traced_latches) - set(stitched_latches))

        # Running parity, and runs of one clock and edge, each with the latch that closes it
        parity = False
        for cell in cells:
            cell["load_inverted"] = parity
            parity ^= cell["inverting"]
        segments = []
        for position, cell in enumerate(cells):
            if segments and (segments[-1]["clock"], segments[-1]["edge"]) == (cell["clock"], cell["edge"]) \
                    and not any(latch["after"] == position for latch in latches):
                segments[-1]["last"] = position
            else:
                segments.append({"clock": cell["clock"], "edge": cell["edge"], "first": position, "last": position})
        for segment in segments:
            closing = [latch["name"] for latch in latches if latch["after"] == segment["last"] + 1]
            segment["lockup_latch"] = closing[0] if closing else None
        output_chains.append({"chain": index, "scan_in": scan_in, "scan_out": scan_out, "length": len(cells),
                              "output_inverted": parity, "segments": segments, "cells": cells, "latches": latches})

    # Places of the level's own latches
    if args.layout:
        places = read_places(args.layout, latch_names)
        missing = [name for name in latch_names if name not in places]
        if missing:
            raise SystemExit(f"scan_chain_file: {len(missing)} latches are not placed in {args.layout}, "
                             f"first {missing[0]}")
        for chain in output_chains:
            for latch in chain["latches"]:
                if latch["name"] in places:
                    latch["x"], latch["y"] = places[latch["name"]]

    # Write the file
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                            cwd=Path(__file__).resolve().parent).stdout.strip()
    result = {"design": args.top, "written_by": "scripts/scan_chain_file.py", "netlist": args.netlist,
              "commit": commit, "scan_enable": enable_source, "chains": output_chains}
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    lengths = [chain["length"] for chain in output_chains]
    latch_count = sum(len(chain["latches"]) for chain in output_chains)
    print(f"scan_chain_file: {len(output_chains)} chains of {min(lengths)} to {max(lengths)} cells, {latch_count} "
          f"lockup latches ({added_latches} added after the stitch), {resized} cells resized since the stitch")
    print(f"scan_chain_file: PASS, the final netlist keeps the stitched order, written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("scan_chain_file: FAIL")
            sys.exit(1)
        raise
