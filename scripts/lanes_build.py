#!/usr/bin/env python3
"""Bench builds at other LANES"""

import argparse
import glob
import json
import math
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_periods  # noqa: E402
import kit_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = "rtl/pkg/hge_pkg.sv"
LANES_LINE = re.compile(r"^(\s*localparam\s+int\s+LANES\s*=\s*)\d+(\s*;)", re.MULTILINE)
LATENCY_LIMIT = 24
HASHED_SAMPLES = 256
RUN_MINUTES = 30
# The bench's test sequence compiles to one C++ function of about half a million lines, which the compiler takes
# over half an hour to optimize. Build it unoptimized, since the runs are short and their figures count cycles.
QUICK_BUILD = ("-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")
PERIOD_LINE = re.compile(r"^test \S+, seed \d+, core_clk ([\d.]+) ns(?:, (\w+) part with cases from \S+)?$",
                         re.MULTILINE)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="+", default=[4, 5, 6, 7, 8])
    parser.add_argument("--work", default="build/checks/lanes", help="build folder, one subfolder for each LANES")
    parser.add_argument("--design", default="design.json", help="design description with the bench's files")
    parser.add_argument("--package", default=PACKAGE, help="package whose LANES is changed")
    parser.add_argument("--part", help="part that the bench must say it runs, where it names one")
    parser.add_argument("--cells", help="folder of the kit's cell models")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs of each build")
    parser.add_argument("--parallel", type=int, default=5, help="builds side by side")
    parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
    clock_periods.add_argument(parser)
    return parser.parse_args()


def source_files(design, package_copy, package=PACKAGE):
    """The design's and the bench's files, in their order, with the part's package replaced by its copy."""
    if not (ROOT / design).is_file():
        raise SystemExit(f"lanes_build: the design description {design} is missing")
    description = json.loads((ROOT / design).read_text())
    bench = description["bench"]
    files = []
    for pattern in description["files"] + bench["files"]:
        found = sorted(glob.glob(str(ROOT / pattern)))
        if not found:
            raise SystemExit(f"lanes_build: {pattern} in {design} matches no file")
        files += [path for path in found if path not in files]
    if str(ROOT / package) not in files:
        raise SystemExit(f"lanes_build: {design} does not list {package}")
    files[files.index(str(ROOT / package))] = str(package_copy)
    return bench["top"], files


def write_package(source, target, lanes, package=PACKAGE):
    text, count = LANES_LINE.subn(rf"\g<1>{lanes}\g<2>", source.read_text())
    if count != 1:
        raise SystemExit(f"lanes_build: {source} holds {count} LANES declarations, expected one")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(f"// Copy of {package} with LANES = {lanes}, written by scripts/lanes_build.py\n" + text)


def build(args, lanes, folder, cell_files):
    package_copy = folder / Path(args.package).name
    write_package(ROOT / args.package, package_copy, lanes, args.package)
    top, files = source_files(args.design, package_copy, args.package)
    return verilate(args, folder, top, [*cell_files, *files], QUICK_BUILD)


def verilate(args, folder, top, files, options=()):
    """Build a bench into folder/obj/bench, or give the reason why not."""
    command = [args.verilator, "--binary", "--timing", "-j", str(args.jobs), "--top-module", top,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", *options,
               "--Mdir", str(folder / "obj"), "-o", "bench", *files]
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    log = folder / "build.log"
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_MINUTES * 60,
                              env=os.environ | {"MAKEFLAGS": f"-j{args.jobs}"})
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(str(error))
        return None, f"the build did not finish: {error}"
    log.write_text(done.stdout + done.stderr)
    program = folder / "obj" / "bench"
    if done.returncode != 0 or not program.exists():
        first = re.search(r"^%Error.*$", done.stdout + done.stderr, re.MULTILINE)
        return None, f"the build failed ({first.group(0) if first else 'exit ' + str(done.returncode)}), see {log}"
    return program, None


def run(program, folder, name, plusargs, period_ns):
    log = folder / f"{name}.log"
    try:
        done = subprocess.run([str(program), *plusargs, f"+period_ns={period_ns:g}"], cwd=ROOT, capture_output=True,
                              text=True, timeout=RUN_MINUTES * 60)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(str(error))
        return None, f"the {name} run did not finish: {error}"
    output = done.stdout + done.stderr
    log.write_text(output)
    return output, None


def verdict(output, name, log, period_ns, part=None):
    """The bench's last verdict line, or a failure text. A run must also say that it ran at the core period, and
    of the part where its line names one."""
    lines = re.findall(r"^BENCH (PASS|FAIL.*)$", output, re.MULTILINE)
    if not lines:
        return f"the {name} run gave no verdict, see {log}"
    if lines[-1] != "PASS":
        errors = re.findall(r"^ERROR.*$", output, re.MULTILINE)
        return f"the {name} run ended BENCH {lines[-1]}" + (f" ({errors[0]})" if errors else "") + f", see {log}"
    lines = PERIOD_LINE.findall(output)
    periods = [period for period, _ in lines]
    if not periods or any(abs(float(period) - period_ns) > 5e-4 for period in periods):
        return f"the {name} run gave core_clk {', '.join(periods) or 'no period'}, not {period_ns:g} ns, see {log}"
    others = sorted({named for _, named in lines if named and part and named != part})
    if others:
        return f"the {name} run built the {', '.join(others)} part, not the {part} part, see {log}"
    return None


def check(args, lanes, cell_files):
    folder = (ROOT / args.work / str(lanes)).resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    failures = []
    result = {"lanes": lanes, "cycles": None, "expected": HASHED_SAMPLES * 32 // lanes, "latency": None}

    # Build the bench against the changed package
    print(f"lanes_build: LANES = {lanes}, building in {folder}", flush=True)
    program, problem = build(args, lanes, folder, cell_files)
    if problem:
        return result, [problem]

    # Measure the rate of hashed cells with even x and y
    print(f"lanes_build: LANES = {lanes}, hashed run", flush=True)
    output, problem = run(program, folder, "hashed", ["+test=hashed", "+seed=2"], args.core_period_ns)
    if problem:
        failures.append(problem)
    else:
        match = re.search(r"^(\d+) hashed samples took (\d+) cycles, (\d+) at LANES/32", output, re.MULTILINE)
        if not match or int(match.group(1)) != HASHED_SAMPLES:
            failures.append(f"the hashed run printed no rate, see {folder / 'hashed.log'}")
        else:
            result["cycles"] = int(match.group(2))
            if int(match.group(3)) != result["expected"]:
                failures.append(f"the bench expects {match.group(3)} cycles, not {result['expected']}")

            # Where 32 is no multiple of LANES, a window of whole cycles lies within one cycle of the exact rate
            exact = Fraction(HASHED_SAMPLES * 32, lanes)
            if not math.floor(exact) <= result["cycles"] <= math.ceil(exact):
                failures.append(f"{HASHED_SAMPLES} hashed samples took {result['cycles']} cycles, "
                                f"not {float(exact):.2f} as at LANES/32")
        problem = verdict(output, "hashed", folder / "hashed.log", args.core_period_ns, args.part)
        if problem:
            failures.append(problem)

    # Measure latency in the workload run
    print(f"lanes_build: LANES = {lanes}, workload run", flush=True)
    output, problem = run(program, folder, "workload", ["+test=workload", "+seed=1"], args.core_period_ns)
    if problem:
        failures.append(problem)
    else:
        match = re.search(r"^FIGURE latency_cycles (\d+)$", output, re.MULTILINE)
        if not match:
            failures.append(f"the workload run printed no latency, see {folder / 'workload.log'}")
        else:
            result["latency"] = int(match.group(1))
            if result["latency"] > LATENCY_LIMIT:
                failures.append(f"latency {result['latency']} cycles is over {LATENCY_LIMIT}")
        problem = verdict(output, "workload", folder / "workload.log", args.core_period_ns, args.part)
        if problem:
            failures.append(problem)
    return result, failures


def main():
    args = parse_arguments()
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not shutil.which(args.verilator):
        print(f"lanes_build: FAIL, {args.verilator} is not installed")
        return 1
    args.core_period_ns = clock_periods.core_from(args)
    unplanned = [lanes for lanes in args.lanes if not 4 <= lanes <= 8]
    if unplanned:
        print(f"lanes_build: FAIL, LANES {unplanned} lie outside 4 to 8")
        return 1

    # The RTL instantiates the kit's clock gate, so its model comes from the kit
    cell_files = [str(path) for path in kit_models.prepare(work / "cells", args.cells)
                  if path.name.startswith("asap7sc7p5t_SEQ_RVT")]
    if not cell_files:
        print("lanes_build: FAIL, no sequential cell models in the kit")
        return 1

    # Build the LANES values side by side, each with its own compile jobs
    with ThreadPoolExecutor(max_workers=args.parallel) as pool:
        results = list(pool.map(lambda lanes: check(args, lanes, cell_files), args.lanes))
    failed = 0
    for lanes, (result, failures) in zip(args.lanes, results):
        for failure in failures:
            print(f"lanes_build: LANES = {lanes}: {failure}", flush=True)
        failed += bool(failures)

    # Print the summary
    print(f"  {'LANES':>5s}  {'LANES/32':>8s}  {'measured':>8s}  {'cycles':>6s}  {'exact':>7s}  {'latency':>7s}  result")
    for result, failures in results:
        cycles = result["cycles"]
        rate = f"{HASHED_SAMPLES / cycles:.4f}" if cycles else "-"
        latency = str(result["latency"]) if result["latency"] is not None else "-"
        print(f"  {result['lanes']:5d}  {result['lanes'] / 32:8.4f}  {rate:>8s}  {cycles if cycles else '-':>6}  "
              f"{HASHED_SAMPLES * 32 / result['lanes']:7.2f}  {latency:>7s}  {'FAIL' if failures else 'pass'}")
    if failed:
        print(f"lanes_build: FAIL, {failed} of {len(results)} builds")
        return 1
    print(f"lanes_build: PASS, LANES {', '.join(str(lanes) for lanes in args.lanes)} reach LANES/32 "
          f"within {LATENCY_LIMIT} cycles, core_clk at {args.core_period_ns:g} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("lanes_build: FAIL")
            sys.exit(1)
        raise
