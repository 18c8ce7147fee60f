#!/usr/bin/env python3
"""Clock periods of the own simulations"""

import argparse
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "design.json"

# fabric_clk and tck keep their periods in every speed grade
FABRIC_PERIOD_NS = 2.5
TCK_PERIOD_NS = 20.0


def core_period_ns(design=DESIGN):
    """core_clk period_ns of a design description, the period that the testbench runs at."""
    path = Path(design)
    try:
        clocks = json.loads(path.read_text())["clocks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SystemExit(f"clock_periods: no clock list in {path} ({error})")
    periods = [clock.get("period_ns") for clock in clocks if clock.get("port") == "core_clk"]
    if len(periods) != 1 or isinstance(periods[0], bool) or not isinstance(periods[0], (int, float)):
        raise SystemExit(f"clock_periods: {path} gives no single core_clk period_ns")
    return checked(periods[0])


def checked(period):
    """A core period in ns that the benches can draw exactly at 1 ps resolution."""
    period = float(period)
    if period <= 0 or abs(period * 1000 - round(period * 1000)) > 1e-6:
        raise SystemExit(f"clock_periods: a core_clk period of {period} ns is no positive whole number of ps")
    return period


def add_argument(parser):
    parser.add_argument("--core-period-ns", type=float,
                        help="core_clk period; the core_clk period_ns of design.json when left out")


def core_from(args):
    return checked(args.core_period_ns) if args.core_period_ns is not None else core_period_ns()


def periods(core_ns):
    return {"core_clk": core_ns, "fabric_clk": FABRIC_PERIOD_NS, "tck": TCK_PERIOD_NS}


def named(clocks):
    """Periods as a result line gives them, such as 'core_clk 0.909 ns, tck 20 ns'."""
    return ", ".join(f"{name} {period:g} ns" for name, period in clocks.items())


def clock_block(name, period_ns):
    """Bench lines of a free-running clock that rises at the end of each period, under `timescale 1ns/1ps.
    The low phase takes the odd picosecond, so that a period such as 0.909 ns is not rounded to 0.910 ns."""
    period_ps = round(period_ns * 1000)
    high_ps = period_ps // 2
    low_ps = period_ps - high_ps
    return (f"  initial begin {name} = 1'b0; forever begin #{low_ps / 1000:.3f} {name} = 1'b1; "
            f"#{high_ps / 1000:.3f} {name} = 1'b0; end end")


def main():
    parser = argparse.ArgumentParser(description="print the core_clk period of a design description")
    parser.add_argument("design", nargs="?", default=str(DESIGN))
    print(f"{core_period_ns(parser.parse_args().design):g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
