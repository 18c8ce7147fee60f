#!/usr/bin/env python3
"""Fan-in cones of the points that a functional change moves"""

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spare_netlists import read_functions  # noqa: E402

WIDTH = 4096
BATCHES = 256
DENSITIES = (0.03, 0.5, 0.97)
DEPTH = 3


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="report of the comparison of the two synthesized netlists")
    parser.add_argument("--netlist", required=True, help="final netlist before the change")
    parser.add_argument("--patched", required=True, help="final netlist with the gate changes")
    parser.add_argument("--reference", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--top", default="hge_top")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def fail(message):
    raise SystemExit(f"eco_cones: {message}")


def changed_points(path):
    """Registers and outputs that the comparison found to differ"""
    report = json.loads(Path(path).read_text())
    comparison = report.get("comparison", {})
    if report.get("verdict") != "NOT-EQUIVALENT" or "differences" not in comparison:
        fail(f"{path} gives {report.get('verdict')}, not a list of differences")
    if comparison.get("differences_truncated"):
        fail(f"{path} lists only part of the differences")
    points = [difference["golden"] for difference in comparison["differences"]]
    if not points:
        fail(f"{path} lists no difference")
    return [point.rsplit(":", 1)[0] for point in points]


def read_netlist(path, top):
    """{instance: (cell, {pin: net})} of the top module"""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(text, start.end(), end):
        cell, name, body = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S)}
        instances[name.strip().lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance in {top}")
    return instances


class Netlist:
    def __init__(self, path, top, functions, flops):
        self.instances = read_netlist(path, top)
        self.functions = functions
        self.flops = flops
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in functions.get(cell, {}):
                    self.drivers[net] = (name, pin)

    def boundary(self, net):
        """Name of a cone input: a port, a constant, or a register, latch or macro output"""
        if net not in self.drivers:
            return f"port {net}"
        name, pin = self.drivers[net]
        cell = self.instances[name][0]
        if cell in self.flops or not self.functions.get(cell) or cell.startswith(("DLL", "DHL", "ICG")):
            return f"{name}/{pin}"
        return None

    def data_net(self, point):
        if point not in self.instances:
            fail(f"no register {point} in the netlist")
        cell, pins = self.instances[point]
        if "D" not in pins:
            fail(f"{point} ({cell}) has no D pin")
        return pins["D"]

    def evaluate(self, net, inputs, densities, cache, full):
        if net in cache:
            return cache[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return full
        boundary = self.boundary(net)
        if boundary is not None:
            if boundary not in inputs:
                inputs[boundary] = draw(full, densities.setdefault(boundary.split("[")[0],
                                                                   random.choice(DENSITIES)))
            value = inputs[boundary]
        else:
            name, pin = self.drivers[net]
            cell, pins = self.instances[name]
            values = {input_pin: self.evaluate(input_net, inputs, densities, cache, full)
                      for input_pin, input_net in pins.items() if input_pin != pin}
            value = evaluate_function(self.functions[cell][pin], values, full)
        cache[net] = value
        return value

    def cone_lines(self, net, depth, indent="    ", seen=None):
        seen = set() if seen is None else seen
        boundary = self.boundary(net)
        if boundary is not None:
            return [f"{indent}{net} from {boundary}"]
        name, pin = self.drivers[net]
        cell, pins = self.instances[name]
        inputs = " ".join(f"{input_pin}={input_net}" for input_pin, input_net in pins.items() if input_pin != pin)
        lines = [f"{indent}{net} = {name} {cell} ({self.functions[cell][pin]}) {inputs}"]
        if depth > 0 and net not in seen:
            seen.add(net)
            for input_pin, input_net in pins.items():
                if input_pin != pin:
                    lines += self.cone_lines(input_net, depth - 1, indent + "  ", seen)
        return lines


def draw(full, density):
    bits = full.bit_length()
    return sum(1 << bit for bit in range(bits) if random.random() < density)


def evaluate_function(function, values, full):
    tokens = re.findall(r"\w+|[()!*+^&|']", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def expression():
        value = term()
        while peek() in ("+", "|"):
            position[0] += 1
            value |= term()
        return value

    def term():
        value = factor()
        while peek() in ("*", "&", "^"):
            operator = peek()
            position[0] += 1
            other = factor()
            value = value ^ other if operator == "^" else value & other
        return value

    def factor():
        token = tokens[position[0]]
        position[0] += 1
        if token == "!":
            value = full & ~factor()
        elif token == "(":
            value = expression()
            position[0] += 1
        elif token in ("0", "1"):
            value = full if token == "1" else 0
        else:
            value = values[token]
        while peek() == "'":
            position[0] += 1
            value = full & ~value
        return value

    return expression()


def compare(first, second, points):
    """Rows in which the data input of each point differs, over random inputs shared by both netlists"""
    random.seed(1)
    full = (1 << WIDTH) - 1
    differing = {point: 0 for point in points}
    for _ in range(BATCHES):

        # Draw the bits of one bus or register group with one density, so that decodes of whole fields are hit
        inputs, densities = {}, {}
        first_cache, second_cache = {}, {}
        for point in points:
            difference = (first.evaluate(first.data_net(point), inputs, densities, first_cache, full)
                          ^ second.evaluate(second.data_net(point), inputs, densities, second_cache, full))
            differing[point] += bin(difference).count("1")
    return differing


def main():
    args = parse_arguments()
    points = changed_points(args.changes)
    print(f"eco_cones: {len(points)} points differ between the synthesized netlists")
    cells = set()
    for path in (args.netlist, args.patched, args.reference):
        cells |= set(re.findall(r"^\s*(\w+)\s+(?:\\\S+\s|\w+)\s*\(", Path(path).read_text(), re.M))
    logic = sorted(cell for cell in cells if "ASAP7" in cell and not cell.startswith(("FILLER", "TAPCELL", "DECAP")))
    functions, flops = read_functions(args.lib, logic)
    before = Netlist(args.netlist, args.top, functions, flops)
    patched = Netlist(args.patched, args.top, functions, flops)
    reference = Netlist(args.reference, args.top, functions, flops)
    print(f"eco_cones: read {len(before.instances)}, {len(patched.instances)} and {len(reference.instances)} instances")

    lines = [f"Points that differ: {len(points)}", ""]
    for point in points:
        lines.append(f"{point}/D, in the netlist before the change")
        lines += before.cone_lines(before.data_net(point), DEPTH)
        lines.append("")

    rows = WIDTH * BATCHES
    old = compare(before, reference, points)
    new = compare(patched, reference, points)
    lines.append(f"Rows of {rows} random inputs in which the data input differs from the changed RTL's netlist")
    lines.append(f"  {'point':52} {'before':>8} {'patched':>8}")
    lines += [f"  {point:52} {old[point]:8d} {new[point]:8d}" for point in points]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-len(points) - 2:]))

    unseen = [point for point in points if old[point] == 0]
    if unseen:
        fail(f"the random inputs never show the change at {' '.join(unseen)}, so they prove nothing there")
    wrong = [point for point in points if new[point]]
    if wrong:
        fail(f"the patched netlist differs from the changed RTL's netlist at {' '.join(wrong)}")
    print(f"eco_cones: PASS, the patched netlist agrees at every point; report in {args.report}")


if __name__ == "__main__":
    main()
