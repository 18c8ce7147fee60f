#!/usr/bin/env python3
"""Equivalence job for the placed slice against its RTL."""

import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--ignore", nargs="*", default=[])
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        f"constants: {{{constants}}}",
        "control_rule: off",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    if args.ignore:
        lines.append("ignored_cells: [" + ", ".join(f"'{cell}'" for cell in args.ignore) + "]")
    with open(args.out, "w") as job:
        job.write("\n".join(lines) + "\n")
    print(f"equiv_job: wrote {args.out}")


if __name__ == "__main__":
    main()
