#!/usr/bin/env python3
"""Netlists built from one spare cluster"""

import argparse
import gzip
import itertools
import random
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_cells import spare_mix_setting  # noqa: E402

CYCLES = 2000


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="instance, cell and pin=net on each line")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    return parser.parse_args()


def read_functions(paths, cells):
    """{cell: {output pin: function}} and {cell: (state, next state)} from Liberty"""
    functions, flops = {}, {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in cells:
            start = text.find(f"cell ({cell})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            for pin, function in re.findall(r"pin \((\w+)\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                functions.setdefault(cell, {})[pin] = function
            flop = re.search(r"ff \((\w+),\s*\w+\)\s*\{[^}]*?next_state\s*:\s*\"([^\"]+)\"", body)
            if flop:
                flops[cell] = (flop.group(1), flop.group(2))
    missing = [cell for cell in cells if cell not in functions]
    if missing:
        raise SystemExit(f"check_spare_netlists: no function for {' '.join(missing)} in the Liberty files")
    return functions, flops


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression, {"__builtins__": {}}, dict(values)))


def read_netlist(path):
    instances = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].split()
        if not line:
            continue
        if len(line) < 3 or not all("=" in field for field in line[2:]):
            raise SystemExit(f"check_spare_netlists: {path} line {number} is not 'instance cell pin=net ...'")
        instances.append((line[0], line[1], dict(field.split("=", 1) for field in line[2:])))
    return instances


class Circuit:
    def __init__(self, instances, functions, flops):
        self.instances = instances
        self.functions = functions
        self.flops = flops
        self.state = {name: False for name, cell, _ in instances if cell in flops}

    def settle(self, inputs):
        nets = dict(inputs)
        for name, cell, pins in self.instances:
            if cell in self.flops:
                for pin, function in self.functions[cell].items():
                    nets[pins[pin]] = evaluate(function.replace(self.flops[cell][0], "STATE"),
                                               {"STATE": self.state[name]})
        for _ in range(len(self.instances)):
            for name, cell, pins in self.instances:
                if cell in self.flops:
                    continue
                for pin, function in self.functions[cell].items():
                    if pin not in pins:
                        continue
                    needed = {port: nets.get(pins.get(port)) for port in re.findall(r"[A-Z]\w*", function)}
                    if all(value is not None for value in needed.values()):
                        nets[pins[pin]] = evaluate(function, needed)
        return nets

    def clock(self, nets):
        for name, cell, pins in self.instances:
            if cell in self.flops:
                self.state[name] = evaluate(self.flops[cell][1], {"D": nets[pins["D"]]})


def main():
    args = parse_arguments()
    mix = spare_mix_setting()
    instances = read_netlist(args.netlist)
    failures = []

    # Hold the netlists to one cluster's cells
    used = Counter(cell for _, cell, _ in instances)
    over = {cell: count for cell, count in used.items() if count > Counter(mix)[cell]}
    print(f"check_spare_netlists: {args.netlist}, {len(instances)} cells of one cluster's {len(mix)}")
    if over:
        failures.append(f"more cells than one cluster holds: {over}")
    functions, flops = read_functions(args.lib, sorted(used))

    # Compare every pair of 2-bit fields
    circuit = Circuit(instances, functions, flops)
    wrong = 0
    for a0, a1, b0, b1 in itertools.product((False, True), repeat=4):
        nets = circuit.settle({"a0": a0, "a1": a1, "b0": b0, "b1": b1, "en": False, "d": False})
        if nets.get("eq") != ((a0, a1) == (b0, b1)):
            wrong += 1
    print(f"  2-bit compare: {16 - wrong} of 16 pairs right")
    if wrong:
        failures.append(f"the compare is wrong for {wrong} of 16 pairs")

    # Load, then hold or load at random, against a register with an enable
    generator = random.Random(1)
    expected = None
    wrong = 0
    for cycle in range(CYCLES):
        enable = cycle == 0 or generator.random() < 0.3
        data = generator.random() < 0.5
        nets = circuit.settle({"en": enable, "d": data, "a0": False, "a1": False, "b0": False, "b1": False})
        if expected is not None and nets.get("q") != expected:
            wrong += 1
        circuit.clock(nets)
        expected = data if enable else expected
    print(f"  register with a load enable: {CYCLES - 1 - wrong} of {CYCLES - 1} cycles right")
    if wrong:
        failures.append(f"the register is wrong in {wrong} of {CYCLES - 1} cycles")

    for failure in failures:
        print(f"check_spare_netlists: {failure}")
    print(f"check_spare_netlists: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
