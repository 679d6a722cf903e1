#!/usr/bin/env python3
# Long nets by what they join

import argparse
import collections
import re
import sys

SEQUENTIAL = re.compile(r"__(s?e?df|dlx|dlr|dlclkp|sdlclkp)")
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}
SCAN_PINS = {"SCD", "SCE"}
RESET_PINS = {"RESET_B", "SET_B"}
POWER_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1", "vccd2", "vssd2"}
REPAIR_PREFIXES = ("rebuffer", "load_slew", "max_cap", "split", "wire", "hold", "input", "output", "ant")
BANKS = ("spc0", "spc1", "fac0", "fac1", "fac2", "wkn", "wkl")


def parse_lef(paths):
    """Pin directions and pin centres of each master, in microns from its origin"""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"size": (0.0, 0.0), "pins": {}})
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = master["pins"].setdefault(words[1], {"direction": "INPUT", "boxes": []})
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                values = [float(value) for value in words[1:5]] if words[1] != "MASK" else [float(v) for v in words[3:7]]
                pin["boxes"].append(values)
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in master["pins"]:
                pin = None
    for master in masters.values():
        for pin in master["pins"].values():
            if pin["boxes"]:
                x = sum(box[0] + box[2] for box in pin["boxes"]) / (2 * len(pin["boxes"]))
                y = sum(box[1] + box[3] for box in pin["boxes"]) / (2 * len(pin["boxes"]))
            else:
                x = y = 0.0
            pin["centre"] = (x, y)
    return masters


def orient(x, y, width, height, orientation):
    """Place a point of a master in the design's frame"""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
    }.get(orientation, (x, y))


def parse_def(path):
    """Components, ports and nets of a DEF"""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry, re.S)
        if found:
            name, master, x, y, orientation = found.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orientation)
    ports = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            found = re.match(r"\s*-\s+(\S+).*?\+ DIRECTION (\S+).*?(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)", entry, re.S)
            if found:
                name, direction, x, y = found.groups()
                ports[name.replace("\\", "")] = (direction, int(x) / units, int(y) / units)
    nets = {}
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    for entry in section.split(";\n"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, rest = found.groups()
        rest = rest.split("+ ROUTED")[0]
        pins = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)]
        nets[name.replace("\\", "")] = pins
    return components, ports, nets


def unit_of(name):
    """The unit that a register, macro or port belongs to"""
    if name.startswith("g_read["):
        word = int(re.match(r"g_read\[(\d+)\]", name).group(1))
        return f"stage.{BANKS[word // 2]}.p{word % 2}"
    parts = name.split(".")
    top = parts[0]
    if top in {"u_" + bank for bank in BANKS} or top in {"u_evb", "u_rbf"}:
        if len(parts) > 1 and parts[1].startswith("u_macro"):
            return "sram." + top[2:]
        return "capture." + top[2:]
    if top == "u_mac_array":
        return "lanes.result" if parts[-1].startswith("result") else "lanes"
    if top.startswith("u_evb_read"):
        return "evb_read"
    if top.startswith("u_"):
        return top[2:]
    return "other"


def port_unit(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base.startswith("s_axis"):
        return "port.event"
    if base.startswith("m_axis"):
        return "port.result"
    if base.startswith("scan"):
        return "port.scan"
    if base.startswith("rst"):
        return "port.reset"
    if base.startswith("clk"):
        return "port.clock"
    return "port." + base


class NetCensus:
    """Drivers, loads and pin positions of every net, with the units that each net joins"""

    def __init__(self, masters, components, ports, nets):
        self.components = components
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.cell_inputs = collections.defaultdict(list)
        self.cell_outputs = collections.defaultdict(list)
        self.position = {}
        self.nets_by_pin = {}
        self.sources = {}
        self.sinks = {}

        # Find each net's driver and loads, and each cell's nets by pin
        for net, pins in nets.items():
            points = []
            kept = []
            for inst, pin in pins:
                if pin in POWER_PINS:
                    continue
                if inst == "PIN":
                    direction, x, y = ports.get(pin, ("INPUT", 0.0, 0.0))
                    points.append((x, y))
                    kept.append((inst, pin))
                    if direction == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                    continue
                master_name, x, y, orientation = components[inst]
                master = masters[master_name]
                info = master["pins"].get(pin, {"direction": "INPUT", "centre": (0.0, 0.0)})
                dx, dy = orient(*info["centre"], *master["size"], orientation)
                points.append((x + dx, y + dy))
                kept.append((inst, pin))
                if info["direction"] == "OUTPUT":
                    self.driver[net] = (inst, pin)
                    self.cell_outputs[inst].append(net)
                else:
                    self.loads[net].append((inst, pin))
                    self.cell_inputs[inst].append(net)
            self.position[net] = points
            self.nets_by_pin[net] = kept

    @staticmethod
    def hpwl(points):
        if len(points) < 2:
            return 0.0
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # Give the pins of a net without its scan loads. A chain link that also feeds logic counts as scan only
    # where the logic alone is short.
    def functional_points(self, net):
        points = []
        for point, (inst, pin) in zip(self.position[net], self.nets_by_pin[net]):
            if pin not in SCAN_PINS:
                points.append(point)
        return points

    def is_boundary(self, inst):
        if inst == "PIN":
            return True
        master = self.components[inst][0]
        return bool(SEQUENTIAL.search(master)) or master.startswith("sky130_sram")

    @staticmethod
    def unit(inst, pin):
        return port_unit(pin) if inst == "PIN" else unit_of(inst)

    # Trace each net back to the registers, macros and ports that feed it, and on to those that it feeds
    def trace_sources(self, start):
        sources = self.sources
        stack = [start]
        visiting = set()
        while stack:
            net = stack[-1]
            if net in sources:
                stack.pop()
                continue
            inst, pin = self.driver.get(net, (None, None))
            if inst is None or self.is_boundary(inst):
                sources[net] = frozenset([self.unit(inst, pin)]) if inst else frozenset()
                stack.pop()
                continue
            pending = [inner for inner in self.cell_inputs[inst] if inner not in sources and inner not in visiting]
            if pending and net not in visiting:
                visiting.add(net)
                stack.extend(pending)
                continue
            sources[net] = frozenset().union(*(sources.get(inner, frozenset()) for inner in self.cell_inputs[inst]))
            visiting.discard(net)
            stack.pop()
        return sources[start]

    def trace_sinks(self, start):
        sinks = self.sinks
        stack = [start]
        visiting = set()
        while stack:
            net = stack[-1]
            if net in sinks:
                stack.pop()
                continue
            pending = []
            if net not in visiting:
                for inst, pin in self.loads[net]:
                    if not self.is_boundary(inst):
                        pending += [outer for outer in self.cell_outputs[inst] if outer not in sinks and outer not in visiting]
            if pending:
                visiting.add(net)
                stack.extend(pending)
                continue
            result = set()
            for inst, pin in self.loads[net]:
                if self.is_boundary(inst):
                    if pin not in CLOCK_PINS | SCAN_PINS | RESET_PINS:
                        result.add(self.unit(inst, pin))
                else:
                    for outer in self.cell_outputs[inst]:
                        result |= sinks.get(outer, frozenset())
            sinks[net] = frozenset(result)
            visiting.discard(net)
            stack.pop()
        return sinks[start]

    # Name a set of units, folding the banks' own registers and pins where many are joined
    @staticmethod
    def names(units):
        if len(units) > 3:
            units = {name.split(".")[0] if name.startswith(("capture", "stage", "sram")) else name for name in units}
        return ",".join(sorted(units)) or "-"

    # Fold a class into groups of units: the banks with their capture and staging registers, the lanes with
    # their result chain
    @staticmethod
    def coarse(label):
        if " -> " not in label:
            return label
        sides = []
        for side in label.split(" -> "):
            found = set()
            for name in side.split(","):
                if name.startswith(("capture", "stage", "sram")):
                    name = "banks"
                elif name.startswith("lanes"):
                    name = "lanes"
                found.add(name)
            sides.append(",".join(sorted(found)))
        return " -> ".join(sides)

    def repaired(self, net):
        inst, pin = self.driver.get(net, (None, None))
        found = inst is not None and inst != "PIN" and inst.startswith(REPAIR_PREFIXES)
        return found or any(load.startswith(REPAIR_PREFIXES) for load, _ in self.loads[net])

    # Sort a net into its class: clock, scan, reset, or the units at both ends
    def classify(self, net, length):
        load_pins = {load_pin for _, load_pin in self.loads[net]}
        if net.startswith("clknet") or net in {"clk_core", "clk_host"} or load_pins & CLOCK_PINS:
            return "clock"
        if load_pins & SCAN_PINS and self.hpwl(self.functional_points(net)) < length:
            return "scan"
        if load_pins & RESET_PINS:
            return "reset"
        return f"{self.names(self.trace_sources(net))} -> {self.names(self.trace_sinks(net))}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--length", type=float, default=200.0)
    parser.add_argument("--top", type=int, default=40)
    parser.add_argument("--across", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        help="count only nets with pins both below LOW and above HIGH (um), such as those crossing a macro row")
    arguments = parser.parse_args()

    print("long nets: reading LEF and DEF", flush=True)
    masters = parse_lef(arguments.lef)
    components, ports, nets = parse_def(arguments.def_path)
    print(f"long nets: {len(components)} components, {len(nets)} nets", flush=True)
    census = NetCensus(masters, components, ports, nets)
    position = census.position
    hpwl = census.hpwl

    # Sort every long net into a class
    long_nets = [net for net in nets if hpwl(position[net]) >= arguments.length]
    if arguments.across:
        low, high = arguments.across
        long_nets = [net for net in long_nets if min(point[1] for point in position[net]) < low
                     and max(point[1] for point in position[net]) > high]
    total_wire = sum(hpwl(points) for points in position.values())
    print(f"long nets: {len(long_nets)} of {arguments.length:.0f} um or longer", flush=True)
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    examples = {}
    for net in long_nets:
        length = hpwl(position[net])
        repaired = census.repaired(net)
        label = census.classify(net, arguments.length)
        entry = classes[label]
        entry[0] += 1
        entry[1] += length
        entry[2] = max(entry[2], length)
        entry[3] += length if repaired else 0.0
        examples.setdefault(label, net)
        group = groups[census.coarse(label)]
        group[0] += 1
        group[1] += length
        group[2] += length if repaired else 0.0

    long_wire = sum(entry[1] for entry in classes.values())
    print(f"long nets: all nets {total_wire / 1e6:.2f} m, long nets {long_wire / 1e6:.2f} m ({100 * long_wire / total_wire:.0f}%)")
    repaired_wire = sum(entry[3] for entry in classes.values())
    print(f"long nets: {repaired_wire / 1e6:.2f} m of it on nets that a repair buffer drives or loads")

    # Report the groups of units, then the classes
    print(f"{'group':40s} {'nets':>6s} {'wire mm':>8s} {'share':>6s} {'repair':>7s}")
    for label, (count, wire, repaired) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{label:40s} {count:6d} {wire / 1e3:8.1f} {100 * wire / long_wire:5.1f}% {100 * repaired / wire:6.0f}%")
    print()
    print(f"{'class':70s} {'nets':>6s} {'wire mm':>8s} {'share':>6s} {'repair':>7s} {'longest':>8s}  example")
    ranked = sorted(classes.items(), key=lambda item: -item[1][1])
    for label, (count, wire, longest, repaired) in ranked[:arguments.top]:
        print(f"{label:70s} {count:6d} {wire / 1e3:8.1f} {100 * wire / long_wire:5.1f}% {100 * repaired / wire:6.0f}% "
              f"{longest:8.0f}  {examples[label]}")
    rest = ranked[arguments.top:]
    if rest:
        print(f"{'(' + str(len(rest)) + ' more classes)':70s} {sum(e[0] for _, e in rest):6d} {sum(e[1] for _, e in rest) / 1e3:8.1f}")
    return 0



if __name__ == "__main__":
    sys.exit(main())
