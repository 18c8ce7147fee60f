#!/usr/bin/env python3
"""Stand-alone hand-off SDC of one mode and corner"""

import argparse
import re
import sys
from pathlib import Path

HELPER = "/opt/signoff"
SOURCE_BESIDE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
SOURCE_HELPER = re.compile(rf"^\s*source\s+{re.escape(HELPER)}/\S+\s*$")
ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
NUMBER_SET = re.compile(r"^\s*set\s+(\w+)\s+(-?\d+(?:\.\d+)?)\s*$")
PORT_DELAY = re.compile(r"^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.+)$")
HELPER_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival|" + re.escape(HELPER))


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="committed SDC of the mode")
    parser.add_argument("--arrivals", required=True, help="lines of MODE CORNER CLOCK MEAN EARLY LATE PIN, in ps, from the routed layout")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_arrivals(path, mode, corner):
    """{clock: (mean, early, late, reference pin)} of the mode and corner."""
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split(maxsplit=6)
        if len(words) != 7:
            raise SystemExit(f"handoff_sdc: {path} line {number} is not MODE CORNER CLOCK MEAN EARLY LATE PIN: "
                             f"{line!r}")
        if words[0] == mode and words[1] == corner:
            arrivals[words[2]] = (float(words[3]), float(words[4]), float(words[5]), words[6])
    if not arrivals:
        raise SystemExit(f"handoff_sdc: {path} holds no arrival for {mode} at {corner}")
    return arrivals


def expand(path, seen=()):
    """The lines of an SDC with the files that it sources from its own folder put in their place."""
    path = Path(path)
    if path.resolve() in seen:
        raise SystemExit(f"handoff_sdc: {path} sources itself")
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE_BESIDE.match(line)
        if match:
            lines += expand(path.parent / match.group(1), seen + (path.resolve(),))
        else:
            lines.append(line)
    return lines


def number(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def rewrite(lines, arrivals, corner, source):
    numbers = {}
    outside = {}
    output = []
    for index, line in enumerate(lines):
        if SOURCE_HELPER.match(line):
            continue
        match = NUMBER_SET.match(line)
        if match:
            numbers[match.group(1)] = float(match.group(2))

        # Replace the helper's reference with the clock's measured arrival
        match = ARRIVAL.match(line)
        if match:
            variable, clock = match.groups()
            if clock not in arrivals:
                raise SystemExit(f"handoff_sdc: no arrival of {clock} at {corner} for line {index + 1} of {source}")
            block = []
            if not outside:
                block += ["# The routed clock trees are timed as built.", "set_propagated_clock [all_clocks]", ""]
            outside[variable] = clock
            mean, early, late, pin = arrivals[clock]
            block += [f"# {clock} reaches its registers {number(mean)} ps after its port at {corner} on the mean. "
                      f"The reference register",
                      f"# of the committed constraints, {pin}, sees it at {number(early)} ps early and "
                      f"{number(late)} ps late.",
                      f"# The {variable} delays below count from the port. Input -max and output -min take the late "
                      f"arrival, input -min",
                      "# and output -max the early one.", ""]

            # Put the note above the label of the group that it starts
            label = []
            while output and output[-1].startswith("#"):
                label.insert(0, output.pop())
            output += block + label
            continue

        # Write the port delays as numbers from the clock port
        match = PORT_DELAY.match(line)
        if match and match.group(3) in outside:
            indent, command, variable, side, token, rest = match.groups()
            clock = outside[variable]
            if token.startswith("$") and token[1:] in numbers:
                budget = numbers[token[1:]]
            elif re.fullmatch(r"-?\d+(?:\.\d+)?", token):
                budget = float(token)
            else:
                raise SystemExit(f"handoff_sdc: the budget {token} on line {index + 1} of {source} is no number")
            _, early, late, _ = arrivals[clock]
            if command == "set_input_delay":
                shift = late if side == "-max" else early
            else:
                shift = -early if side == "-max" else -late
            output.append(f"{indent}{command} -clock {clock} {side} {number(budget + shift)} {rest}")
            continue

        if outside and re.match(r"\s*create_(generated_)?clock\b", line):
            raise SystemExit(f"handoff_sdc: line {index + 1} of {source} creates a clock after the first arrival, "
                             f"which set_propagated_clock would miss")
        if HELPER_WORDS.search(line) or any(re.search(rf"\${variable}\b", line) for variable in outside):
            raise SystemExit(f"handoff_sdc: line {index + 1} of {source} uses the helper in a form that is not "
                             f"rewritten: {line.strip()}")
        output.append(line)
    if not outside:
        raise SystemExit(f"handoff_sdc: {source} takes no clock arrival from the helper")
    return output


def main():
    args = parse_arguments()
    arrivals = read_arrivals(args.arrivals, args.mode, args.corner)
    lines = expand(args.sdc)
    body = rewrite(lines, arrivals, args.corner, args.sdc)

    # Title, then where the file comes from
    title = body[0] if body and body[0].startswith("#") else f"# {args.mode}"
    rest = body[1:] if body and body[0].startswith("#") else body
    header = [f"{title}, {args.corner} corner",
              f"# Written by scripts/handoff_sdc.py from {args.sdc} and the clock arrivals of the routed layout."]
    text = re.sub(r"\n{3,}", "\n\n", "\n".join(header + rest) + "\n")
    Path(args.out).write_text(text)
    print(f"handoff_sdc: {args.out}, " + ", ".join(f"{clock} at {number(values[1])} to {number(values[2])} ps"
                                                    for clock, values in sorted(arrivals.items())))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SystemExit as stop:
        if isinstance(stop.code, str):
            print(stop.code)
            print("handoff_sdc: FAIL")
            sys.exit(1)
        raise
