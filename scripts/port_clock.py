#!/usr/bin/env python3
"""Clock insertion delay and skew at the port registers"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_models  # noqa: E402
from rst_table import list_table  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts/port_clock.tcl"
CORNERS = ["SS", "FF", "TT"]
RUN_MINUTES = 40

# Interfaces in the order of the integration notes, by port name
INTERFACES = [
    ("samples in", re.compile(r"smp_")),
    ("features out", re.compile(r"feat_")),
    ("table load", re.compile(r"tbl_")),
    ("AHB-Lite", re.compile(r"ahb_")),
    ("TAP", re.compile(r"(tms|tdi|tdo)$")),
    ("scan", re.compile(r"scan_(in|out)\[")),
    ("resets", re.compile(r"(core_rst_n|fabric_rst_n|trst_n)$")),
]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", default="build/signoff/hge_top_full",
                        help="sign-off output of the top, with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--slice-run", default="build/signoff/hge_slice_full", help="sign-off output of the slice")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--top-name", default="hge_top", help="module of the top")
    parser.add_argument("--bank-macro", default="fakeram_256x64", help="macro of the slice's table banks")
    parser.add_argument("--sdc", default="constraints/hge_top/func.sdc")
    parser.add_argument("--layout", required=True, help="words that name the layout, such as its commit")
    parser.add_argument("--work", default="build/docs/port_clock")
    parser.add_argument("--out", default="doc/generated/port_clock.rst")
    parser.add_argument("--timer", default=os.environ.get("CHECKS_TIMER", "sta -no_splash -threads 2 -exit"),
                        help="command that runs a Tcl script on OpenSTA's commands")
    return parser.parse_args()


def liberty(corner, bank_macro):
    return kit_models.liberty_files(corner, "port_clock", (bank_macro, "fakeregfile_64x64"))


def interface_of(port):
    for name, pattern in INTERFACES:
        if pattern.match(port):
            return name
    return None


def run_corner(args, corner, work):
    """Registers of one corner as {(interface, clock, pin): latency}, ports that reach none, and the annotation."""
    top = (ROOT / args.top_run).resolve()
    slice_run = (ROOT / args.slice_run).resolve()
    inputs = {
        "PORT_TOP_NETLIST": top / "layout/final.v",
        "PORT_SLICE_NETLIST": slice_run / "layout/final.v",
        "PORT_TOP_SPEF": top / "parasitics" / f"{corner}.spef",
        "PORT_SLICE_SPEF": slice_run / "parasitics" / f"{corner}.spef",
        "PORT_SDC": (ROOT / args.sdc).resolve(),
    }
    missing = [str(path) for path in inputs.values() if not path.is_file()]
    if missing:
        raise SystemExit(f"port_clock: missing {', '.join(missing)}")
    environment = os.environ | {name: str(path) for name, path in inputs.items()} | {
        "PORT_LIBERTY": " ".join(str(path) for path in liberty(corner, args.bank_macro)),
        "PORT_TOP": args.top_name,
        "PORT_ROOT": str(ROOT),
        "PORT_INPUTS": "*",
        "PORT_OUTPUTS": "*",
    }
    log = work / f"{corner}.log"
    print(f"port_clock: {corner}, log in {log}", flush=True)
    try:
        done = subprocess.run(shlex.split(args.timer) + [str(SCRIPT)], cwd=work, env=environment,
                              capture_output=True, text=True, timeout=RUN_MINUTES * 60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SystemExit(f"port_clock: the timer did not finish at {corner}: {error}")
    output = done.stdout + done.stderr
    log.write_text(output)
    if done.returncode != 0 or "PORT done" not in output:
        error = re.search(r"^(Error|\[ERROR[^\]]*\]).*$", output, re.MULTILINE)
        raise SystemExit(f"port_clock: the session at {corner} stopped (exit {done.returncode})"
                         + (f": {error.group(0)}" if error else "") + f", see {log}")

    registers = {}
    unregistered = []
    for line in output.splitlines():
        if not line.startswith("PORT ") or line.startswith(("PORT linked", "PORT done")):
            continue
        words = line.split()
        port = words[1]
        interface = interface_of(port)
        if len(words) == 3 and words[2] == "none":
            unregistered.append(port)
            continue
        if len(words) != 7:
            raise SystemExit(f"port_clock: unread line at {corner}: {line}")
        if interface is None:
            continue
        _, _, pin, clock, edge, _, latency = words
        registers[(interface, clock, pin)] = (float(latency), edge)
    annotation = re.search(r"Found (\d+) unannotated drivers", output)
    if not annotation:
        raise SystemExit(f"port_clock: the session at {corner} reported no parasitic annotation, see {log}")
    return registers, unregistered, int(annotation.group(1))


def summarize(registers):
    """{(interface, clock): (count, mean, lowest, highest)}"""
    groups = {}
    for (interface, clock, _), (latency, _) in registers.items():
        groups.setdefault((interface, clock), []).append(latency)
    return {key: (len(values), sum(values) / len(values), min(values), max(values)) for key, values in groups.items()}


def main():
    args = parse_arguments()
    work = (ROOT / args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Time each corner in a session of its own
    results = {}
    for corner in args.corners:
        results[corner] = run_corner(args, corner, work)
        registers, unregistered, unannotated = results[corner]
        print(f"  {len(registers)} port registers, {len(unregistered)} ports reach none, "
              f"{unannotated} drivers without parasitics")

    # Every interface must reach registers at every corner
    failures = []
    summaries = {corner: summarize(result[0]) for corner, result in results.items()}
    order = [name for name, _ in INTERFACES]
    for corner, summary in summaries.items():
        for name in order:
            if not any(interface == name for interface, _ in summary):
                failures.append(f"{name} reaches no register at {corner}")
    keys = sorted({key for summary in summaries.values() for key in summary},
                  key=lambda key: (order.index(key[0]), key[1]))
    for key in keys:
        counts = {summaries[corner].get(key, (0,))[0] for corner in args.corners}
        if len(counts) != 1:
            failures.append(f"{key[0]} on {key[1]} has {sorted(counts)} registers across the corners")
    if failures:
        for failure in failures:
            print(f"port_clock: {failure}")
        print("port_clock: FAIL")
        return 1

    # Tables by interface and by clock
    header_words = ["interface", "clock", "registers"]
    for corner in args.corners:
        header_words += [f"{corner} mean (ps)", f"{corner} skew (ps)"]
    rows = []
    for key in keys:
        count = summaries[args.corners[0]][key][0]
        entries = [key[0], key[1], count]
        for corner in args.corners:
            _, mean, lowest, highest = summaries[corner][key]
            entries += [f"{mean:.1f}", f"{highest - lowest:.1f}"]
        rows.append(entries)
    clock_rows = []
    for clock in sorted({key[1] for key in keys}):
        entries = [clock]
        for corner in args.corners:
            values = [latency for (interface, name, _), (latency, _) in results[corner][0].items() if name == clock]
            entries += [f"{min(values):.1f} to {max(values):.1f}", f"{max(values) - min(values):.1f}"]
        clock_rows.append(entries)
    unregistered = sorted(set(results[args.corners[0]][1]))
    lines = [
        f".. Generated by scripts/port_clock.py from the final netlists and parasitics of {args.layout}",
        f"   ({args.top_run}, {args.slice_run}) with {args.sdc}, clock derates off.",
        ".. Do not edit. Regenerate with: python3 scripts/port_clock.py --layout '...'",
        "",
    ]
    lines += list_table(header_words, rows)
    lines += [""]
    clock_header = ["clock"]
    for corner in args.corners:
        clock_header += [f"{corner} range (ps)", f"{corner} skew (ps)"]
    lines += list_table(clock_header, clock_rows)
    lines += ["", f".. Ports that reach no register: {' '.join(unregistered)}", ""]
    out = (ROOT / args.out).resolve()
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))

    for entries in rows:
        print("  " + "  ".join(str(entry) for entry in entries))
    print(f"port_clock: PASS, {len(keys)} interface and clock pairs at {', '.join(args.corners)} in {out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("port_clock: FAIL")
            sys.exit(1)
        raise
