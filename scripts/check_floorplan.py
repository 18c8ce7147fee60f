#!/usr/bin/env python3
"""Floorplan and scan check of the placed slice."""

import argparse
import json
import math
import re
import sys

SPARE_NAME = re.compile(r"^spare_c\d+_dff\d+$")
PORT_REGISTER_REACH_UM = 20.0
LOCKUP_REACH_UM = 20.0
CHAIN_BALANCE = 0.02
UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.02
SOUTH_PORTS = ("smp_valid", "smp_x", "smp_y", "smp_z", "smp_slot", "smp_credit", "tbl_")
NORTH_PORTS = ("res_",)
UNREGISTERED_PORTS = ("core_clk", "core_rst", "scan_", "bist_start")
EDGE_NAMES = {"left": "west", "right": "east", "bottom": "south", "top": "north"}


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.count += 1


def read_config(paths):
    """Settings of the flow's configuration files, a later file overriding an earlier one."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_macro_pins(paths):
    """Signal pin rectangles of every block macro, by master, in the macro's own frame."""
    pins = {}
    for path in paths:
        name = None
        pin = None
        block = False
        supply = False
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, block = words[1], False
            elif name and words[0] == "CLASS" and pin is None:
                block = words[1] == "BLOCK"
            elif name and block and words[0] == "PIN":
                pin, supply, layer = words[1], False, None
            elif pin and words[0] == "USE":
                supply = words[1] in ("POWER", "GROUND")
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT" and not supply:
                rect = tuple(float(value) for value in words[1:5])
                pins.setdefault(name, []).append((pin, layer, rect))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return pins


def pin_in_die(component, size, rect):
    """Rectangle of a macro pin in the die, for the DEF orientations without rotation."""
    width, height = size
    x0, y0, x1, y1 = rect
    orient = component["orient"]
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return component["x"] + x0, component["y"] + y0, component["x"] + x1, component["y"] + y1


def def_sections(path):
    """Return the DEF's units, die, components, pins and nets."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\w+)", text, re.M):
        tracks.setdefault((layer, axis), []).append((int(start) / units, int(count), int(step) / units))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            sys.exit(f"check_floorplan: {path} has no {name} section")
        return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]

    components = {}
    for item in section("COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        if not place:
            components[words[1]] = {"master": words[2], "status": "UNPLACED"}
            continue
        components[words[1]] = {"master": words[2], "status": place.group(1),
                                "x": int(place.group(2)) / units, "y": int(place.group(3)) / units,
                                "orient": place.group(4)}

    pins = {}
    for item in section("PINS"):
        words = item.split()
        net = re.search(r"\+\s*NET\s+(\S+)", item)
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        layer = re.search(r"LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
        pins[words[1]] = {
            "net": net.group(1) if net else words[1],
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }

    nets = {}
    for item in section("NETS"):
        words = item.split()
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
        nets[words[1]] = members
    return units, die, components, pins, nets, tracks


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def centre(component, sizes):
    x0, y0, x1, y1 = box(component, sizes)
    return (x0 + x1) / 2, (y0 + y1) / 2


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name).replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--config", nargs="+", required=True, help="flow settings, a later file overriding")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_config(args.config)
    geometry = json.load(open(args.geometry))
    sizes = read_lef_sizes(args.lef)
    units, die, components, pins, nets, tracks = def_sections(args.def_file)
    failures = Failures()
    print(f"check_floorplan: {args.def_file}, {len(components)} components, {len(pins)} pins")

    # Flow settings
    failures.check(settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M6",
                   f"signal routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
                   "limit M2 to M6")
    failures.check(settings.get("IO_PLACER_H") == "M6", f"pin layer setting {settings.get('IO_PLACER_H')}, limit M6")
    chains = int(settings.get("SCAN_CHAINS", "0"))
    failures.check(chains == 16, f"{chains} scan chains set, limit 16")
    edge = settings.get("PIN_EDGE", "")
    failures.check(edge in EDGE_NAMES, f"pin edge setting '{edge}'")

    # Outline and utilization from the synthesized netlist
    target = float(settings.get("CORE_UTILIZATION", "0")) / 100
    failures.check(abs(geometry["utilization"] - target) <= UTILIZATION_TOLERANCE,
                   f"outline utilization {100 * geometry['utilization']:.1f}%, target {100 * target:.0f}%")
    aspect = float(settings.get("CORE_ASPECT_RATIO", "0"))
    failures.check(abs(geometry["aspect"] - aspect) <= ASPECT_TOLERANCE * aspect,
                   f"core height over width {geometry['aspect']:.3f}, target {aspect:.0f}")
    failures.check([round(value, 3) for value in die] == [round(value, 3) for value in geometry["die"]],
                   f"die {die[2]:.3f} x {die[3]:.3f} um as planned")

    # Placed utilization: cells, taps and macros over the core
    core = geometry["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed_area = sum(sizes[item["master"]][0] * sizes[item["master"]][1]
                      for item in components.values() if item["master"] in sizes)
    unplaced = [name for name, item in components.items() if item["status"] == "UNPLACED"]
    failures.check(not unplaced, f"{len(unplaced)} unplaced components")
    print(f"info  placed utilization {100 * placed_area / core_area:.1f}% of a {core_area:.0f} um2 core")

    # Banks: inside the core, apart, pins towards the channel, pin-side column off the edge
    macro_master = settings.get("BANK_MACRO", "")
    banks = {name: item for name, item in components.items() if item["master"] == macro_master}
    failures.check(len(banks) == 8, f"{len(banks)} banks of {macro_master}, planned 8")
    boxes = {name: box(item, sizes) for name, item in banks.items()}
    for name, (x0, y0, x1, y1) in boxes.items():
        inside = core[0] - 1e-6 <= x0 and x1 <= core[2] + 1e-6 and core[1] - 1e-6 <= y0 and y1 <= core[3] + 1e-6
        failures.check(inside and banks[name]["status"] in ("FIXED", "FIRM"),
                       f"bank {name} {banks[name]['status'].lower()} inside the core")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    failures.check(not overlaps, f"{len(overlaps)} overlapping banks")
    # Pair the banks of each row from west to east: a bank with its pins east faces one with its pins west
    # across a channel
    near_edge = die[0] if edge == "left" else die[2]
    rows = []
    for name in sorted(banks, key=lambda name: boxes[name][1]):
        if rows and boxes[name][1] < max(boxes[other][3] for other in rows[-1]):
            rows[-1].append(name)
        else:
            rows.append([name])
    for row in rows:
        row.sort(key=lambda name: boxes[name][0])
        for index, name in enumerate(row):
            pins_east = banks[name]["orient"] in ("FN", "S")
            ahead = index + 1 if pins_east else index - 1
            neighbour = row[ahead] if 0 <= ahead < len(row) else None
            facing = neighbour is not None and (banks[neighbour]["orient"] in ("FN", "S")) != pins_east
            on_pin_side = index == (0 if edge == "left" else len(row) - 1)
            failures.check(facing, f"bank {name} {banks[name]['orient']} {'pin side' if on_pin_side else 'inner'}, "
                                   f"pins towards a channel")
            if on_pin_side:
                x0, y0, x1, y1 = boxes[name]
                distance = x0 - near_edge if edge == "left" else near_edge - x1
                failures.check(distance >= float(settings.get("BANK_STRIP", "20")) - 1e-6,
                               f"bank {name} {distance:.2f} um from the pin edge, limit {settings.get('BANK_STRIP')}")

    # Banks in two rows: each read-data end faces the band between them
    macro_pins = read_macro_pins(args.lef)
    if len(rows) == 2:
        middle_y = (max(boxes[name][3] for name in rows[0]) + min(boxes[name][1] for name in rows[1])) / 2
        for name, item in banks.items():
            read_pins = [pin_in_die(item, sizes[macro_master], rect)
                         for pin, layer, rect in macro_pins.get(macro_master, []) if pin.startswith("rd_out")]
            read_y = sum((y0 + y1) / 2 for x0, y0, x1, y1 in read_pins) / max(len(read_pins), 1)
            bank_y = (boxes[name][1] + boxes[name][3]) / 2
            failures.check(read_pins and (read_y - bank_y) * (middle_y - bank_y) > 0,
                           f"bank {name} {item['orient']} read data towards the band at {middle_y:.1f} um")

    # Every signal pin of every macro on a track of its layer
    for name, item in sorted(components.items()):
        if item["master"] not in macro_pins or item["status"] == "UNPLACED":
            continue
        if item["orient"] not in ("N", "S", "FN", "FS"):
            failures.check(False, f"macro {name} {item['orient']}, a rotation that the track check does not read")
            continue
        off_track = []
        for pin, layer, rect in macro_pins[item["master"]]:
            x0, y0, x1, y1 = pin_in_die(item, sizes[item["master"]], rect)
            horizontal = x1 - x0 >= y1 - y0
            axis, line = ("Y", (y0 + y1) / 2) if horizontal else ("X", (x0 + x1) / 2)
            grids = tracks.get((layer, axis), [])
            on_grid = any(abs((line - start) / step - round((line - start) / step)) * step < 0.5 / units
                          and 0 <= round((line - start) / step) < count for start, count, step in grids)
            if not on_grid:
                off_track.append(f"{pin} {line:.3f}")
        failures.check(not off_track, f"macro {name} {item['orient']} at {item['x']:.3f} {item['y']:.3f}: "
                                      f"{len(macro_pins[item['master']]) - len(off_track)} of "
                                      f"{len(macro_pins[item['master']])} signal pins on their tracks {off_track[:2]}")
    failures.check(geometry["strip_um"] >= float(settings.get("BANK_STRIP", "20")),
                   f"strip {geometry['strip_um']:.2f} um between pins and banks")

    # Pins: all on the spine edge on M6, samples and table load south, results north
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    edge_x = die[0] if edge == "left" else die[2]
    off_edge = [name for name, pin in signal_pins.items()
                if pin["x"] is None or abs(pin["x"] - edge_x) > 0.5 or pin["layer"] != "M6"]
    failures.check(not off_edge, f"{len(signal_pins) - len(off_edge)} of {len(signal_pins)} signal pins on the "
                                 f"{EDGE_NAMES.get(edge, edge)} edge on M6 {off_edge[:4]}")
    south = [pin["y"] for name, pin in signal_pins.items() if name.startswith(SOUTH_PORTS) and pin["y"] is not None]
    north = [pin["y"] for name, pin in signal_pins.items() if name.startswith(NORTH_PORTS) and pin["y"] is not None]
    half = (die[1] + die[3]) / 2
    failures.check(south and max(south) < half, f"samples and table load below {half:.1f} um")
    failures.check(north and min(north) > half, f"results above {half:.1f} um")
    supply = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND") and pin["layer"] != "M6"]
    failures.check(not supply, f"supply pins on M6 {supply[:4]}")

    # Port registers within reach of their pins
    loads = {}
    drivers = {}
    for net, members in nets.items():
        for inst, pin in members:
            loads.setdefault(net, []).append((inst, pin))
    inst_nets = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst != "PIN":
                inst_nets.setdefault(inst, {})[pin] = net

    def is_buffer(inst):
        master = components.get(inst, {}).get("master", "")
        return master.startswith(("BUF", "HB", "INV"))

    def sinks(net):
        """Loads of a net, seen through buffers and inverters."""
        found = []
        frontier = [net]
        for _ in range(8):
            ahead = []
            for current in frontier:
                for inst, term in loads.get(current, []):
                    if inst == "PIN":
                        continue
                    if is_buffer(inst) and term == "A":
                        ahead.append(inst_nets[inst].get("Y"))
                    else:
                        found.append((inst, term))
            frontier = [item for item in ahead if item]
        return found

    drivers = {}
    for net, members in nets.items():
        for inst, term in members:
            master = components.get(inst, {}).get("master", "")
            if inst != "PIN" and term in ("Y", "QN", "Q", "CON", "SN"):
                drivers[net] = (inst, term)

    def register_of(pin):
        if pin["direction"] == "INPUT":
            # Look past the port buffer and a reset or enable gate in front of the register
            frontier = [pin["net"]]
            for _ in range(3):
                ahead = []
                for net in frontier:
                    for inst, term in sinks(net):
                        master = components[inst]["master"]
                        if master.startswith("SDFH") and term == "D":
                            return inst
                        if not master.startswith(("SDFH", "DLL", "ICG")) and master != macro_master \
                                and "Y" in inst_nets.get(inst, {}):
                            ahead.append(inst_nets[inst]["Y"])
                frontier = ahead
            return None
        net = pin["net"]
        for _ in range(8):
            if net not in drivers:
                return None
            inst, term = drivers[net]
            if components[inst]["master"].startswith("SDFH"):
                return inst
            if not is_buffer(inst):
                return None
            net = inst_nets[inst].get("A")
        return None

    far = []
    missing = []
    for name, pin in signal_pins.items():
        if port_base(name).startswith(UNREGISTERED_PORTS) or name.replace("\\", "").startswith("scan_out"):
            continue
        if pin["direction"] == "INPUT" and not sinks(pin["net"]):
            continue
        register = register_of(pin)
        if register is None:
            missing.append(name)
            continue
        x, y = centre(components[register], sizes)
        distance = math.hypot(x - pin["x"], y - pin["y"])
        if distance > PORT_REGISTER_REACH_UM:
            far.append((distance, name, register))
    far.sort(reverse=True)
    for distance, name, register in far[:40]:
        print(f"info  {name} register {register} at {distance:.1f} um")
    failures.check(not missing, f"{len(missing)} registered ports without a register found {missing[:4]}")
    failures.check(not far, f"{len(far)} port registers over {PORT_REGISTER_REACH_UM:.0f} um from their pins"
                            + (f", worst {far[0][1]} at {far[0][0]:.1f} um" if far else ""))

    # Scan chains: each from scan_in[k] through SI and QN to a lockup latch at scan_out[k]
    lengths = []
    for k in range(chains):
        scan_in = pins.get(f"scan_in[{k}]")
        scan_out = pins.get(f"scan_out[{k}]")
        if scan_in is None or scan_out is None:
            failures.check(False, f"chain {k} has ports")
            continue
        net = scan_in["net"]
        length = 0
        visited = set()
        end = None
        while net:
            step = [(inst, term) for inst, term in sinks(net)
                    if (term == "SI" and components[inst]["master"].startswith("SDFH"))
                    or (term == "D" and components[inst]["master"].startswith("DLL"))]
            if len(step) != 1 or step[0][0] in visited:
                break
            inst, term = step[0]
            visited.add(inst)
            if components[inst]["master"].startswith("DLL"):
                end = inst
                break
            length += 1
            net = inst_nets[inst].get("QN")
        out_net = scan_out["net"]
        while out_net in drivers and is_buffer(drivers[out_net][0]):
            out_net = inst_nets[drivers[out_net][0]].get("A")
        ends_at_pin = end is not None and inst_nets[end].get("Q") == out_net
        reach = math.hypot(*(a - b for a, b in zip(centre(components[end], sizes), (scan_out["x"], scan_out["y"])))) \
            if ends_at_pin else float("inf")
        failures.check(ends_at_pin and reach <= LOCKUP_REACH_UM,
                       f"chain {k}: {length} flops, lockup latch {end} {reach:.1f} um from scan_out[{k}]")
        lengths.append(length)
    flops = sum(1 for item in components.values() if item["master"].startswith("SDFH"))
    def unused_spare(name):
        tie = f"{name.split('_dff')[0]}_tie0"
        return SPARE_NAME.match(name) and all(inst_nets.get(name, {}).get(pin) == tie for pin in ("CLK", "D"))

    plain = sum(1 for name, item in components.items()
                if re.match(r"(DFF|DHL)", item["master"]) and not unused_spare(name))
    failures.check(plain == 0, f"{plain} flops without scan, spare flops with their clock and data tied aside")
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
        failures.check(spread <= CHAIN_BALANCE, f"chains of {min(lengths)} to {max(lengths)} flops, "
                                                f"spread {100 * spread:.1f}%, limit {100 * CHAIN_BALANCE:.0f}%")
        failures.check(sum(lengths) == flops, f"{sum(lengths)} of {flops} scan flops on the chains")

    if failures.count:
        print(f"check_floorplan: FAIL, {failures.count} checks")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
