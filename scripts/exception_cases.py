#!/usr/bin/env python3
"""Timing exception assertions on good and bad port activity"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_periods  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CHECKER = ROOT / "tb/hge_tb_exceptions.sv"
BENCH = ROOT / "tests/cases/checks/exceptions/exceptions_tb.sv"
RUN_SECONDS = 300

# Each bad case must fail on its own assertion and on no other
CASES = {
    "good": None,
    "scan_in_fast": "scan_in_held",
    "scan_out_fast": "scan_out_held",
    "core_reset_fast": "core_reset_held",
    "fabric_reset_fast": "fabric_reset_held",
    "bypass_in_flight": "bypass_held",
}
LABELS = [label for label in CASES.values() if label]
SUMMARY = re.compile(r"^EXCEPTIONS \S+: (scan ports|resets|RAM bypass) checked at (\d+) (?:core_clk edges|changes|"
                     r"core_clk and (\d+) fabric_clk edges)", re.MULTILINE)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/exceptions/cases")
    parser.add_argument("--cases", nargs="+", default=list(CASES), choices=list(CASES))
    parser.add_argument("--simulator", default=os.environ.get("CHECKS_SIMULATOR"),
                        help="command with {files}, {top} and {seed}")
    clock_periods.add_argument(parser)
    return parser.parse_args()


def judge(name, expected, output, returncode, period_ns):
    failures = []
    started = re.search(rf"^case {re.escape(name)} at core_clk ([\d.]+) ns$", output, re.MULTILINE)
    if not started:
        return [f"the bench did not start (exit {returncode})"]
    if abs(float(started.group(1)) - period_ns) > 5e-4:
        failures.append(f"the bench ran core_clk at {started.group(1)} ns, not {period_ns:g} ns")
    found = {label for label in LABELS if f"{label}:" in output}
    if expected is None:
        if returncode != 0 or found:
            failures.append(f"a good input failed (exit {returncode}), on {', '.join(sorted(found)) or 'no assertion'}")
        if f"case {name} done" not in output:
            failures.append("the bench did not finish")
        counts = SUMMARY.findall(output)
        if len(counts) != 3 or any(int(edges) == 0 or (third and int(third) == 0) for _, edges, third in counts):
            failures.append("the summary does not show every assertion checked")
    else:
        if returncode == 0:
            failures.append("a bad input passed")
        if expected not in found:
            failures.append(f"{expected} did not fire")
        if found - {expected}:
            failures.append(f"{', '.join(sorted(found - {expected}))} fired as well")
    return failures


def main():
    args = parse_arguments()
    if not args.simulator:
        print("exception_cases: FAIL, no simulator command given (--simulator or CHECKS_SIMULATOR)")
        return 1
    period_ns = clock_periods.core_from(args)
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    print(f"exception_cases: core_clk at {period_ns:g} ns, windows in its periods", flush=True)

    # Run each case in its own simulation
    failed = 0
    for name in args.cases:
        expected = CASES[name]
        files = work / f"{name}.f"
        files.write_text(f"+define+HGE_CORE_PERIOD_NS={period_ns:g}\n{CHECKER}\n{BENCH}\n+case={name}\n")
        log = work / f"{name}.log"
        print(f"exception_cases: {name}, log in {log}", flush=True)
        command = [word.format(files=files, top="exceptions_tb", seed=1) for word in shlex.split(args.simulator)]
        try:
            done = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=RUN_SECONDS)
        except (OSError, subprocess.TimeoutExpired) as error:
            log.write_text(str(error))
            print(f"exception_cases: {name}: the simulator did not finish: {error}")
            failed += 1
            continue
        output = done.stdout + done.stderr
        log.write_text(output)
        failures = judge(name, expected, output, done.returncode, period_ns)
        for failure in failures:
            print(f"exception_cases: {name}: {failure}")
        wanted = "pass" if expected is None else f"fail on {expected}"
        print(f"  {name:18s} {'FAIL' if failures else 'ok'}, must {wanted}")
        failed += bool(failures)

    if failed:
        print(f"exception_cases: FAIL, {failed} of {len(args.cases)} cases")
        return 1
    print(f"exception_cases: PASS, {len(args.cases)} cases at core_clk {period_ns:g} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
