#!/usr/bin/env python3
"""MBIST runs with faults planted in the macro models"""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_periods  # noqa: E402
import kit_models  # noqa: E402
from lanes_build import PACKAGE, QUICK_BUILD, ROOT, run, source_files, verdict, verilate  # noqa: E402

WRAPPER = "tb/hge_tb_faults.sv"
TOP = "hge_tb_faults"
CASES = ("fixed", "coupled", "seeded", "clean")

RESULT = re.compile(r"^fault case (\w+): TAP running (\d) done (\d) fail ([0-9a-f]+), AHB running (\d) done (\d) "
                    r"fail ([0-9a-f]+), expected fail ([0-9a-f]+)$", re.MULTILINE)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, nargs="+", default=[13, 14])
    parser.add_argument("--work", default="build/checks/mbist_faults")
    parser.add_argument("--design", default="design.json", help="design description with the bench's files")
    parser.add_argument("--package", default=PACKAGE, help="package of the part, as the description lists it")
    parser.add_argument("--part", help="part that the bench must say it runs, where it names one")
    parser.add_argument("--cells", help="folder of the kit's cell models")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"))
    parser.add_argument("--extra-fault", action="store_true",
                        help="plant one fault that the bench leaves out of its list, which must fail every run")
    clock_periods.add_argument(parser)
    return parser.parse_args()


def judge(output, name, log, period_ns, part=None):
    """Failures of one run: its verdict, and every case read exactly as expected through both ports"""
    failures = []
    problem = verdict(output, name, log, period_ns, part)
    if problem:
        failures.append(problem)
    results = {match[0]: match[1:] for match in RESULT.findall(output)}
    for case in CASES:
        if case not in results:
            failures.append(f"the {name} run printed no result of case {case}, see {log}")
            continue
        tap_running, tap_done, tap_fail, ahb_running, ahb_done, ahb_fail, expected = results[case]
        print(f"  {name:10s} {case:8s} TAP {tap_fail}  AHB {ahb_fail}  expected {expected}  "
              f"done {tap_done}{ahb_done}", flush=True)
        if (tap_running, tap_done, ahb_running, ahb_done) != ("0", "1", "0", "1"):
            failures.append(f"the {name} run's case {case} did not end done and idle through both ports")
        if not tap_fail == ahb_fail == expected:
            failures.append(f"the {name} run's case {case} read {tap_fail} and {ahb_fail}, expected {expected}")
    return failures


def main():
    args = parse_arguments()
    period_ns = clock_periods.core_from(args)
    folder = (ROOT / args.work).resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    # Build the bench with the planter around it
    cell_files = [str(path) for path in kit_models.prepare(folder / "cells", args.cells)
                  if path.name.startswith("asap7sc7p5t_SEQ_RVT")]
    if not cell_files:
        print("mbist_fault_runs: FAIL, no sequential cell models in the kit")
        return 1
    _, files = source_files(args.design, ROOT / args.package, args.package)
    print(f"mbist_fault_runs: building {TOP} in {folder}, to run at core_clk {period_ns:g} ns", flush=True)
    program, problem = verilate(args, folder, TOP, [*cell_files, *files, str(ROOT / WRAPPER)], QUICK_BUILD)
    if problem:
        print(f"mbist_fault_runs: FAIL, {problem}")
        return 1

    # Run each seed, every case judged on its own
    failed = 0
    for seed in args.seeds:
        name = f"seed {seed}"
        plusargs = ["+test=faults", f"+seed={seed}"] + (["+extra_fault"] if args.extra_fault else [])
        output, problem = run(program, folder, f"seed_{seed}", plusargs, period_ns)
        failures = [problem] if problem else judge(output, name, folder / f"seed_{seed}.log", period_ns, args.part)
        for failure in failures:
            print(f"mbist_fault_runs: {failure}")
        failed += bool(failures)

    if failed:
        print(f"mbist_fault_runs: FAIL, {failed} of {len(args.seeds)} runs")
        return 1
    print(f"mbist_fault_runs: PASS, {len(args.seeds)} runs of {len(CASES)} cases, every fail vector exact through "
          f"the TAP and AHB, core_clk at {period_ns:g} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("mbist_fault_runs: FAIL")
            sys.exit(1)
        raise
