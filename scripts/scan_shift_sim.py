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
import top_bench  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SHIFT_PERIOD_NS = 10
CYCLE_LIMIT = 50000
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
TAP_PORTS = ("tck", "trst_n", "tms", "tdi", "tdo")

# TAP codes, the SCAN_CFG register and the minimum trst_n length, as the interface specification gives them
TAP_RESET_NS = 20
IR_CAPTURE = 0b0001
IR_SCAN_CFG = 0b1001
SCAN_CFG_BITS = 1
RAM_BYPASS = 1

# The data register read back is probed with a word longer than any register of the TAP. Its last bit is the bypass
# value, so that Update-DR of a SCAN_CFG probe writes back the value it read.
PROBE_BITS = 64
PROBE = 0xB5E3_9C0D_4A71_26F8 | 1 << (PROBE_BITS - 1)

# tdi carries a pseudo-random pattern through the shift, so that a TAP register that wrongly shifts tdi in there ends
# with the pattern's last bits, not zeros. The seed is fixed, because the bad input of --tap fails on the bit that the
# pattern ends with.
TDI_SEED = 7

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
    parser.add_argument("--tap", action="store_true",
                        help="load the instruction and SCAN_CFG through the TAP before the shift, run tck through it, "
                             "and read both back after it")
    parser.add_argument("--load-in-shift", action="append", default=[], metavar="PREFIX",
                        help="bad input of --tap: every register of the top netlist whose name starts with PREFIX "
                             "takes tdi at each tck edge while shifting, as a TAP register behind a gate that "
                             "scan_en opens would")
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


TAP_STATE = """\
  logic shifting = 1'b0;
  int tck_edges = 0;
  logic [{tdi_top}:0] tdi_pattern = {tdi_bits}'h{tdi_pattern:x};
  logic [3:0] ir_captured;
  logic [{top}:0] probe_before;
  logic [{top}:0] probe_after;
  logic [{top}:0] probe_reloaded;

  always @(posedge tck) if (shifting) tck_edges++;
  always @(negedge tck) if (shifting) tdi = tdi_pattern[tck_edges];

"""


def tap_load_lines():
    """Bench lines that reset the TAP and load SCAN_CFG with the RAM bypass set, in the order of scan entry."""
    return [
        "    // Reset the TAP, then load SCAN_CFG and leave the TAP in Run-Test/Idle",
        "    scan_en = 1'b0;",
        "    scan_mode = 1'b0;",
        "    tms = 1'b1;",
        "    tdi = 1'b0;",
        "    trst_n = 1'b0;",
        f"    #{2 * TAP_RESET_NS};",
        "    @(negedge tck);",
        "    trst_n = 1'b1;",
        "    tap_step(1'b0, 1'b0, tdo_seen);",
        f"    tap_instruction(4'b{IR_SCAN_CFG:04b}, ir_captured);",
        "",
        "    // Write the bypass bit with the probe's last bit, then read it back",
        f"    tap_data({PROBE_BITS}'h{PROBE:x}, probe_before);",
        f"    tap_data({PROBE_BITS}'h{PROBE:x}, probe_before);",
        "    $display(\"TAP before shift: ir capture %b, probe %b\", ir_captured, probe_before);",
        "",
        "    // Enter scan with tms low, tdi on its pattern and tck running",
        "    scan_mode = 1'b1;",
        "    scan_en = 1'b1;",
        "    @(negedge tck);",
        "    tms = 1'b0;",
        "    tdi = tdi_pattern[0];",
        "    shifting = 1'b1;",
    ]


def tap_read_lines():
    """Bench lines that leave shift and read back the selected data register, then reload the instruction and read
    SCAN_CFG."""
    return [
        "",
        "    // Leave shift, then read the TAP back",
        "    shifting = 1'b0;",
        "    $display(\"TAP tck edges in shift %0d\", tck_edges);",
        "    scan_en = 1'b0;",
        "    repeat (2) @(posedge tck);",
        f"    tap_data({PROBE_BITS}'h{PROBE:x}, probe_after);",
        "    $display(\"TAP after shift: probe %b\", probe_after);",
        f"    tap_instruction(4'b{IR_SCAN_CFG:04b}, ir_captured);",
        f"    tap_data({PROBE_BITS}'h{PROBE:x}, probe_reloaded);",
        "    $display(\"TAP after shift and reload: ir capture %b, probe %b\", ir_captured, probe_reloaded);",
    ]


def registers_named(netlist, top, prefixes):
    """Bench paths of the data pins of the registers of the top module whose names start with the prefixes."""
    body = module_text(netlist, top)
    pins = []
    for prefix in prefixes:
        names = re.findall(rf"^\s*\w*(?:DFF|SDF)\w*\s+\\({re.escape(prefix)}\S*)\s+\(", body, re.MULTILINE)
        if not names:
            raise SystemExit(f"scan_shift_sim: --load-in-shift {prefix} matches no register of {top}")
        many = len(names) > 1
        print(f"scan_shift_sim: bad input, {len(names)} register{'s' if many else ''} {prefix}* "
              f"take{'' if many else 's'} tdi in shift")
        pins += [f"dut.\\{name} .D" for name in names]
    return pins


def probe_reading(bits):
    """Length and captured value of the data register that a probe of the bench passed through, from the probe's
    bits as printed, or None where no length fits."""
    if len(bits) != PROBE_BITS or re.search(r"[^01]", bits):
        return None
    out = bits[::-1]
    sent = f"{PROBE:0{PROBE_BITS}b}"[::-1]
    for length in range(1, PROBE_BITS - 8):
        if out[length:] == sent[:PROBE_BITS - length]:
            return length, int(out[:length][::-1], 2)
    return None


def judge_tap(output, cycles):
    """Failures of the TAP reads around the shift: SCAN_CFG must read back with the bypass set before and after, and
    the instruction must still select SCAN_CFG after."""
    edges = re.search(r"^TAP tck edges in shift (\d+)$", output, re.MULTILINE)
    least = int(cycles * SHIFT_PERIOD_NS / clock_periods.TCK_PERIOD_NS) - 1
    if not edges:
        return ["the bench did not count the tck edges in shift"]
    print(f"scan_shift_sim: TAP saw {edges.group(1)} tck edges in shift")
    if int(edges.group(1)) < least:
        return [f"tck rose {edges.group(1)} times in shift, not at least {least}"]
    reads = {
        "before shift": re.search(r"^TAP before shift: ir capture (\S+), probe (\S+)$", output, re.MULTILINE),
        "after shift": re.search(r"^TAP after shift: probe (\S+)$", output, re.MULTILINE),
        "after reloading the instruction": re.search(r"^TAP after shift and reload: ir capture (\S+), probe (\S+)$",
                                                     output, re.MULTILINE),
    }
    if not all(reads.values()):
        return ["the bench printed no complete TAP reads"]
    failures = []
    for when in ("before shift", "after reloading the instruction"):
        captured = reads[when].group(1)
        if captured != f"{IR_CAPTURE:04b}":
            failures.append(f"Capture-IR loaded {captured} {when}, not {IR_CAPTURE:04b}")

    # Name each read by the length and capture of the register that the probe passed through
    readings = {}
    for when, match in reads.items():
        readings[when] = probe_reading(match.group(match.lastindex))
        length, captured = readings[when] or (None, None)
        described = f"{length} bit{'s' if length > 1 else ''} capturing {captured:#x}" if length else "no length"
        print(f"scan_shift_sim: TAP {when}, data register of {described}")
    expected = (SCAN_CFG_BITS, RAM_BYPASS)
    if readings["before shift"] != expected:
        failures.append(f"SCAN_CFG did not load before shift: (length, capture) {readings['before shift']}, "
                        f"expected {expected}")
    if readings["after shift"] != expected:
        failures.append(f"the instruction or SCAN_CFG changed in shift: (length, capture) {readings['after shift']}, "
                        f"not SCAN_CFG's {expected}")
    if readings["after reloading the instruction"] != expected:
        reading = readings["after reloading the instruction"]
        failures.append(f"SCAN_CFG reads {reading[1] if reading else 'no value'} after shift, not the "
                        f"{RAM_BYPASS} loaded before it")
    return failures


def write_bench(path, top, ports, chains, holds, cycles, patterns, scopes, core_period_ns, tap=False,
                loading=()):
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
    if tap:
        missing = [name for name in TAP_PORTS if name not in ports]
        if missing:
            raise SystemExit(f"scan_shift_sim: {top} has no TAP port {', '.join(missing)}")
        lines.append("  logic tdo_seen;")
        tdi_bits = int(cycles * SHIFT_PERIOD_NS / clock_periods.TCK_PERIOD_NS) + 2
        tdi_pattern = random.Random(TDI_SEED).getrandbits(tdi_bits)
        state = TAP_STATE.format(top=PROBE_BITS - 1, tdi_top=tdi_bits - 1, tdi_bits=tdi_bits, tdi_pattern=tdi_pattern)
        lines.append(state + top_bench.tap_tasks(PROBE_BITS, capture=True))
        lines.append(clock_periods.clock_block("tck", clock_periods.TCK_PERIOD_NS))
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
        if name in clocks or name == "scan_in" or tap and name in TAP_PORTS + ("scan_en", "scan_mode"):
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
    lines.append("  initial begin")
    if tap:
        lines += tap_load_lines()
    lines += [f"    force {pin} = tdi;" for pin in loading]
    lines += [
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
    lines.append("    end")
    lines += [f"    release {pin};" for pin in loading]
    if tap:
        lines += tap_read_lines()
    lines += [
        f"    for (int c = 0; c < {count}; c++)",
        "      $display(\"SCAN chain %0d length %0d checked %0d mismatches %0d unknown %0d\", c, length[c], checked[c],"
        " mismatches[c], unknown[c]);",
    ]
    simulation.write_bench(path, lines, "SCAN done")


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
    if args.load_in_shift and not args.tap:
        raise SystemExit("scan_shift_sim: --load-in-shift is a bad input of --tap alone")
    loading = registers_named(args.netlist[0], args.top, args.load_in_shift)
    write_bench(work / "scan_shift_tb.sv", args.top, ports, chains, holds, cycles, patterns, scopes, core_period_ns,
                args.tap, loading)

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
    summary = r"SCAN chain (\d+) length (\d+) checked (\d+) mismatches (\d+) unknown (\d+)"
    results = {int(index): [int(value) for value in values]
               for index, *values in simulation.result_lines(result.stdout, summary)}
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
    if args.tap and "SCAN done" in result.stdout:
        failures += judge_tap(result.stdout, cycles)
    if test_cycles >= CYCLE_LIMIT:
        failures.append(f"load and unload take {test_cycles} cycles, not under {CYCLE_LIMIT}")

    if failures:
        return simulation.fail("scan_shift_sim", failures, result, "SCAN done")
    held = (f", SCAN_CFG and its instruction held through shift with tck at {clock_periods.TCK_PERIOD_NS:g} ns "
            "and tdi moving" if args.tap else "")
    print(f"scan_shift_sim: PASS, {len(chains)} chains, {cycles} cycles shifted at {SHIFT_PERIOD_NS} ns, "
          f"exception windows at core_clk {core_period_ns:g} ns{held}")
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
