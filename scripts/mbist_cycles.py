#!/usr/bin/env python3
"""MBIST run length on the final netlists, in core_clk cycles"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_periods  # noqa: E402
import kit_models  # noqa: E402
import mbist_netlist_sim  # noqa: E402
import simulation  # noqa: E402
import top_bench  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# Registers whose outputs mark the run, by the RTL names that the netlist keeps as instance prefixes
PROBES = {"start": "u_control.mbist_start", "done": "u_mbist.done", "request": "u_control.u_tap.start_request"}

PROBE = """
  // count core_clk cycles from the start pulse to done
  int core_cycle = 0;
  int start_cycle = -1;
  bit done_seen = 1'b0;
  real request_ns = -1.0;
  always @(posedge tck) begin
    if (request_ns < 0.0 && {request} === 1'b1) request_ns = $realtime;
  end
  always @(posedge core_clk) begin
    core_cycle++;
    if (start_cycle < 0 && {start} === 1'b1) begin
      start_cycle = core_cycle;
      $display("CYCLES start pulse at %0.1f ns", $realtime);
    end
    if (!done_seen && start_cycle >= 0 && {done} === 1'b1) begin
      done_seen = 1'b1;
      $display("CYCLES request seen at %0.1f ns", request_ns);
      $display("CYCLES done at %0.1f ns, %0d cycles after the start pulse", $realtime, core_cycle - start_cycle);
    end
  end
"""


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default="build/hge_top/final/hge_top.v")
    parser.add_argument("--slice-netlist", default="build/hge_slice/final/hge_slice.v")
    parser.add_argument("--work", default="build/docs/mbist_cycles")
    top_bench.add_arguments(parser)
    parser.add_argument("--id", type=lambda text: int(text, 0), default=mbist_netlist_sim.ID_VALUE)
    parser.add_argument("--idcode", type=lambda text: int(text, 0), default=mbist_netlist_sim.IDCODE_VALUE)
    parser.add_argument("--identity", default=mbist_netlist_sim.IDENTITY)
    parser.add_argument("--models", nargs="*", default=[str(path) for path in mbist_netlist_sim.MODELS],
                        help="macro models")
    parser.add_argument("--seed", type=int, default=1)
    clock_periods.add_argument(parser)
    simulation.add_command_argument(parser)
    return parser.parse_args()


def probe_expression(netlist_text, prefix):
    """A reference to the register's true value in the netlist: its Q, or its QN inverted."""
    pattern = re.compile(rf"^\s*(\w+)\s+\\({re.escape(prefix)}\$\S*)\s+\((.*?)\);", re.MULTILINE | re.DOTALL)
    # Tie cells that the flow adds beside a register take its name with a suffix, so only storage cells count
    found = [match for match in pattern.findall(netlist_text) if kit_models.STORAGE_CELL.match(match[0])]
    if len(found) != 1:
        raise SystemExit(f"mbist_cycles: {len(found)} registers named {prefix} in the top netlist, expected one")
    master, name, pins = found[0]
    if re.search(r"\.Q\(", pins):
        return f"dut.\\{name} .Q"
    if re.search(r"\.QN\(", pins):
        return f"!dut.\\{name} .QN"
    raise SystemExit(f"mbist_cycles: {name} ({master}) has neither Q nor QN")


def main():
    args = parse_arguments()
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not args.simulator:
        print("mbist_cycles: FAIL, no simulator command given (--simulator or CHECKS_SIMULATOR)")
        return 1
    missing = [path for path in (args.top_netlist, args.slice_netlist) if not Path(path).is_file()]
    if missing:
        print(f"mbist_cycles: FAIL, missing {', '.join(missing)}")
        return 1

    # Write the MBIST bench with the probe in it
    core_period_ns = clock_periods.core_from(args)
    text = Path(args.top_netlist).read_text()
    expressions = {key: probe_expression(text, prefix) for key, prefix in PROBES.items()}
    bench = work / "mbist_netlist_tb.sv"
    mbist_netlist_sim.write_bench(bench, core_period_ns, top=args.top_name, table_address_bits=args.table_address_bits)
    source = bench.read_text()
    instance = f"  {args.top_name} dut (.*);"
    if instance not in source:
        raise SystemExit(f"mbist_cycles: the MBIST bench has no {args.top_name} instance line")
    bench.write_text(source.replace(instance, instance + "\n" + PROBE.format(**expressions)))
    cells = [str(path) for path in kit_models.prepare(work / "cells")]
    models = [str(Path(path).resolve()) for path in args.models]
    netlists = [str(Path(path).resolve()) for path in (args.top_netlist, args.slice_netlist)]
    (work / "files.f").write_text("\n".join(cells + models + netlists + [str(bench)]) + "\n")

    # Simulate
    print(f"mbist_cycles: {' '.join(netlists)} at core_clk {core_period_ns:g} ns, log in {work / 'sim.log'}", flush=True)
    try:
        result = simulation.run_command(args.simulator, work, "mbist_netlist_tb", args.seed,
                                        mbist_netlist_sim.SIM_MINUTES)
    except simulation.NotRun as error:
        print(f"mbist_cycles: FAIL, {error}")
        return 1
    output = result.stdout + result.stderr

    # Read the probe
    start = re.search(r"^CYCLES start pulse at ([\d.]+) ns$", output, re.MULTILINE)
    request = re.search(r"^CYCLES request seen at (-?[\d.]+) ns$", output, re.MULTILINE)
    done = re.search(r"^CYCLES done at ([\d.]+) ns, (\d+) cycles after the start pulse$", output, re.MULTILINE)
    failures = mbist_netlist_sim.judge(result.stdout, core_period_ns, identifiers=(args.id, args.idcode, args.identity))
    if result.returncode != 0:
        failures.insert(0, f"the simulator exited with {result.returncode}")
    if not start or not done or not request or float(request.group(1)) < 0:
        failures.append("the probe saw no start request, start pulse or done")
    if failures:
        for failure in failures:
            print(f"mbist_cycles: {failure}")
        print("mbist_cycles: FAIL")
        return 1
    request_ns = float(request.group(1)) - clock_periods.TCK_PERIOD_NS
    print(f"  start request rose by the tck edge at {request_ns:.1f} ns")
    print(f"  start pulse at {float(start.group(1)):.1f} ns, done at {float(done.group(1)):.1f} ns")
    print(f"mbist_cycles: PASS, {done.group(2)} core_clk cycles from the start pulse to done, "
          f"{float(done.group(1)) - request_ns:.1f} ns from the start request, core_clk at {core_period_ns:g} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("mbist_cycles: FAIL")
            sys.exit(1)
        raise
