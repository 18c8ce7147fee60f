#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import json
import os
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_periods  # noqa: E402
import kit_models  # noqa: E402
import simulation  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SHIFT_PERIOD_NS = 10
CYCLE_LIMIT = 50000
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
CHECKER_BIND = re.compile(r"^\s*bind\s+(\w+)\s+hge_tb_exceptions\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(",
                          re.MULTILINE)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="netlist files, the top's first")
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--json", action="append", required=True,
                        help="chain description; FILE:OFFSET maps its chain k to scan_in[OFFSET + k]")
    parser.add_argument("--chains", type=int, required=True, help="number of scan_in ports that must be described")
    parser.add_argument("--models", nargs="*", default=sorted(str(p) for p in (ROOT / "rtl/models").glob("*.sv")),
                        help="macro models")
    parser.add_argument("--cells", help="folder of the kit's cell models")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during shift")
    parser.add_argument("--checker", nargs="*", default=[], help="checker and bind files compiled with the bench")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--seed", type=int, default=1)
    clock_periods.add_argument(parser)
    parser.add_argument("--simulator", default=os.environ.get("SCAN_SIMULATOR", str(ROOT / "tools/scan_sim.sh")))
    return parser.parse_args()


def module_text(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.MULTILINE)
    if not start:
        raise SystemExit(f"scan_shift_sim: no module {top} in {netlist}")
    return text[start.end():text.index("endmodule", start.end())]


def read_ports(body, top):
    """Return {name: (direction, width)} of the top module of a netlist."""
    ports = {}
    for line in body.splitlines():
        match = PORT_DECLARATION.match(line)
        if not match:
            continue
        direction, _, msb, lsb, names = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
        if msb is not None and int(lsb) != 0:
            raise SystemExit(f"scan_shift_sim: port range of {names} does not end at 0")
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise SystemExit(f"scan_shift_sim: no port declarations in module {top}")
    return ports


def read_chains(specs, expected):
    """Return the chains by scan_in index, each with length, output parity and clocks."""
    chains = {}
    for spec in specs:
        path, _, offset = spec.partition(":")
        offset = int(offset) if offset else 0
        description = json.loads(Path(path).read_text())
        for chain in description["chains"]:
            index = offset + chain["chain"]
            if index in chains:
                raise SystemExit(f"scan_shift_sim: chain {index} is described twice")
            if chain["length"] != len(chain["cells"]) or chain["length"] == 0:
                raise SystemExit(f"scan_shift_sim: chain {index} in {path} has length {chain['length']} "
                                 f"for {len(chain['cells'])} cells")
            parity = sum(1 for cell in chain["cells"] if cell["inverting"]) % 2
            if parity != int(chain["output_inverted"]):
                raise SystemExit(f"scan_shift_sim: chain {index} in {path} gives an output parity that its cells contradict")
            clocks = {cell["clock"].rstrip("!") for cell in chain["cells"]}
            chains[index] = {"length": chain["length"], "inverted": parity, "clocks": clocks}
    missing = sorted(set(range(expected)) - set(chains))
    if missing:
        raise SystemExit(f"scan_shift_sim: chains {missing} are not described")
    extra = sorted(set(chains) - set(range(expected)))
    if extra:
        raise SystemExit(f"scan_shift_sim: chains {extra} lie outside scan_in[{expected - 1}:0]")
    return chains


def checker_scopes(checkers, body, top):
    """Bench paths of the exception checkers that the bind files place in the top or in its blocks."""
    scopes = []
    for checker in checkers:
        for module, instance in CHECKER_BIND.findall(Path(checker).read_text()):
            if module == top:
                scopes.append(f"dut.{instance}")
                continue
            blocks = re.findall(rf"^\s*{re.escape(module)}\s+(\w+)\s*\(", body, re.MULTILINE)
            if not blocks:
                raise SystemExit(f"scan_shift_sim: {checker} binds a checker into {module}, which {top} does not hold")
            scopes += [f"dut.{block}.{instance}" for block in blocks]
    return scopes


def write_bench(path, top, ports, chains, holds, cycles, patterns, scopes, core_period_ns):
    clocks = sorted(set().union(*(chain["clocks"] for chain in chains.values())))
    for clock in clocks:
        if clock not in ports:
            raise SystemExit(f"scan_shift_sim: clock {clock} of the chains is no port of {top}")
    for name in ("scan_in", "scan_out", "scan_en", "scan_mode"):
        if name not in ports:
            raise SystemExit(f"scan_shift_sim: {top} has no port {name}")
    count = len(chains)
    if ports["scan_in"][1] != count or ports["scan_out"][1] != count:
        raise SystemExit(f"scan_shift_sim: {top} has {ports['scan_in'][1]} scan inputs and "
                         f"{ports['scan_out'][1]} scan outputs for {count} chains")

    lines = [
        "// Scan shift testbench, generated by scripts/scan_shift_sim.py",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
    ]
    for name, (direction, width) in sorted(ports.items()):
        lines.append(f"  logic [{width - 1}:0] {name};")
    lines.append(f"  logic [{cycles - 1}:0] pattern [{count}];")
    lines.append(f"  int length [{count}];")
    lines.append(f"  logic inverted [{count}];")
    lines.append(f"  int checked [{count}];")
    lines.append(f"  int mismatches [{count}];")
    lines.append(f"  int unknown [{count}];")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")

    # Count the exception windows in periods of the constrained core_clk, whatever the shift clock
    if scopes:
        lines += [f"  defparam {scope}.CORE_PERIOD_NS = {core_period_ns:g};" for scope in scopes]
        lines.append("")

    # Hold every other input at a known value
    held = {name: 0 for name, (direction, _) in ports.items() if direction == "input"}
    held.update({"scan_en": 1, "scan_mode": 1})
    for name, value in holds.items():
        if name not in held:
            raise SystemExit(f"scan_shift_sim: --hold names {name}, which is no input of {top}")
        held[name] = value
    lines.append("  initial begin")
    for name in sorted(held):
        if name in clocks or name == "scan_in":
            continue
        lines.append(f"    {name} = '{held[name]};")
    for clock in clocks:
        lines.append(f"    {clock} = 1'b0;")
    for index in sorted(chains):
        chain = chains[index]
        lines.append(f"    pattern[{index}] = {cycles}'h{patterns[index]:x};")
        lines.append(f"    length[{index}] = {chain['length']};")
        lines.append(f"    inverted[{index}] = 1'b{chain['inverted']};")
        lines.append(f"    checked[{index}] = 0;")
        lines.append(f"    mismatches[{index}] = 0;")
        lines.append(f"    unknown[{index}] = 0;")
    lines.append("  end")
    lines.append("")

    # Shift: new bits in the low phase, outputs sampled late in it, clocks rising together
    half = SHIFT_PERIOD_NS / 2
    lines += [
        "  initial begin",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      #{half * 0.2:.2f};",
        f"      for (int c = 0; c < {count}; c++) scan_in[c] = pattern[c][cycle];",
        f"      #{half * 0.7:.2f};",
        f"      for (int c = 0; c < {count}; c++) begin",
        "        if (cycle >= length[c]) begin",
        "          checked[c]++;",
        "          if ($isunknown(scan_out[c])) unknown[c]++;",
        "          else if (scan_out[c] !== (pattern[c][cycle - length[c]] ^ inverted[c])) mismatches[c]++;",
        "        end",
        "      end",
        f"      #{half * 0.1:.2f};",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append(f"      #{half};")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += [
        "    end",
        f"    for (int c = 0; c < {count}; c++)",
        "      $display(\"SCAN chain %0d length %0d checked %0d mismatches %0d unknown %0d\", c, length[c], checked[c],"
        " mismatches[c], unknown[c]);",
        "    $display(\"SCAN done\");",
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def main():
    args = parse_arguments()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Read the chains, the ports and the checkers' places
    chains = read_chains(args.json, args.chains)
    body = module_text(args.netlist[0], args.top)
    ports = read_ports(body, args.top)
    scopes = checker_scopes(args.checker, body, args.top)
    core_period_ns = clock_periods.core_from(args)
    longest = max(chain["length"] for chain in chains.values())
    shortest = min(chain["length"] for chain in chains.values())
    test_cycles = 2 * longest
    print(f"scan_shift_sim: {len(chains)} chains of {shortest} to {longest} cells, "
          f"load and unload {test_cycles} cycles against the limit of {CYCLE_LIMIT}")
    print(f"scan_shift_sim: shift clock {SHIFT_PERIOD_NS} ns, core_clk {core_period_ns:g} ns for the windows of "
          f"{len(scopes)} exception checker{'' if len(scopes) == 1 else 's'}", flush=True)

    # Shift at least 64 bits out of every chain, so that a short chain is also checked on enough bits
    cycles = longest + max(longest, 64)

    # Draw a pattern of known bits for each chain
    generator = random.Random(args.seed)
    patterns = {index: generator.getrandbits(cycles) for index in chains}
    holds = {}
    for hold in args.hold:
        name, _, value = hold.partition("=")
        holds[name] = int(value, 0)
    write_bench(work / "scan_shift_tb.sv", args.top, ports, chains, holds, cycles, patterns, scopes, core_period_ns)

    # Build the file list with run-time copies of the cell models
    cells = kit_models.prepare(work / "cells", args.cells)
    files = [str(p) for p in cells] + [str(Path(p).resolve()) for p in args.models]
    files += [str(Path(p).resolve()) for p in args.netlist] + [str(Path(p).resolve()) for p in args.checker]
    files += [str(work / "scan_shift_tb.sv")]
    (work / "files.f").write_text("\n".join(files) + "\n")

    # Simulate
    print(f"scan_shift_sim: shifting {cycles} cycles through {len(args.netlist)} netlists, log in {work / 'sim.log'}",
          flush=True)
    result = simulation.simulate("scan_shift_sim", args.simulator, work, "scan_shift_tb", args.seed)
    if result is None:
        return 1

    # Judge every chain from the bench's summary
    results = {}
    for line in result.stdout.splitlines():
        match = re.match(r"SCAN chain (\d+) length (\d+) checked (\d+) mismatches (\d+) unknown (\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    failures = simulation.run_failures(result, "SCAN done")
    for index in sorted(chains):
        if index not in results:
            if "SCAN done" in result.stdout:
                failures.append(f"chain {index} was not reported")
            continue
        length, checked, mismatches, unknown = results[index]
        expected = cycles - chains[index]["length"]
        status = "pass" if mismatches == 0 and unknown == 0 and checked == expected and checked > 0 else "FAIL"
        print(f"  chain {index:2d}  length {length:5d}  checked {checked:5d}  mismatches {mismatches:5d}  "
              f"unknown {unknown:5d}  {status}")
        if status != "pass":
            failures.append(f"chain {index}: {mismatches} mismatches, {unknown} unknown, {checked} of {expected} checked")
    if test_cycles >= CYCLE_LIMIT:
        failures.append(f"load and unload take {test_cycles} cycles, not under {CYCLE_LIMIT}")

    if failures:
        return simulation.fail("scan_shift_sim", failures, result, "SCAN done")
    print(f"scan_shift_sim: PASS, {len(chains)} chains, {cycles} cycles shifted at {SHIFT_PERIOD_NS} ns, "
          f"exception windows at core_clk {core_period_ns:g} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("scan_shift_sim: FAIL")
            sys.exit(1)
        raise
