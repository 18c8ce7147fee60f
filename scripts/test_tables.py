#!/usr/bin/env python3
"""Scan chain and MBIST tables of the test description"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rst_table import list_table  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SLICES = 4
BANKS = 8
REORDER_MACROS = 8
CAPTURE_CYCLES = 1

# Cells that pass scan data or a clock straight through, by master name prefix, with their pins
PASS_CELLS = {"BUF": ("A", "Y", False), "HB": ("A", "Y", False), "INV": ("A", "Y", True), "assign": ("A", "Y", False)}
CLOCK_GATES = {"ICG": ("CLK", "GCLK")}
SKIPPED_CELLS = ("FILLER", "TAPCELL", "DECAP")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-json", default="build/hge_slice/final/scan_chains.json",
                        help="chain description of the slice")
    parser.add_argument("--top-json", default="build/hge_top/scan_chains.json", help="chain description of the top")
    parser.add_argument("--slice-netlist", default="build/hge_slice/final/hge_slice.v")
    parser.add_argument("--top-netlist", default="build/hge_top/final/hge_top.v")
    parser.add_argument("--slice-def", default="build/hge_slice/final/hge_slice.def")
    parser.add_argument("--top-def", default="build/hge_top/final/hge_top.def")
    parser.add_argument("--slice-name", default="hge_slice", help="module of the slice")
    parser.add_argument("--top-name", default="hge_top", help="module of the top")
    parser.add_argument("--bank-macro", default="fakeram_256x64", help="macro of the slice's table banks")
    parser.add_argument("--slice-chains", type=int, default=16)
    parser.add_argument("--top-chains", type=int, default=12)
    parser.add_argument("--layout", required=True, help="words that name the layout, such as its commit")
    parser.add_argument("--out", default="doc/generated", help="folder of the generated tables")
    return parser.parse_args()


def unescape(name):
    """One spelling for netlist, DEF and description names: no backslash, no trailing space."""
    return name.replace("\\", "").strip()


class Netlist:
    """Instances, drivers and loads of every module in a Verilog netlist."""

    INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;", re.MULTILINE)
    MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)endmodule", re.MULTILINE | re.DOTALL)

    def __init__(self, path, blocks=("hge_slice",)):
        self.path = path
        self.blocks = tuple(blocks)
        self.modules = {}
        text = Path(path).read_text()
        for match in self.MODULE.finditer(text):
            self.modules[match.group(1)] = self.read_module(match.group(2))
        if not self.modules:
            raise SystemExit(f"test_tables: no module in {path}")

    def read_module(self, body):
        instances = {}
        loads = {}
        drivers = {}
        for match in self.INSTANCE.finditer(body):
            master, name, connections = match.groups()
            if master in ("module", "input", "output", "wire", "assign") or master.startswith(SKIPPED_CELLS):
                continue
            name = unescape(name)
            pins = {}
            for pin, net in self.PIN.findall(connections):
                net = net.strip()
                if net.startswith("{"):
                    bits = [unescape(bit) for bit in net.strip("{}").split(",")]
                    pins[pin] = bits
                elif net:
                    pins[pin] = [unescape(net)]
            instances[name] = (master, pins)
        # Read each assign as a buffer from its right side to its left
        for target, source in self.ASSIGN.findall(body):
            instances[f"assign {unescape(target)}"] = ("assign", {"A": [unescape(source)], "Y": [unescape(target)]})
        for name, (master, pins) in instances.items():
            for pin, nets in pins.items():
                width = len(nets)
                for position, net in enumerate(nets):
                    key = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    loads.setdefault(net, []).append((name, key))
        for net, entries in loads.items():
            for name, key in entries:
                if self.is_output(instances[name][0], key):
                    drivers[net] = (name, key)
        return {"instances": instances, "loads": loads, "drivers": drivers}

    def is_output(self, master, pin):
        base = pin.split("[")[0]
        if master in self.blocks:
            return base in ("scan_out", "bist_done", "bist_fail", "res_valid", "res_slot", "res_data", "smp_credit")
        return base in ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L") or (master == "assign" and pin == "Y")

    def module(self, name):
        if name not in self.modules:
            raise SystemExit(f"test_tables: no module {name} in {self.path}")
        return self.modules[name]


def master_kind(master):
    for prefix, pins in PASS_CELLS.items():
        if master.startswith(prefix):
            return "pass", pins
    if master.startswith(("SDFH", "SDFL")):
        return "flop", None
    if master.startswith(("DLL", "DHL")):
        return "latch", None
    return "other", None


def clock_of(module, instance, pin="CLK"):
    """Follow a clock pin back through buffers and clock gates to the module's port."""
    master, pins = module["instances"][instance]
    net = pins[pin][0]
    for _ in range(200):
        driver = module["drivers"].get(net)
        if driver is None:
            return net
        name, output = driver
        master = module["instances"][name][0]
        kind, pass_pins = master_kind(master)
        gate = next((gate_pins for prefix, gate_pins in CLOCK_GATES.items() if master.startswith(prefix)), None)
        if kind == "pass":
            net = module["instances"][name][1][pass_pins[0]][0]
        elif gate:
            net = module["instances"][name][1][gate[0]][0]
        else:
            raise SystemExit(f"test_tables: the clock of {instance} passes {name} ({master}), "
                             f"which is no buffer or gate")
    raise SystemExit(f"test_tables: the clock of {instance} does not reach a port")


def next_step(module, net, stop, wanted, where):
    """The scan pin that a net reaches through buffers and inverters: the stop, a latch or the wanted flop."""
    frontier = [(net, False)]
    seen = {net}
    for _ in range(64):
        found = []
        following = []
        for current, inverted in frontier:
            if current == stop[0] and stop[1] is None:
                found.append(("stop", None, None, inverted))
            for name, pin in module["loads"].get(current, []):
                master, pins = module["instances"][name]
                kind, pass_pins = master_kind(master)
                if (name, pin) == stop:
                    found.append(("stop", None, None, inverted))
                elif kind == "flop" and pin == "SI" and name == wanted:
                    found.append(("flop", name, master, inverted))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", name, master, inverted))
                elif kind == "pass" and pin == pass_pins[0]:
                    output = pins[pass_pins[1]][0]
                    if output not in seen:
                        seen.add(output)
                        following.append((output, inverted ^ pass_pins[2]))
        if len(found) > 1:
            raise SystemExit(f"test_tables: {where}: net {net} reaches {len(found)} scan pins")
        if found:
            return found[0]
        frontier = following
    raise SystemExit(f"test_tables: {where}: net {net} reaches neither {wanted} nor a lockup latch nor the chain's end")


def trace(module, start_net, expected, stop, where):
    """Walk a chain from a net, taking the expected flops in order. Returns its steps and the inversion."""
    steps = []
    inverted = False
    net = start_net
    position = 0
    while True:
        wanted = expected[position] if position < len(expected) else None
        kind, name, master, flipped = next_step(module, net, stop, wanted, where)
        inverted ^= flipped
        if kind == "stop":
            if position != len(expected):
                raise SystemExit(f"test_tables: {where}: the chain ends after {position} of {len(expected)} flops")
            return steps, inverted
        steps.append((kind, name, master))
        pins = module["instances"][name][1]
        if kind == "flop":
            position += 1
            output = "QN" if "QN" in pins else "Q"
            inverted ^= output == "QN"
        else:
            output = "Q"
        net = pins[output][0]


def read_description(path, count, first):
    description = json.loads(Path(path).read_text())
    chains = {chain["chain"]: chain for chain in description.get("chains", [])}
    wanted = set(range(first, first + count))
    if set(chains) != wanted:
        raise SystemExit(f"test_tables: {path} describes chains {sorted(chains)}, "
                         f"expected {first} to {first + count - 1}")
    for index, chain in chains.items():
        if chain["length"] != len(chain["cells"]):
            raise SystemExit(f"test_tables: chain {index} in {path} has length {chain['length']} "
                             f"for {len(chain['cells'])} cells")
    return chains


def slice_pin_net(module, instance, port, bit):
    pins = module["instances"][instance][1]
    nets = pins.get(port)
    if nets is None:
        raise SystemExit(f"test_tables: {instance} has no {port} connection")
    return nets[len(nets) - 1 - bit]


def chain_rows(args):
    slice_chains = read_description(args.slice_json, args.slice_chains, 0)
    top_chains = read_description(args.top_json, args.top_chains, SLICES * args.slice_chains)
    print(f"test_tables: reading {args.slice_netlist}", flush=True)
    slice_module = Netlist(args.slice_netlist).module(args.slice_name)
    print(f"test_tables: reading {args.top_netlist}", flush=True)
    top_module = Netlist(args.top_netlist, [args.slice_name]).module(args.top_name)

    # Trace the slice's chains once, for all four copies
    slice_traces = {}
    for index, chain in sorted(slice_chains.items()):
        expected = [unescape(cell["name"]) for cell in chain["cells"]]
        steps, inverted = trace(slice_module, f"scan_in[{index}]", expected, (f"scan_out[{index}]", None),
                                f"{args.slice_name} chain {index}")
        slice_traces[index] = (steps, inverted)

    rows = []
    for copy in range(SLICES):
        instance = f"u_slice{copy}"
        for index, chain in sorted(slice_chains.items()):
            port = args.slice_chains * copy + index
            steps, inverted = slice_traces[index]
            where = f"chain {port}"

            # Take the top's part from the port to the slice pin and from the slice pin to the port
            inside = trace(top_module, f"scan_in[{port}]", [], (instance, f"scan_in[{index}]"), where + " entry")
            exit_net = slice_pin_net(top_module, instance, "scan_out", index)
            outside = trace(top_module, exit_net, [], (f"scan_out[{port}]", None), where + " exit")
            latches = []
            flops_before = 0
            for kind, name, master in steps:
                if kind == "flop":
                    flops_before += 1
                else:
                    latches.append((f"{instance}/{name}", clock_of(slice_module, name), flops_before))
            for kind, name, master in inside[0]:
                latches.insert(0, (name, clock_of(top_module, name), 0))
            for kind, name, master in outside[0]:
                latches.append((name, clock_of(top_module, name), chain["length"]))
            # Name the slice's clock by the top's port that drives it
            source = clock_of(top_module, instance, "core_clk")
            latches = [(name, source if clock == "core_clk" else clock, after) for name, clock, after in latches]
            clocks = [[source, count] for _, count in check_clocks(slice_module, chain, where)]
            rows.append(row(port, args.slice_name, instance, chain, steps, latches, clocks,
                            inverted ^ inside[1] ^ outside[1]))

    for port, chain in sorted(top_chains.items()):
        where = f"chain {port}"
        expected = [unescape(cell["name"]) for cell in chain["cells"]]
        steps, inverted = trace(top_module, f"scan_in[{port}]", expected, (f"scan_out[{port}]", None), where)
        latches = []
        flops_before = 0
        for kind, name, master in steps:
            if kind == "flop":
                flops_before += 1
            else:
                latches.append((name, clock_of(top_module, name), flops_before))
        clocks = check_clocks(top_module, chain, where)
        rows.append(row(port, args.top_name, "", chain, steps, latches, clocks, inverted))
    return rows


def check_clocks(module, chain, where):
    """Clock domains in shift order, checked flop by flop against the final netlist."""
    domains = []
    for cell in chain["cells"]:
        name = unescape(cell["name"])
        clock = clock_of(module, name)
        if clock != cell["clock"].rstrip("!"):
            raise SystemExit(f"test_tables: {where}: {name} is clocked from {clock}, "
                             f"the description says {cell['clock']}")
        if not domains or domains[-1][0] != clock:
            domains.append([clock, 0])
        domains[-1][1] += 1
    return domains


def row(port, level, instance, chain, steps, latches, domains, inverted):
    flops = [step for step in steps if step[0] == "flop"]
    edges = {"rising" if master.startswith("SDFH") else "falling" for kind, name, master in flops}
    if len(flops) != chain["length"]:
        raise SystemExit(f"test_tables: chain {port} has {len(flops)} flops in the netlist, "
                         f"{chain['length']} described")
    if inverted != bool(chain["output_inverted"]):
        raise SystemExit(f"test_tables: chain {port} inverts {'odd' if inverted else 'even'} times in the netlist, "
                         f"the description says otherwise")
    length = chain["length"]
    latch_text = []
    for name, clock, after in latches:
        if after == 0:
            place = "head"
        elif after == length:
            place = "end"
        else:
            place = f"after flop {after}"
        latch_text.append(f"{place} ({clock})")
    return {
        "chain": port,
        "scan_in": f"scan_in[{port}]",
        "scan_out": f"scan_out[{port}]",
        "level": level if not instance else f"{level} ({instance})",
        "domains": ", ".join(f"{clock} {count}" if len(domains) > 1 else clock for clock, count in domains),
        "edge": "/".join(sorted(edges)),
        "length": length,
        "latches": ", ".join(latch_text),
        "latch_names": [name for name, _, _ in latches],
        "inverted": "yes" if inverted else "no",
    }


def write_chains(rows, args, out):
    longest = max(entry["length"] for entry in rows)
    slice_rows = [entry for entry in rows if entry["level"].startswith(f"{args.slice_name} (")]
    top_rows = [entry for entry in rows if entry["level"] == args.top_name]
    header = [
        ".. Generated by scripts/test_tables.py from the chain descriptions and final netlists of "
        f"{args.layout}.",
        ".. Do not edit. Regenerate with: python3 scripts/test_tables.py --layout '...'",
        "",
    ]
    table = list_table(
        ["chain", "scan_in", "scan_out", "level", "clock domain, flops in shift order", "edge", "length",
         "lockup latches", "scan_out inverted"],
        [[entry["chain"], f"``{entry['scan_in']}``", f"``{entry['scan_out']}``", entry["level"], entry["domains"],
          entry["edge"], entry["length"], entry["latches"], entry["inverted"]] for entry in rows],
        [6, 10, 10, 14, 18, 7, 7, 18, 8])
    summary = list_table(
        ["figure", "value"],
        [["chains", len(rows)],
         ["slice chain lengths", f"{min(e['length'] for e in slice_rows)} to {max(e['length'] for e in slice_rows)}"],
         ["top chain lengths", f"{min(e['length'] for e in top_rows)} to {max(e['length'] for e in top_rows)}"],
         ["scan flops", sum(entry["length"] for entry in rows)],
         ["lockup latches", sum(len(entry["latch_names"]) for entry in rows)],
         ["shift cycles to load one pattern (longest chain)", longest],
         ["one load, capture and unload, not overlapped", 2 * longest + CAPTURE_CYCLES],
         ["each further pattern, unload overlapped with the next load", longest + CAPTURE_CYCLES]])
    path = out / "scan_chains.rst"
    path.write_text("\n".join(header + table + [""]) + "\n")
    summary_path = out / "scan_summary.rst"
    summary_path.write_text("\n".join(header + summary + [""]) + "\n")
    print(f"test_tables: {len(rows)} chains of {min(e['length'] for e in rows)} to {longest} flops in {path}")
    return longest


def read_macros(def_path, masters):
    """Placed macros of a DEF, with the die width, in um."""
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise SystemExit(f"test_tables: {def_path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    found = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                         re.MULTILINE)
    for name, master, x, y, orient in pattern.findall(text):
        if master in masters:
            found[unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)
    return found, width


def macro_size(master):
    if not os.environ.get("FLOW_HOME"):
        raise SystemExit("test_tables: FLOW_HOME is not set, so the macro LEFs cannot be found")
    lef = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef" / f"{master}.lef"
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text()) if lef.is_file() else None
    if not match:
        raise SystemExit(f"test_tables: no SIZE of {master} in {lef}")
    return float(match.group(1)), float(match.group(2))


def write_mbist(args, out):
    slices, top_width = read_macros(args.top_def, {args.slice_name})
    reorder, _ = read_macros(args.top_def, {"fakeregfile_64x64"})
    banks, slice_width = read_macros(args.slice_def, {args.bank_macro})
    bank_size = macro_size(args.bank_macro)
    reorder_size = macro_size("fakeregfile_64x64")
    rows = []
    for bit in range(SLICES * BANKS + REORDER_MACROS):
        if bit < SLICES * BANKS:
            copy, bank = divmod(bit, BANKS)
            instance = f"u_slice{copy}"
            inner = f"g_bank[{bank}].sram.macro"
            if instance not in slices or inner not in banks:
                raise SystemExit(f"test_tables: fail bit {bit}: {instance} or {inner} is not placed")
            _, slice_x, slice_y, orient = slices[instance]
            _, x, y, _ = banks[inner]
            centre_x = x + bank_size[0] / 2
            centre_y = y + bank_size[1] / 2
            if orient == "FN":
                centre_x = slice_width - centre_x
            elif orient != "N":
                raise SystemExit(f"test_tables: {instance} is placed {orient}, only N and FN are read")
            name = f"{instance}/{inner}"
            what = f"table bank {bank} of slice {copy}, levels {copy}, {copy + 4}, {copy + 8} and {copy + 12}"
            centre = (slice_x + centre_x, slice_y + centre_y)
        else:
            macro = bit - SLICES * BANKS
            copy, half = divmod(macro, 2)
            name = f"u_reorder.g_ram[{macro}].u_ram.u_ram"
            if name not in reorder:
                raise SystemExit(f"test_tables: fail bit {bit}: {name} is not placed")
            _, x, y, _ = reorder[name]
            what = f"reorder macro {half} of slice {copy}, levels {8 * half + copy} and {8 * half + 4 + copy}"
            centre = (x + reorder_size[0] / 2, y + reorder_size[1] / 2)
        register = "MBIST_FAIL0" if bit < 32 else "MBIST_FAIL1"
        rows.append([bit, bit + 2, f"{register} [{bit % 32}]", f"``{name}``", what,
                     f"{centre[0]:.1f}, {centre[1]:.1f}"])
    header = [
        ".. Generated by scripts/test_tables.py from the final DEFs of "
        f"{args.layout} and the fail-bit order of the RTL.",
        ".. Do not edit. Regenerate with: python3 scripts/test_tables.py --layout '...'",
        "",
    ]
    table = list_table(["fail bit", "MBIST register bit", "AHB register [bit]", "macro instance", "contents",
                        "centre (um)"], rows, [6, 8, 12, 30, 30, 12])
    path = out / "mbist_map.rst"
    path.write_text("\n".join(header + table + [""]) + "\n")
    print(f"test_tables: {len(rows)} fail bits in {path}")


def main():
    args = parse_arguments()
    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    missing = [path for path in (args.slice_json, args.top_json, args.slice_netlist, args.top_netlist, args.slice_def,
                                 args.top_def) if not Path(path).is_file()]
    if missing:
        print(f"test_tables: FAIL, missing {', '.join(missing)}")
        return 1

    # Trace every chain on the final netlists
    rows = chain_rows(args)
    write_chains(rows, args, out)

    # Map the fail bits to the placed macros
    write_mbist(args, out)
    print("test_tables: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("test_tables: FAIL")
            sys.exit(1)
        raise
