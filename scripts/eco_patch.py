#!/usr/bin/env python3
"""Spare-cell patch of the routed top"""

import argparse
import math
import re
import sys
from pathlib import Path

# Spare cells by the kind that a plan names; the cluster holds one of each, and two XOR2
SPARE_SUFFIX = {"INVx2": "inv", "BUFx2": "buf", "NAND2x1": "nand2", "NOR2x1": "nor2", "AOI21x1": "aoi21",
                "OAI21x1": "oai21", "XOR2x1": "xor2", "AO22x1": "ao22", "DFFHQNx1": "dff", "TIEHIx1": "tiehi"}
SPARE_OUTPUT = {"INVx2": "Y", "BUFx2": "Y", "NAND2x1": "Y", "NOR2x1": "Y", "AOI21x1": "Y", "OAI21x1": "Y",
                "XOR2x1": "Y", "AO22x1": "Y", "DFFHQNx1": "QN", "TIEHIx1": "H"}
SPARE_NAME = re.compile(r"^spare_c(\d+)_([a-z0-9]+?)(\d+)$")
DBU = 1000


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="gate changes, one a line")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout to patch")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout to patch")
    parser.add_argument("--edits", required=True, help="edit list for the layout script")
    parser.add_argument("--out-netlist", required=True, help="patched netlist")
    parser.add_argument("--report", required=True, help="gate changes, spares used and nets changed")
    return parser.parse_args()


def fail(message):
    raise SystemExit(f"eco_patch: {message}")


def read_plan(path):
    """[('gate', label, kind, {pin: net}) or ('connect', instance, pin, net)]"""
    steps = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if fields[0] == "gate" and len(fields) >= 4 and all("=" in field for field in fields[3:]):
            if fields[2] not in SPARE_SUFFIX:
                fail(f"{path} line {number}: {fields[2]} is no spare kind")
            steps.append(("gate", fields[1], fields[2], dict(field.split("=", 1) for field in fields[3:])))
        elif fields[0] == "connect" and len(fields) == 4:
            steps.append(("connect", fields[1], fields[2], fields[3]))
        else:
            fail(f"{path} line {number} is neither 'gate LABEL KIND PIN=NET ...' nor 'connect INSTANCE PIN NET'")
    if not steps:
        fail(f"{path} holds no change")
    return steps


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Component places and net pins of a DEF"""
    places, nets = {}, {}
    section, net = None, None
    component = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = component.match(line)
                if match:
                    places[plain(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "NETS":
                if line.startswith("    - "):
                    net = plain(line.split()[1])
                    nets[net] = []
                if net is not None:
                    head = line.split("+", 1)[0]
                    nets[net].extend((plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head))
                    if "+" in line or line.rstrip().endswith(";"):
                        net = None
    if not places or not nets:
        fail(f"{path} has no COMPONENTS or no NETS")
    return places, nets


class Patch:
    def __init__(self, places, nets):
        self.places = places
        self.nets = nets
        self.used = set()
        self.new_places = {}
        self.edits = []
        self.changed_nets = set()
        self.pins = {}
        self.lines = []
        self.spares = {}
        for name, (master, x, y) in places.items():
            match = SPARE_NAME.match(name)
            if match:
                kind = master.rsplit("_ASAP7", 1)[0]
                self.spares.setdefault(kind, []).append((name, int(match.group(1)), x, y))

    def cell_pins(self, instance):
        """{pin: net} of an instance, with the patch's changes"""
        if instance not in self.pins:
            self.pins[instance] = {pin: net for net, members in self.nets.items()
                                   for inst, pin in members if inst == instance} if instance in self.places else {}
        return self.pins[instance]

    def position(self, instance):
        if instance in self.new_places:
            return self.new_places[instance]
        if instance not in self.places:
            fail(f"no instance {instance} in the layout")
        return self.places[instance][1:]

    def net_centre(self, net):
        if net.startswith("eco_"):
            points = [self.new_places[inst] for inst, pins in self.pins.items()
                      if inst in self.new_places and net in pins.values()]
        else:
            if net not in self.nets:
                fail(f"no net {net} in the layout")
            points = [self.places[inst][1:] for inst, _ in self.nets[net] if inst in self.places]
        return points

    def nearest_spare(self, kind, points):
        if not points:
            fail(f"no placed cell gives a place for the {kind}")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        free = [spare for spare in self.spares.get(kind, []) if spare[0] not in self.used]
        if not free:
            fail(f"no free spare {kind} is left")
        name, cluster, sx, sy = min(free, key=lambda spare: (abs(spare[2] - x) + abs(spare[3] - y), spare[0]))
        self.used.add(name)
        self.new_places[name] = (sx, sy)
        return name, cluster, math.hypot(sx - x, sy - y) / DBU

    def move_pin(self, instance, pin, net):
        pins = self.cell_pins(instance)
        old = pins.get(pin)
        if old == net:
            fail(f"{instance}/{pin} is already on {net}")
        if old is not None:
            self.changed_nets.add(old)
        pins[pin] = net
        self.changed_nets.add(net)
        self.edits.append(f"connect {instance} {pin} {net}")

    def new_net(self, net):
        if net.startswith("eco_") and not any(edit == f"net {net}" for edit in self.edits):
            self.edits.append(f"net {net}")

    def tie_high(self, instance):
        """Net of the nearest tie-high cell that already drives one, so that no spare tie cell is taken"""
        x, y = self.position(instance)
        ties = [(inst, net) for net, members in self.nets.items() for inst, pin in members
                if pin == "H" and self.places.get(inst, ("",))[0].startswith("TIEHI") and not SPARE_NAME.match(inst)]
        if not ties:
            fail(f"no tie-high net lies in the layout for {instance}")
        tie, net = min(ties, key=lambda item: (abs(self.places[item[0]][1] - x) + abs(self.places[item[0]][2] - y),
                                               item[0]))
        distance = math.hypot(self.places[tie][1] - x, self.places[tie][2] - y) / DBU
        self.lines.append(f"tie high     {tie} ({net}) {distance:.1f} um  for {instance}")
        return net

    def tie_low(self, instance):
        x, y = self.position(instance)
        tie = min((spare for spare in self.spares.get("TIELOx1", [])),
                  key=lambda spare: (abs(spare[2] - x) + abs(spare[3] - y), spare[0]))
        return f"spare_c{tie[1]:02d}_tie0"

    def gate(self, label, kind, connections):
        points = [point for net in connections.values() for point in self.net_centre(net)]
        name, cluster, distance = self.nearest_spare(kind, points)
        tie = f"spare_c{cluster:02d}_tie0"
        self.cell_pins(name)
        for pin, net in connections.items():
            self.new_net(net)
            self.move_pin(name, pin, net)
        self.lines.append(f"gate {label:16} {name:24} {distance:6.1f} um  " +
                          " ".join(f"{pin}={net}" for pin, net in connections.items()) +
                          "".join(f" {pin}={net}" for pin, net in self.pins[name].items() if net == tie))

    def connect(self, instance, pin, net):
        if net == "tie1":
            net = self.tie_high(instance)
        elif net == "tie0":
            net = self.tie_low(instance)
        else:
            self.new_net(net)
        old = self.cell_pins(instance).get(pin)
        self.move_pin(instance, pin, net)
        self.lines.append(f"connect {instance}/{pin}: {old} -> {net}")


def verilog_name(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def patch_netlist(source, target, pins):
    """Rewrite the statements of the patched instances, and declare the new nets"""
    text = Path(source).read_text()
    statement = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.S | re.M)
    wanted = {verilog_name(name).strip(): name for name in pins}
    pieces, last, done = [], 0, set()
    for match in statement.finditer(text):
        name = match.group(3).strip()
        if name not in wanted:
            continue
        instance = wanted[name]
        connections = ",\n    ".join(f".{pin}({verilog_name(net)})" for pin, net in sorted(pins[instance].items()))
        pieces.append(text[last:match.start()])
        pieces.append(f"{match.group(1)}{match.group(2)} {match.group(3).rstrip()} ({connections});")
        last = match.end()
        done.add(instance)
    pieces.append(text[last:])
    missing = sorted(set(pins) - done)
    if missing:
        fail(f"{source} has no statement for {' '.join(missing)}")
    patched = "".join(pieces)
    new_nets = sorted({net for connections in pins.values() for net in connections.values() if net.startswith("eco_")})
    declarations = "".join(f" wire {net};\n" for net in new_nets)
    first_wire = patched.find("\n wire ")
    if first_wire < 0:
        fail(f"{source} declares no wire")
    Path(target).write_text(patched[:first_wire + 1] + declarations + patched[first_wire + 1:])


def main():
    args = parse_arguments()
    steps = read_plan(args.plan)
    print(f"eco_patch: {len(steps)} changes in {args.plan}")
    places, nets = read_def(args.def_file)
    print(f"eco_patch: {len(places)} components and {len(nets)} nets in {args.def_file}")
    patch = Patch(places, nets)
    for step in steps:
        if step[0] == "gate":
            patch.gate(*step[1:])
        else:
            patch.connect(*step[1:])

    Path(args.edits).write_text("\n".join(patch.edits) + "\n")
    patch_netlist(args.netlist, args.out_netlist, patch.pins)
    changed = sorted(patch.changed_nets)
    lines = ["Gate changes"] + [f"  {line}" for line in patch.lines]
    lines += [f"Spare cells used: {len(patch.used)}", f"Nets with other pins: {len(changed)}"]
    lines += [f"  {net}" for net in changed]
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"eco_patch: wrote {args.edits}, {args.out_netlist} and {args.report}")


if __name__ == "__main__":
    sys.exit(main())
