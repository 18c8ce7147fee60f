#!/usr/bin/env python3
"""Flat timing of the top with its four slices"""

import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/flat_timing.tcl"
MODES = ["func", "shift", "capture", "mbist"]
CORNERS = ["SS", "FF"]
RUN_MINUTES = 40


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-name", default="hge_top", help="module of the top")
    parser.add_argument("--slice-name", default="hge_slice", help="module of the slice")
    parser.add_argument("--bank-macro", default="fakeram_256x64", help="macro of the slice's table banks")
    parser.add_argument("--slice-run", help="sign-off output of the slice; default the newest one of the slice's "
                                            "final DEF")
    parser.add_argument("--top-run", help="sign-off output of the top; default the newest one of --top-layout")
    parser.add_argument("--top-layout",
                        help="final DEF of the top, as its sign-off configuration names it, whose newest run is taken; "
                             "default build/TOP/final/TOP.def")
    parser.add_argument("--slice-netlist", help="final netlist of the slice, in place of the run's")
    parser.add_argument("--top-netlist", help="final netlist of the top, in place of the run's")
    parser.add_argument("--slice-spef", action="append", default=[], help="CORNER=FILE in place of the run's")
    parser.add_argument("--top-spef", action="append", default=[], help="CORNER=FILE in place of the run's")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--sdc-dir", default="constraints/hge_top")
    parser.add_argument("--slice-sdc-dir", default="constraints/hge_slice",
                        help="the slice's own SDC of each mode, whose case analysis is set on every slice copy")
    parser.add_argument("--work", default="build/checks/flat_timing")
    parser.add_argument("--timer", default=os.environ.get("CHECKS_TIMER", "sta -no_splash -threads 2 -exit"),
                        help="command that runs a Tcl script on OpenSTA's commands")
    return parser.parse_args()


def newest_run(level, corners, layout=None):
    """The newest finished sign-off output of the level's final layout, with its netlist and parasitics."""
    layout = layout or f"build/{level}/final/{level}.def"
    if not (ROOT / layout).is_file():
        raise SystemExit(f"flat_timing: no final layout {layout}")
    digest = hashlib.sha256((ROOT / layout).read_bytes()).hexdigest()

    # Take only a run whose report names this very layout, so that a run still being written or one of an
    # older layout is never read
    found = []
    for path in glob.glob(str(ROOT / "build/signoff/*/report.json")):
        run = Path(path).parent
        try:
            inputs = json.loads(Path(path).read_text()).get("inputs", {})
        except (OSError, ValueError):
            continue
        if inputs.get(layout) == digest and (run / "layout/final.v").is_file() and \
                all((run / "parasitics" / f"{corner}.spef").is_file() for corner in corners):
            found.append(run)
    if not found:
        raise SystemExit(f"flat_timing: no finished sign-off output under build/signoff/ has read {layout} "
                         f"and extracted it at {', '.join(corners)}")
    return max(found, key=lambda path: (path / "report.json").stat().st_mtime)


def corner_files(given, run, corners, what):
    files = {}
    for entry in given:
        corner, _, path = entry.partition("=")
        files[corner] = Path(path).resolve()
    for corner in corners:
        if corner not in files:
            if run is None:
                raise SystemExit(f"flat_timing: no {what} parasitics for {corner}")
            files[corner] = run / "parasitics" / f"{corner}.spef"
    return files


def liberty(corner, bank_macro):
    return kit_models.liberty_files(corner, "flat_timing", (bank_macro, "fakeregfile_64x64"))


def run_session(args, mode, corner, inputs, work):
    log = work / f"{mode}_{corner}.log"
    environment = os.environ | {
        "FLAT_LIBERTY": " ".join(str(path) for path in inputs["liberty"][corner]),
        "FLAT_TOP_NETLIST": str(inputs["top_netlist"]),
        "FLAT_SLICE_NETLIST": str(inputs["slice_netlist"]),
        "FLAT_TOP_SPEF": str(inputs["top_spef"][corner]),
        "FLAT_SLICE_SPEF": str(inputs["slice_spef"][corner]),
        "FLAT_SDC": str(inputs["sdc"][mode]),
        "FLAT_SLICE_SDC": str(inputs["slice_sdc"][mode]),
        "FLAT_ROOT": str(ROOT),
        "FLAT_TOP": args.top_name,
        "FLAT_BANK_MACRO": args.bank_macro,
    }
    command = shlex.split(args.timer) + [str(SCRIPT)]
    try:
        done = subprocess.run(command, cwd=work, env=environment, capture_output=True, text=True,
                              timeout=RUN_MINUTES * 60)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(str(error))
        return None, [f"the timer did not finish: {error}"]
    output = done.stdout + done.stderr
    log.write_text(output)
    return judge(output, done.returncode, log)


def judge(output, returncode, log):
    """Figures of one session, and what failed."""
    failures = []
    figures = {}
    if returncode != 0 or "FLAT done" not in output:
        error = re.search(r"^(Error|\[ERROR[^\]]*\]).*$", output, re.MULTILINE)
        failures.append(f"the session stopped (exit {returncode})" + (f": {error.group(0)}" if error else "")
                        + f", see {log}")
        return figures, failures

    # Check that the slice's own case analysis was set
    if not re.search(r"^FLAT slice case \S+ \S+$", output, re.MULTILINE):
        failures.append(f"no case analysis of the slice's SDC was set, see {log}")

    # Count unannotated drivers of loaded nets
    annotation = re.search(r"Found (\d+) unannotated drivers", output)
    partial = re.search(r"Found (\d+) partially unannotated drivers", output)
    counted = re.search(r"^FLAT unannotated loaded (\d+) unloaded (\d+)$", output, re.MULTILINE)
    if not annotation or not partial or not counted:
        failures.append(f"no parasitic annotation report, see {log}")
    elif int(counted.group(1)) + int(counted.group(2)) != int(annotation.group(1)) + int(partial.group(1)):
        failures.append(f"{counted.group(1)} and {counted.group(2)} drivers sorted of {annotation.group(1)} and "
                        f"{partial.group(1)} reported, see {log}")
    else:
        figures["unannotated"] = int(counted.group(1))
        if figures["unannotated"]:
            names = re.findall(r"^FLAT unannotated (\S+)$", output, re.MULTILINE)
            failures.append(f"{counted.group(1)} drivers of loaded nets have no or partial parasitics, "
                            f"such as {', '.join(names[:3])}")

    # Read worst setup and hold slack and their totals
    lines = {}
    for kind, side, text in re.findall(r"^(worst slack|tns) (max|min) (\S+)$", output, re.MULTILINE):
        lines[(kind, side)] = text
    names = {("worst slack", "max"): "setup", ("worst slack", "min"): "hold", ("tns", "max"): "setup_tns",
             ("tns", "min"): "hold_tns"}
    if set(lines) != set(names):
        failures.append(f"the slack report is not complete, see {log}")
        return figures, failures
    for key, text in lines.items():
        name = names[key]
        try:
            value = float(text)
        except ValueError:
            failures.append(f"{name} reads '{text}', see {log}")
            continue
        if value in (float("inf"), float("-inf")):
            failures.append(f"{name} reads {text}, so no path was timed")
            continue
        figures[name] = value
    for name in ("setup", "hold"):
        if figures.get(name, 0.0) < 0:
            failures.append(f"{name} slack {figures[name]:.1f} ps")
    return figures, failures


def main():
    args = parse_arguments()
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Find the inputs
    slice_run = Path(args.slice_run).resolve() if args.slice_run else None
    top_run = Path(args.top_run).resolve() if args.top_run else None
    if not (args.slice_netlist and len(args.slice_spef) >= len(args.corners)) and slice_run is None:
        slice_run = newest_run(args.slice_name, args.corners)
    if not (args.top_netlist and len(args.top_spef) >= len(args.corners)) and top_run is None:
        top_run = newest_run(args.top_name, args.corners, args.top_layout)
    inputs = {
        "slice_netlist": Path(args.slice_netlist).resolve() if args.slice_netlist else slice_run / "layout/final.v",
        "top_netlist": Path(args.top_netlist).resolve() if args.top_netlist else top_run / "layout/final.v",
        "slice_spef": corner_files(args.slice_spef, slice_run, args.corners, "slice"),
        "top_spef": corner_files(args.top_spef, top_run, args.corners, "top"),
        "sdc": {mode: ROOT / args.sdc_dir / f"{mode}.sdc" for mode in args.modes},
        "slice_sdc": {mode: ROOT / args.slice_sdc_dir / f"{mode}.sdc" for mode in args.modes},
        "liberty": {corner: liberty(corner, args.bank_macro) for corner in args.corners},
    }
    needed = [inputs["slice_netlist"], inputs["top_netlist"], *inputs["slice_spef"].values(),
              *inputs["top_spef"].values(), *inputs["sdc"].values(), *inputs["slice_sdc"].values()]
    needed += [path for files in inputs["liberty"].values() for path in files]
    missing = [str(path) for path in needed if not Path(path).is_file()]
    if missing:
        print(f"flat_timing: FAIL, missing {', '.join(missing)}")
        return 1
    print(f"flat_timing: slice {inputs['slice_netlist']}, top {inputs['top_netlist']}")
    for corner in args.corners:
        print(f"flat_timing: {corner} parasitics {inputs['top_spef'][corner]} and {inputs['slice_spef'][corner]}")

    # Time every mode at every corner, one session each
    results = []
    for mode in args.modes:
        for corner in args.corners:
            print(f"flat_timing: {mode} at {corner}, log in {work / f'{mode}_{corner}.log'}", flush=True)
            figures, failures = run_session(args, mode, corner, inputs, work)
            for failure in failures:
                print(f"flat_timing: {mode} {corner}: {failure}", flush=True)
            results.append((mode, corner, figures, failures))

    # Print the summary in ps
    def shown(figures, name):
        return f"{figures[name]:.{0 if name == 'unannotated' else 1}f}" if name in figures else "-"

    print(f"  {'mode':8s} {'corner':6s} {'setup WNS':>10s} {'setup TNS':>10s} {'hold WNS':>10s} {'hold TNS':>10s} "
          f"{'unannotated':>11s}  result")
    for mode, corner, figures, failures in results:
        print(f"  {mode:8s} {corner:6s} {shown(figures, 'setup'):>10s} {shown(figures, 'setup_tns'):>10s} "
              f"{shown(figures, 'hold'):>10s} {shown(figures, 'hold_tns'):>10s} {shown(figures, 'unannotated'):>11s}  "
              f"{'FAIL' if failures else 'pass'}")
    failed = sum(1 for result in results if result[3])
    if failed:
        print(f"flat_timing: FAIL, {failed} of {len(results)} sessions")
        return 1
    print(f"flat_timing: PASS, {len(results)} sessions with no negative slack")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("flat_timing: FAIL")
            sys.exit(1)
        raise
