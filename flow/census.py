#!/usr/bin/env python3
# Routing census of the floorplan

import argparse
import bisect
import collections
import heapq
import math
import os
import re
import sys
import time

# The acceptance figure of the floorplan plan: no boundary may ask for more of its tracks
LIMIT = 0.60

# Rails take two of the eight met1 tracks of a row, and the pin access of the cells (li1 pins reached through
# met1 vias) about a quarter more, so half the met1 tracks over placement rows are left to through-routes
MET1_CELL_SHARE = 0.5

# Every fourth met4 track is kept free for the chip's nets outside the macro outlines
RESERVED_MET4_MODULO = 4
RESERVED_MET4_INDEX = 3

SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
DEFAULT_DIRECTION = {"met1": "HORIZONTAL", "met2": "VERTICAL", "met3": "HORIZONTAL", "met4": "VERTICAL"}
POWER_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1", "vccd2", "vssd2"}

# Nets with more pins than this (clocks, resets, scan enable) do not vote on the unit of a cell
VOTE_FANOUT = 64

START_UTILIZATION = 0.45
REGION_HALO = 5.0
PADDED_PINS = 5


class InputError(Exception):
    pass


def progress(message):
    print("census: " + message, flush=True)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError("cannot read %s (%s)" % (path, error.strerror))


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise InputError("%s: cannot parse number %r" % (where, token))


def stem(name):
    name = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", name)


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "CORE"
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def signal_pins(self):
        return [pin for pin in self.pins.values() if pin["use"] not in ("POWER", "GROUND")
                and pin["name"] not in POWER_PINS]


class Library:
    def __init__(self):
        self.layers = {}
        self.masters = {}
        self.sites = {}


def read_lef(path, library):
    lines = read_lines(path)
    index = 0

    def statements(end_name):
        nonlocal index
        while index < len(lines):
            words = lines[index].split("#", 1)[0].split()
            index += 1
            if not words:
                continue
            if words[0] == "END" and (len(words) == 1 and end_name is None or words[1:] == [end_name]):
                return
            yield words
        raise InputError("%s: block %s is not closed" % (path, end_name))

    def skip(end_name):
        for _ in statements(end_name):
            pass

    while index < len(lines):
        words = lines[index].split("#", 1)[0].split()
        index += 1
        if not words:
            continue
        keyword = words[0]
        block = words[-1] != ";"
        if keyword == "LAYER" and block:
            layer = {"name": words[1], "type": None, "direction": None, "width": None, "spacing": []}
            table = False
            for inner in statements(words[1]):
                where = "%s: layer %s" % (path, words[1])
                if inner[0] == "TYPE":
                    layer["type"] = inner[1]
                elif inner[0] == "DIRECTION":
                    layer["direction"] = inner[1]
                elif inner[0] == "WIDTH" and table:
                    layer["spacing"].append((number(inner[1], where), number(inner[2], where)))
                elif inner[0] == "WIDTH":
                    layer["width"] = number(inner[1], where)
                elif inner[0] == "SPACING":
                    layer["spacing"].append((0.0, number(inner[1], where)))
                elif inner[0] == "SPACINGTABLE":
                    table = True
                    continue
                if inner[-1] == ";":
                    table = False
            library.layers[words[1]] = layer
        elif keyword == "SITE" and block:
            for inner in statements(words[1]):
                if inner[0] == "SIZE":
                    library.sites[words[1]] = (number(inner[1], path), number(inner[3], path))
        elif keyword == "MACRO":
            master = Master(words[1])
            for inner in statements(words[1]):
                if inner[0] == "CLASS":
                    master.kind = inner[1]
                elif inner[0] == "SIZE":
                    master.width = number(inner[1], path)
                    master.height = number(inner[3], path)
                elif inner[0] == "PIN":
                    pin = {"name": inner[1], "direction": "INPUT", "use": "SIGNAL", "rects": []}
                    layer = None
                    for detail in statements(inner[1]):
                        if detail[0] == "DIRECTION":
                            pin["direction"] = detail[1]
                        elif detail[0] == "USE":
                            pin["use"] = detail[1]
                        elif detail[0] == "PORT":
                            for shape in statements(None):
                                if shape[0] == "LAYER":
                                    layer = shape[1]
                                elif shape[0] == "RECT":
                                    corners = shape[3:7] if shape[1] == "MASK" else shape[1:5]
                                    values = [number(value, path) for value in corners]
                                    pin["rects"].append((layer, values[0], values[1], values[2], values[3]))
                    master.pins[pin["name"]] = pin
                elif inner[0] == "OBS":
                    skip(None)
            library.masters[master.name] = master
        elif block and keyword in ("VIA", "VIARULE", "NONDEFAULTRULE"):
            skip(words[1])
        elif block and keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            skip(keyword)


def layer_direction(library, name):
    layer = library.layers.get(name)
    if layer and layer["direction"]:
        return layer["direction"]
    return DEFAULT_DIRECTION[name]


def layer_clearance(library, name, shape_width):
    layer = library.layers.get(name)
    if not layer or layer["width"] is None:
        raise InputError("no width of layer %s in the technology LEF" % name)
    spacing = 0.0
    for min_width, value in sorted(layer["spacing"]):
        if shape_width >= min_width:
            spacing = value
    return spacing + layer["width"] / 2.0


# DEF

class Floorplan:
    def __init__(self):
        self.scale = 1000.0
        self.die = None
        self.rows = []
        self.tracks = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.shapes = []
        self.regions = {}
        self.groups = []
        self.nets = []


def orient_point(orient, x, y, width, height):
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise InputError("unknown orientation %s" % orient)


def read_def(path, want_nets):
    lines = read_lines(path)
    plan = Floorplan()
    index = 0

    def points(tokens, where):
        found = []
        position = 0
        while position < len(tokens):
            if tokens[position] == "(":
                x = tokens[position + 1]
                y = tokens[position + 2]
                found.append((x, y))
                position = tokens.index(")", position)
            position += 1
        previous = None
        result = []
        for x, y in found:
            if x == "*":
                x = previous[0]
            else:
                x = number(x, where) / plan.scale
            if y == "*":
                y = previous[1]
            else:
                y = number(y, where) / plan.scale
            previous = (x, y)
            result.append(previous)
        return result

    def section(name):
        nonlocal index
        statement = []
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "END" and words[1:2] == [name] and not statement:
                return
            statement.extend(words)
            if statement[-1].endswith(";"):
                if statement[0] == "-":
                    yield [token.replace("\\", "") for token in statement]
                statement = []
        raise InputError("%s: section %s is not closed" % (path, name))

    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        keyword = words[0]
        where = "%s:%d" % (path, index)
        if keyword == "UNITS":
            plan.scale = number(words[3], where)
        elif keyword == "DIEAREA":
            corners = points(words, where)
            xs = [point[0] for point in corners]
            ys = [point[1] for point in corners]
            plan.die = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            plan.rows.append((words[2], number(words[3], where) / plan.scale, number(words[4], where) / plan.scale,
                              int(words[7]), int(words[9]), number(words[11], where) / plan.scale,
                              number(words[12], where) / plan.scale))
        elif keyword == "TRACKS":
            start = number(words[2], where) / plan.scale
            count = int(words[4])
            step = number(words[6], where) / plan.scale
            for layer in words[8:]:
                if layer == ";":
                    break
                plan.tracks.setdefault(layer, {})[words[1]] = (start, count, step)
        elif keyword == "COMPONENTS":
            for tokens in section("COMPONENTS"):
                name, master = tokens[1], tokens[2]
                place = None
                for position, token in enumerate(tokens):
                    if token in ("PLACED", "FIXED", "COVER"):
                        x = number(tokens[position + 2], where) / plan.scale
                        y = number(tokens[position + 3], where) / plan.scale
                        place = (x, y, tokens[position + 5], token)
                plan.components[name] = (master, place)
        elif keyword == "PINS":
            for tokens in section("PINS"):
                name = tokens[1]
                direction = "INPUT"
                rect = None
                place = None
                for position, token in enumerate(tokens):
                    if token == "DIRECTION":
                        direction = tokens[position + 1]
                    elif token == "LAYER" and rect is None:
                        corners = points(tokens[position:position + 10], where)[:2]
                        rect = corners
                    elif token in ("PLACED", "FIXED", "COVER") and place is None:
                        x = number(tokens[position + 2], where) / plan.scale
                        y = number(tokens[position + 3], where) / plan.scale
                        place = (x, y)
                if place is not None:
                    if rect:
                        place = (place[0] + (rect[0][0] + rect[1][0]) / 2.0,
                                 place[1] + (rect[0][1] + rect[1][1]) / 2.0)
                    plan.pins[name] = (place, direction)
        elif keyword == "BLOCKAGES":
            for tokens in section("BLOCKAGES"):
                layer = tokens[2] if tokens[1] == "LAYER" else "PLACEMENT"
                for position, token in enumerate(tokens):
                    if token in ("RECT", "POLYGON"):
                        end = tokens.index(";", position) if token == "POLYGON" else position + 9
                        corners = points(tokens[position:end], where)
                        xs = [point[0] for point in corners]
                        ys = [point[1] for point in corners]
                        plan.blockages.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword == "SPECIALNETS":
            for tokens in section("SPECIALNETS"):
                read_special_wires(plan, tokens, where, points)
        elif keyword == "NETS" and want_nets:
            for tokens in section("NETS"):
                name = tokens[1]
                pins = []
                position = 2
                use = "SIGNAL"
                while position < len(tokens) and tokens[position] == "(":
                    pins.append((tokens[position + 1], tokens[position + 2]))
                    position += 4
                if "USE" in tokens:
                    use = tokens[tokens.index("USE") + 1]
                if use not in ("POWER", "GROUND"):
                    plan.nets.append((name, pins))
        elif keyword == "REGIONS":
            for tokens in section("REGIONS"):
                corners = points(tokens, where)
                rects = [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                         for a, b in zip(corners[0::2], corners[1::2])]
                plan.regions[tokens[1]] = rects
        elif keyword == "GROUPS":
            for tokens in section("GROUPS"):
                patterns = []
                region = None
                for position, token in enumerate(tokens[2:], 2):
                    if token == "+":
                        if tokens[position + 1] == "REGION":
                            region = tokens[position + 2]
                        break
                    if token != ";":
                        patterns.append(token)
                plan.groups.append((tokens[1], patterns, region))
        elif keyword in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES",
                         "PROPERTYDEFINITIONS", "FILLS", "PINPROPERTIES", "SCANCHAINS", "STYLES"):
            for _ in section(keyword):
                pass
    if plan.die is None:
        raise InputError("%s has no DIEAREA" % path)
    return plan


def read_special_wires(plan, tokens, where, points):
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 2 < len(tokens):
            layer = tokens[position + 1]
            try:
                width = float(tokens[position + 2]) / plan.scale
            except ValueError:
                position += 1
                continue
            shape = "STRIPE"
            cursor = position + 3
            while cursor < len(tokens) and tokens[cursor] == "+":
                if tokens[cursor + 1] == "SHAPE":
                    shape = tokens[cursor + 2]
                cursor += 3
            end = cursor
            while end < len(tokens) and tokens[end] not in ("NEW", ";", "+"):
                end += 1
            corners = points(tokens[cursor:end], where)
            if width > 0:
                for first, second in zip(corners, corners[1:]):
                    half = width / 2.0
                    plan.shapes.append((layer, shape, width,
                                        (min(first[0], second[0]) - half, min(first[1], second[1]) - half,
                                         max(first[0], second[0]) + half, max(first[1], second[1]) + half)))
            position = end
        elif token == "RECT" and position + 1 < len(tokens):
            layer = tokens[position + 1]
            corners = points(tokens[position + 2:position + 10], where)[:2]
            width = min(abs(corners[1][0] - corners[0][0]), abs(corners[1][1] - corners[0][1]))
            plan.shapes.append((layer, "RECT", width,
                                (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
                                 max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1]))))
            position += 2
        else:
            position += 1


# Verilog netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.vectors = {}
        self.instances = []


def read_netlist(path):
    lines = read_lines(path)
    text = "\n".join(lines)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    module = None

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def fail(message):
        raise InputError("%s: %s near token %d (%s)" % (path, message, position, " ".join(tokens[position:position + 8])))

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(name_of(tokens[position + 1]))
            modules[module.name] = module
            end = tokens.index(";", position)
            module.ports = [name_of(item) for item in tokens[position + 2:end] if item not in ("(", ")", ",")]
            position = end + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            fail("statement outside a module")
        elif token in ("input", "output", "inout", "wire", "reg"):
            end = tokens.index(";", position)
            items = tokens[position + 1:end]
            width = None
            if items and items[0] == "[":
                try:
                    width = (int(items[1]), int(items[3]))
                except (ValueError, IndexError):
                    fail("cannot parse a range")
                items = items[5:]
            for item in items:
                if item == ",":
                    continue
                name = name_of(item)
                if token in ("input", "output", "inout"):
                    module.directions[name] = token
                if width is not None:
                    module.vectors[name] = width
            position = end + 1
        elif token == "assign":
            end = tokens.index(";", position)
            equal = tokens.index("=", position)
            left = expression_bits(module, tokens[position + 1:equal], fail)
            right = expression_bits(module, tokens[equal + 1:end], fail)
            module.instances.append(("$assign", "$assign%d" % position, {"Y": left, "A": right}))
            position = end + 1
        else:
            cell = name_of(token)
            cursor = position + 1
            if tokens[cursor] == "#":
                depth = 0
                cursor += 1
                while True:
                    if tokens[cursor] == "(":
                        depth += 1
                    elif tokens[cursor] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    cursor += 1
                cursor += 1
            instance = name_of(tokens[cursor])
            if tokens[cursor + 1] != "(":
                fail("cannot parse an instance")
            cursor += 2
            connections = {}
            while tokens[cursor] != ")":
                if tokens[cursor] == ",":
                    cursor += 1
                    continue
                if tokens[cursor] != ".":
                    fail("positional connections are not read")
                port = name_of(tokens[cursor + 1])
                if tokens[cursor + 2] != "(":
                    fail("cannot parse a connection")
                depth = 1
                start = cursor + 3
                cursor = start
                while depth:
                    if tokens[cursor] == "(":
                        depth += 1
                    elif tokens[cursor] == ")":
                        depth -= 1
                    cursor += 1
                connections[port] = expression_bits(module, tokens[start:cursor - 1], fail)
            if tokens[cursor + 1] != ";":
                fail("an instance does not end with a semicolon")
            module.instances.append((cell, instance, connections))
            position = cursor + 2
    if not modules:
        raise InputError("%s holds no module" % path)
    return modules


def expression_bits(module, tokens, fail):
    bits = []
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def term():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            if re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1] == "{":
                count = int(tokens[position])
                position += 2
                inner = []
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    inner.extend(term())
                position += 2
                return inner * count
            found = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                found.extend(term())
            position += 1
            return found
        if "'" in token:
            position += 1
            size = token.split("'")[0]
            return [None] * (int(size) if size else 32)
        if re.fullmatch(r"\d+", token):
            position += 1
            return [None] * 32
        name = name_of(token)
        position += 1
        width = module.vectors.get(name)
        if position < len(tokens) and tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 5
            else:
                last = first
                position += 3
            step = -1 if first >= last else 1
            return ["%s[%d]" % (name, index) for index in range(first, last + step, step)]
        if width is None:
            return [name]
        step = -1 if width[0] >= width[1] else 1
        return ["%s[%d]" % (name, index) for index in range(width[0], width[1] + step, step)]

    try:
        while position < len(tokens):
            if tokens[position] == ",":
                position += 1
                continue
            bits.extend(term())
    except (IndexError, ValueError):
        fail("cannot parse an expression")
    return bits


def port_bits(module, port):
    width = module.vectors.get(port)
    if width is None:
        return [port]
    step = -1 if width[0] >= width[1] else 1
    return ["%s[%d]" % (port, index) for index in range(width[0], width[1] + step, step)]


def leaf_pin_names(master, port, count):
    if count == 1 and port in master.pins:
        return [port]
    return ["%s[%d]" % (port, index) for index in range(count - 1, -1, -1)]


def find_top(modules, top):
    if top:
        if top not in modules:
            raise InputError("the netlist has no module %s" % top)
        return modules[top]
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    roots = [module for name, module in modules.items() if name not in used]
    if len(roots) != 1:
        raise InputError("cannot tell the top module (give --top)")
    return roots[0]


def module_cells(modules, library, name, memo):
    if name in memo:
        return memo[name]
    cells = 0
    area = 0.0
    padded = 0
    for cell, _, _ in modules[name].instances:
        if cell in modules:
            inner = module_cells(modules, library, cell, memo)
            cells += inner[0]
            area += inner[1]
            padded += inner[2]
        elif cell in library.masters:
            master = library.masters[cell]
            cells += 1
            area += master.width * master.height
            padded += len(master.signal_pins()) >= PADDED_PINS
        elif cell != "$assign":
            raise InputError("cell %s of module %s is in no LEF" % (cell, name))
    memo[name] = (cells, area, padded)
    return memo[name]


# Design connectivity: instances with their masters and positions, nets with their pins

class Design:
    def __init__(self):
        self.instances = {}
        self.nets = []
        self.units = set()


def design_from_netlist(modules, top, library):
    design = Design()
    nets = collections.defaultdict(list)
    for port in top.ports:
        direction = top.directions.get(port, "input")
        for bit in port_bits(top, port):
            nets[bit].append(("PIN", bit, "out" if direction == "input" else "in"))
    for cell, instance, connections in top.instances:
        if cell == "$assign":
            raise InputError("assign statements in the top module are not read")
        if cell in modules:
            design.units.add(instance)
            design.instances[instance] = ("unit", cell)
            unit = modules[cell]
            for port, bits in connections.items():
                names = port_bits(unit, port)
                if len(names) != len(bits):
                    raise InputError("%s.%s: %d bits connect to a %d-bit port" % (instance, port, len(bits), len(names)))
                direction = "out" if unit.directions.get(port) == "output" else "in"
                for pin, bit in zip(names, bits):
                    if bit is not None:
                        nets[bit].append((instance, pin, direction))
        elif cell in library.masters:
            master = library.masters[cell]
            design.instances[instance] = ("cell", cell)
            for port, bits in connections.items():
                for pin, bit in zip(leaf_pin_names(master, port, len(bits)), bits):
                    if bit is None:
                        continue
                    if pin not in master.pins:
                        raise InputError("%s (%s) has no pin %s in the LEF" % (instance, cell, pin))
                    direction = "out" if master.pins[pin]["direction"] == "OUTPUT" else "in"
                    nets[bit].append((instance, pin, direction))
        else:
            raise InputError("cell %s of %s is in no LEF and no module" % (cell, instance))
    design.nets = [(name, pins) for name, pins in nets.items() if len(pins) > 1]
    return design


def design_from_def(plan, library):
    design = Design()
    for name, (master, _) in plan.components.items():
        if master not in library.masters:
            raise InputError("component %s: master %s is in no LEF" % (name, master))
        design.instances[name] = ("cell", master)
    for name, pins in plan.nets:
        terminals = []
        for component, pin in pins:
            if component == "PIN":
                direction = plan.pins.get(pin, (None, "INPUT"))[1]
                terminals.append(("PIN", pin, "out" if direction == "INPUT" else "in"))
                continue
            if component not in design.instances:
                raise InputError("net %s names an unknown component %s" % (name, component))
            master = library.masters[design.instances[component][1]]
            if pin not in master.pins:
                raise InputError("net %s: %s has no pin %s" % (name, master.name, pin))
            direction = "out" if master.pins[pin]["direction"] == "OUTPUT" else "in"
            terminals.append((component, pin, direction))
        if len(terminals) > 1:
            design.nets.append((name, terminals))
    return design


# Units of instances: by name where the name says it, else by the vote of the cells around

def longest_prefix(name, keys):
    best = None
    for key in keys:
        if name == key or name.startswith(key + "."):
            if best is None or len(key) > len(best):
                best = key
    return best


def macro_wrapper(name):
    return name.rsplit(".", 1)[0] if "." in name else name


def name_labels(design, keys, macros):
    wrappers = {macro_wrapper(name): name for name in macros}
    labels = {}
    for name in design.instances:
        if name in macros:
            labels[name] = macro_wrapper(name)
            continue
        key = longest_prefix(name, keys)
        if key is None:
            key = longest_prefix(name, wrappers)
        if key is None and not name.startswith("_") and "." in name:
            key = name.split(".", 1)[0]
        if key is not None:
            labels[name] = key
    return labels


def net_neighbours(design):
    neighbours = collections.defaultdict(list)
    for _, pins in design.nets:
        members = [pin[0] for pin in pins if pin[0] != "PIN"]
        if len(members) < 2 or len(members) > VOTE_FANOUT:
            continue
        weight = 1.0 / (len(members) - 1)
        drivers = {pin[0] for pin in pins if pin[2] == "out"}
        for member in members:
            neighbours[member].append((members, weight, member in drivers))
    return neighbours


def propagate_labels(design, labels, macros):
    # Cells whose name names no unit take the unit of the cells around them, each net's vote shared by its
    # pins. Logic first joins the unit that it feeds, capture registers included, and only then the unit that
    # feeds it, where capture registers do not vote, because they stand at their macro and not with their readers.
    neighbours = net_neighbours(design)
    wrappers = {macro_wrapper(name) for name in macros}
    labels = dict(labels)
    for downstream in (True, False):
        voters = {name for name, label in labels.items()
                  if name not in macros and (downstream or label not in wrappers)}
        open_set = [name for name in design.instances if name not in labels]
        while open_set:
            found = {}
            for name in open_set:
                votes = collections.Counter()
                for members, weight, drives in neighbours.get(name, ()):
                    if downstream and not drives:
                        continue
                    for member in members:
                        if member != name and member in voters:
                            votes[labels[member]] += weight
                if votes:
                    found[name] = max(sorted(votes), key=lambda label: votes[label])
            if not found:
                break
            labels.update(found)
            voters.update(found)
            open_set = [name for name in open_set if name not in found]
    return labels


def propagate_stems(design):
    # Unnamed cells take the register name of the nearest named cell, which names the buses they drive
    neighbours = net_neighbours(design)
    stems = {name: stem(name) for name in sorted(design.instances)
             if named(name) and design.instances[name][0] == "cell"}
    frontier = list(stems)
    while frontier:
        following = []
        for name in frontier:
            for members, _, _ in neighbours.get(name, ()):
                for member in members:
                    if member not in stems and design.instances[member][0] == "cell":
                        stems[member] = stems[name]
                        following.append(member)
        frontier = following
    return stems


# Floorplan geometry

class Obstacle:
    def __init__(self, name, rect, macro):
        self.name = name
        self.x0, self.y0, self.x1, self.y1 = rect
        self.macro = macro


def find_obstacles(plan, library):
    obstacles = []
    for name, (master, place) in plan.components.items():
        cell = library.masters.get(master)
        if cell is None or cell.kind != "BLOCK":
            continue
        if place is None:
            raise InputError("macro %s is not placed in the DEF" % name)
        x, y, orient, _ = place
        width, height = (cell.height, cell.width) if orient in ("E", "W", "FE", "FW") else (cell.width, cell.height)
        obstacles.append(Obstacle(macro_wrapper(name), (x, y, x + width, y + height), True))
    by_layer = collections.defaultdict(set)
    for layer, rect in plan.blockages:
        by_layer[layer].add(rect)
    common = set.intersection(*(by_layer[layer] for layer in SIGNAL_LAYERS))
    for count, rect in enumerate(sorted(common)):
        obstacles.append(Obstacle("keep-out" if len(common) == 1 else "keep-out %d" % (count + 1), rect, False))
    return obstacles


def macro_rows(obstacles):
    macros = sorted((item for item in obstacles if item.macro), key=lambda item: item.y0)
    rows = []
    for item in macros:
        for row in rows:
            if any(item.y0 < other.y1 and other.y0 < item.y1 for other in row):
                row.append(item)
                break
        else:
            rows.append([item])
    for item in obstacles:
        if item.macro:
            continue
        overlaps = [(min(item.y1, max(o.y1 for o in row)) - max(item.y0, min(o.y0 for o in row)), position)
                    for position, row in enumerate(rows)]
        overlaps = [entry for entry in overlaps if entry[0] > 0]
        if overlaps:
            rows[max(overlaps)[1]].append(item)
    for row in rows:
        row.sort(key=lambda item: item.x0)
    rows.sort(key=lambda row: sum(item.y0 + item.y1 for item in row) / len(row))
    return rows


def row_names(count):
    if count == 3:
        return ["south row", "centre row", "north row"]
    if count == 2:
        return ["south row", "north row"]
    if count == 1:
        return ["macro row"]
    return ["row %d" % (position + 1) for position in range(count)]


class Boundary:
    def __init__(self, name, kind, axis, position, low, high):
        self.name = name
        self.kind = kind
        self.axis = axis
        self.position = position
        self.low = low
        self.high = high
        self.supply = {}
        self.removed = {}
        self.demand = 0
        self.buses = collections.Counter()
        self.stems = collections.Counter()

    def length(self):
        return self.high - self.low

    def total_supply(self):
        return sum(self.supply.values())

    def use(self):
        supply = self.total_supply()
        return self.demand / supply if supply > 0 else float("inf")


def row_gaps(row, die):
    gaps = []
    if row[0].x0 > die[0] + 0.01:
        gaps.append((None, row[0], die[0], row[0].x0))
    for left, right in zip(row, row[1:]):
        if right.x0 > left.x1 + 0.01:
            gaps.append((left, right, left.x1, right.x0))
    if row[-1].x1 < die[2] - 0.01:
        gaps.append((row[-1], None, row[-1].x1, die[2]))
    return gaps


def derive_boundaries(obstacles, die):
    rows = macro_rows(obstacles)
    names = row_names(len(rows))
    boundaries = []

    # Openings of each row, cut across the middle of the gap
    for row, row_name in zip(rows, names):
        for left, right, x0, x1 in row_gaps(row, die):
            sides = [item for item in (left, right) if item]
            bottom = max(item.y0 for item in sides)
            top = min(item.y1 for item in sides)
            if top <= bottom:
                bottom, top = min(item.y0 for item in sides), max(item.y1 for item in sides)
            label = "%s | %s" % (left.name if left else "west edge", right.name if right else "east edge")
            boundaries.append(Boundary("%s opening %s" % (row_name, label), "opening", "y",
                                       round((bottom + top) / 2.0, 3), x0, x1))

    # Channels between rows, and between the outer rows and the die edges
    layers = [None] + rows + [None]
    layer_names = ["die bottom"] + names + ["die top"]
    for position in range(len(layers) - 1):
        lower, upper = layers[position], layers[position + 1]
        channel = "%s / %s" % (layer_names[position].replace(" row", ""), layer_names[position + 1].replace(" row", ""))

        def floor(x):
            if lower is None:
                return die[1]
            for item in lower:
                if item.x0 <= x <= item.x1:
                    return item.y1
            for left, right, x0, x1 in row_gaps(lower, die):
                if x0 <= x <= x1:
                    return min(item.y1 for item in (left, right) if item)
            return die[1]

        def ceiling(x):
            if upper is None:
                return die[3]
            for item in upper:
                if item.x0 <= x <= item.x1:
                    return item.y0
            for left, right, x0, x1 in row_gaps(upper, die):
                if x0 <= x <= x1:
                    return max(item.y0 for item in (left, right) if item)
            return die[3]

        edges = {}
        for row in (lower, upper):
            for item in row or []:
                edges.setdefault(round(item.x0, 3), "%s west edge" % item.name)
                edges.setdefault(round(item.x1, 3), "%s east edge" % item.name)
        edges = sorted((x, label) for x, label in edges.items() if die[0] < x < die[2])
        cuts = []
        for x, label in edges:
            bottom = max(floor(x - 0.001), floor(x + 0.001), floor(x))
            top = min(ceiling(x - 0.001), ceiling(x + 0.001), ceiling(x))
            if top - bottom > 1.0:
                cuts.append((x, label, bottom, top))
        for count, (x, label, bottom, top) in enumerate(cuts):
            open_west = count == 0 and ceiling(die[0]) - floor(die[0]) > 1.0
            open_east = count == len(cuts) - 1 and ceiling(die[2]) - floor(die[2]) > 1.0
            kind = "mouth" if open_west or open_east else "section"
            boundaries.append(Boundary("channel %s at %s" % (channel, label), kind, "x", x, bottom, top))
        for (x, _, _, _), (next_x, _, _, _) in zip(cuts, cuts[1:]):
            middle = round((x + next_x) / 2.0, 3)
            bottom, top = floor(middle), ceiling(middle)
            if top - bottom > 1.0:
                boundaries.append(Boundary("channel %s band at x %.0f" % (channel, middle), "band", "x",
                                           middle, bottom, top))

        # Mouths where the openings of the rows meet the channel
        for row, facing in ((lower, "top"), (upper, "bottom")):
            if row is None:
                continue
            for left, right, x0, x1 in row_gaps(row, die):
                sides = [item for item in (left, right) if item]
                y = min(item.y1 for item in sides) if facing == "top" else max(item.y0 for item in sides)
                if not floor((x0 + x1) / 2.0) - 0.01 <= y <= ceiling((x0 + x1) / 2.0) + 0.01:
                    continue
                label = "%s | %s" % (left.name if left else "west edge", right.name if right else "east edge")
                boundaries.append(Boundary("channel %s mouth at %s" % (channel, label), "mouth", "y", y, x0, x1))
    return rows, boundaries


# Supply of each boundary, layer by layer

def track_positions(plan, library, layer, axis):
    direction = layer_direction(library, layer)
    # A vertical cut is crossed by the horizontal layers, whose tracks are the DEF's Y tracks
    if (axis == "x") != (direction == "HORIZONTAL"):
        return None
    key = "Y" if direction == "HORIZONTAL" else "X"
    if layer not in plan.tracks or key not in plan.tracks[layer]:
        raise InputError("the DEF has no %s tracks of %s" % (key, layer))
    return plan.tracks[layer][key]


def count_supply(plan, library, boundaries, obstacles):
    row_rects = []
    for site, x, y, count_x, count_y, step_x, step_y in plan.rows:
        site_width, site_height = library.sites.get(site, (step_x, 0.0))
        if site_height == 0.0:
            raise InputError("site %s of the rows is in no LEF" % site)
        width = max(count_x * (step_x or site_width), site_width)
        height = max(count_y * (step_y or site_height), site_height)
        row_rects.append((x, y, x + width, y + height))
    row_rects.sort(key=lambda rect: rect[1])
    shapes = collections.defaultdict(list)
    for layer, shape, width, rect in plan.shapes:
        if layer == "met1" and shape == "FOLLOWPIN":
            continue
        shapes[layer].append((width, rect))
    blockages = collections.defaultdict(list)
    for layer, rect in plan.blockages:
        blockages[layer].append(rect)
    macro_rects = [(item.x0, item.y0, item.x1, item.y1) for item in obstacles if item.macro]

    for boundary in boundaries:
        for layer in SIGNAL_LAYERS:
            tracks = track_positions(plan, library, layer, boundary.axis)
            if tracks is None:
                continue
            start, count, step = tracks
            first = max(0, int(math.ceil((boundary.low - start) / step - 1e-9)))
            last = min(count - 1, int(math.floor((boundary.high - start) / step + 1e-9)))
            positions = [(index, start + index * step) for index in range(first, last + 1)
                         if boundary.low < start + index * step < boundary.high]
            cut = boundary.position

            # Intervals along the cut that straps and blockages take, widened by the spacing
            def covering(rects, widen):
                intervals = []
                for width, rect in rects:
                    margin = widen(width)
                    if boundary.axis == "y":
                        if rect[1] <= cut <= rect[3]:
                            intervals.append((rect[0] - margin, rect[2] + margin))
                    elif rect[0] <= cut <= rect[2]:
                        intervals.append((rect[1] - margin, rect[3] + margin))
                intervals.sort()
                return intervals

            def inside(value, intervals):
                place = bisect.bisect_right(intervals, (value, float("inf")))
                return any(low < value < high for low, high in intervals[max(0, place - 8):place])

            strap_cover = covering(shapes[layer], lambda width: layer_clearance(library, layer, width))
            block_cover = covering([(0.0, rect) for rect in blockages[layer]],
                                   lambda width: layer_clearance(library, layer, 0.0))
            reserved = strapped = blocked = 0
            free = 0.0
            for index, value in positions:
                outside_macros = not any(rect[0] <= value <= rect[2] and rect[1] <= cut <= rect[3]
                                         for rect in macro_rects) if boundary.axis == "y" else True
                if layer == "met4" and index % RESERVED_MET4_MODULO == RESERVED_MET4_INDEX and outside_macros:
                    reserved += 1
                elif inside(value, strap_cover):
                    strapped += 1
                elif inside(value, block_cover):
                    blocked += 1
                elif layer == "met1" and any(rect[0] <= cut <= rect[2] and rect[1] <= value <= rect[3]
                                             for rect in row_rects):
                    free += 1.0 - MET1_CELL_SHARE
                else:
                    free += 1.0
            boundary.supply[layer] = free
            boundary.removed[layer] = (len(positions), reserved, strapped, blocked)


def nearest_line(lines, value):
    place = bisect.bisect_left(lines, value)
    candidates = [index for index in (place - 1, place) if 0 <= index < len(lines)]
    return min(candidates, key=lambda index: abs(lines[index] - value))


# Routing grid: gcells cut at every obstacle and boundary edge, macros and keep-outs blocked

class Grid:
    def __init__(self, die, obstacles, boundaries, gcell):
        xs = {die[0], die[2]}
        ys = {die[1], die[3]}
        for item in obstacles:
            xs.update((item.x0, item.x1))
            ys.update((item.y0, item.y1))
        for boundary in boundaries:
            if boundary.axis == "x":
                xs.add(boundary.position)
                ys.update((boundary.low, boundary.high))
            else:
                ys.add(boundary.position)
                xs.update((boundary.low, boundary.high))
        self.xs = self.refine(xs, die[0], die[2], gcell)
        self.ys = self.refine(ys, die[1], die[3], gcell)
        self.nx = len(self.xs) - 1
        self.ny = len(self.ys) - 1
        self.centres_x = [(a + b) / 2.0 for a, b in zip(self.xs, self.xs[1:])]
        self.centres_y = [(a + b) / 2.0 for a, b in zip(self.ys, self.ys[1:])]
        self.free = [True] * (self.nx * self.ny)
        for item in obstacles:
            for j in range(self.ny):
                if not item.y0 < self.centres_y[j] < item.y1:
                    continue
                for i in range(self.nx):
                    if item.x0 < self.centres_x[i] < item.x1:
                        self.free[j * self.nx + i] = False
        self.neighbours = [[] for _ in self.free]
        for j in range(self.ny):
            for i in range(self.nx):
                cell = j * self.nx + i
                if not self.free[cell]:
                    continue
                if i + 1 < self.nx and self.free[cell + 1]:
                    weight = self.centres_x[i + 1] - self.centres_x[i]
                    self.neighbours[cell].append((cell + 1, weight))
                    self.neighbours[cell + 1].append((cell, weight))
                if j + 1 < self.ny and self.free[cell + self.nx]:
                    weight = self.centres_y[j + 1] - self.centres_y[j]
                    self.neighbours[cell].append((cell + self.nx, weight))
                    self.neighbours[cell + self.nx].append((cell, weight))
        self.trees = {}

    @staticmethod
    def refine(values, low, high, gcell):
        values = sorted(round(value, 3) for value in values if low <= value <= high)
        merged = [values[0]]
        for value in values[1:]:
            if value - merged[-1] > 0.05:
                merged.append(value)
        lines = [merged[0]]
        for value in merged[1:]:
            base = lines[-1]
            span = value - base
            parts = int(math.ceil(span / gcell - 1e-9))
            for part in range(1, parts):
                lines.append(base + span * part / parts)
            lines.append(value)
        return lines

    def locate(self, x, y):
        i = min(max(bisect.bisect_right(self.xs, x) - 1, 0), self.nx - 1)
        j = min(max(bisect.bisect_right(self.ys, y) - 1, 0), self.ny - 1)
        cell = j * self.nx + i
        if self.free[cell]:
            return cell
        best = None
        for step_i, step_j in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            a, b = i, j
            while 0 <= a < self.nx and 0 <= b < self.ny and not self.free[b * self.nx + a]:
                a += step_i
                b += step_j
            if 0 <= a < self.nx and 0 <= b < self.ny:
                dx = max(self.xs[a] - x, 0.0, x - self.xs[a + 1])
                dy = max(self.ys[b] - y, 0.0, y - self.ys[b + 1])
                distance = dx + dy
                if best is None or distance < best[0]:
                    best = (distance, b * self.nx + a)
        if best is None:
            raise InputError("no free gcell near (%.1f, %.1f)" % (x, y))
        return best[1]

    def tree(self, source):
        parents = self.trees.get(source)
        if parents is not None:
            return parents
        distance = [math.inf] * len(self.free)
        parents = [-1] * len(self.free)
        distance[source] = 0.0
        heap = [(0.0, source)]
        while heap:
            value, cell = heapq.heappop(heap)
            if value > distance[cell]:
                continue
            for other, weight in self.neighbours[cell]:
                candidate = value + weight
                if candidate < distance[other] - 1e-9:
                    distance[other] = candidate
                    parents[other] = cell
                    heapq.heappush(heap, (candidate, other))
        self.trees[source] = parents
        return parents

    def crossing_edges(self, boundary):
        edges = []
        if boundary.axis == "x":
            i = nearest_line(self.xs, boundary.position)
            for j in range(self.ny):
                if self.ys[j] >= boundary.low - 0.01 and self.ys[j + 1] <= boundary.high + 0.01:
                    left = j * self.nx + i - 1
                    if i > 0 and self.free[left] and self.free[left + 1]:
                        edges.append((left, left + 1))
        else:
            j = nearest_line(self.ys, boundary.position)
            for i in range(self.nx):
                if self.xs[i] >= boundary.low - 0.01 and self.xs[i + 1] <= boundary.high + 0.01:
                    below = (j - 1) * self.nx + i
                    if j > 0 and self.free[below] and self.free[below + self.nx]:
                        edges.append((below, below + self.nx))
        return edges


# Positions of pins

def placed_origin(plan, name):
    master, place = plan.components.get(name, (None, None))
    if place is None:
        raise InputError("component %s is not placed in the DEF" % name)
    return place


def macro_pin_position(plan, library, instance, master_name, pin):
    x, y, orient, _ = placed_origin(plan, instance)
    master = library.masters[plan.components[instance][0]]
    if pin not in master.pins:
        raise InputError("macro %s (%s) has no pin %s" % (instance, master.name, pin))
    rects = master.pins[pin]["rects"]
    if not rects:
        raise InputError("pin %s of %s has no shape in the LEF" % (pin, master_name))
    px = (min(rect[1] for rect in rects) + max(rect[3] for rect in rects)) / 2.0
    py = (min(rect[2] for rect in rects) + max(rect[4] for rect in rects)) / 2.0
    dx, dy = orient_point(orient, px, py, master.width, master.height)
    return x + dx, y + dy


def cell_centre(plan, library, instance, master_name):
    x, y, orient, _ = placed_origin(plan, instance)
    master = library.masters[master_name]
    dx, dy = orient_point(orient, master.width / 2.0, master.height / 2.0, master.width, master.height)
    return x + dx, y + dy


def io_position(plan, pin):
    if pin not in plan.pins:
        raise InputError("port %s has no placed pin in the DEF" % pin)
    return plan.pins[pin][0]


def named(name):
    return "." in name and not name.startswith("_")


# Routing of the census nets

class Census:
    def __init__(self, grid, boundaries):
        self.grid = grid
        self.boundaries = boundaries
        self.edge_boundaries = collections.defaultdict(list)
        for position, boundary in enumerate(boundaries):
            for first, second in grid.crossing_edges(boundary):
                self.edge_boundaries[(first, second)].append(position)
        self.widths = collections.Counter()
        self.routed = 0

    def route(self, source, sinks, driver_group):
        # Sinks are (cell, group, stem); the net is the union of shortest paths from its driver
        parents = self.grid.tree(source)
        tree_edges = set()
        seen_buses = set()
        for cell, group, bus_stem in sinks:
            if cell == source:
                continue
            if parents[cell] < 0:
                raise InputError("no path between gcells %d and %d" % (source, cell))
            node = cell
            while node != source:
                parent = parents[node]
                edge = (min(node, parent), max(node, parent))
                crossed = self.edge_boundaries.get(edge)
                if crossed:
                    tree_edges.add(edge)
                    for position in crossed:
                        seen_buses.add((position, (driver_group, group, bus_stem)))
                node = parent
        for edge in tree_edges:
            for position in self.edge_boundaries[edge]:
                self.boundaries[position].demand += 1
                self.boundaries[position].stems[sinks[0][2]] += 1
        for position, key in seen_buses:
            self.boundaries[position].buses[key] += 1
        self.routed += 1


def nearest_in_region(rects, x, y):
    best = None
    for x0, y0, x1, y1 in rects:
        px = min(max(x, x0), x1)
        py = min(max(y, y0), y1)
        distance = abs(px - x) + abs(py - y)
        if best is None or distance < best[0]:
            best = (distance, px, py)
    return best[1], best[2]


def region_centre(rects):
    area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects) or 1.0
    return (sum((rect[0] + rect[2]) / 2.0 * (rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects) / area,
            sum((rect[1] + rect[3]) / 2.0 * (rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects) / area)


def read_regions(path):
    regions = collections.defaultdict(list)
    for line_number, line in enumerate(read_lines(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 5:
            raise InputError("%s:%d: expected a unit and four coordinates" % (path, line_number))
        values = [number(word, "%s:%d" % (path, line_number)) for word in words[1:]]
        if values[2] <= values[0] or values[3] <= values[1]:
            raise InputError("%s:%d: empty rectangle" % (path, line_number))
        regions[words[0]].append(tuple(values))
    if not regions:
        raise InputError("%s holds no region" % path)
    return dict(regions)


def regions_from_def(plan):
    regions = {}
    for _, patterns, region in plan.groups:
        if region is None or region not in plan.regions:
            continue
        for pattern in patterns:
            key = pattern.replace("/", ".").rstrip("*").rstrip(".")
            regions.setdefault(key, []).extend(plan.regions[region])
    return regions


# Report

def table(header, rows, align=None):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    align = align or ["<"] + [">"] * (len(header) - 1)
    lines = [rule]
    for position, row in enumerate(cells):
        lines.append("  ".join(("{:%s%d}" % (align[column], widths[column])).format(value)
                               for column, value in enumerate(row)).rstrip())
        if position == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def unit_rows(areas):
    rows = []
    for group in sorted(areas):
        cells, area, padded = areas[group]
        site_area = 2 * 0.46 * 2.72 * padded
        needed = (area + site_area) / START_UTILIZATION
        side = math.sqrt(needed)
        rows.append([group, cells, "%.0f" % area, padded, "%.0f" % (area + site_area), "%.0f" % needed,
                     "%.0f" % ((side + 2 * REGION_HALO) ** 2)])
    return rows


def bus_label(key):
    driver, sink, bus_stem = key
    return "%s > %s" % (driver, sink), bus_stem


def write_report(args, title, model, boundaries, areas, widths, smallest_bus):
    ranked = sorted(boundaries, key=lambda item: (-item.use(), item.name))
    lines = heading(title, "=")
    lines += model + [""]
    lines += heading("Boundaries, worst first", "-")
    rows = []
    for boundary in ranked:
        layers = []
        for layer in SIGNAL_LAYERS:
            layers.append("%.0f" % boundary.supply[layer] if layer in boundary.supply else "")
        reserved = sum(boundary.removed[layer][1] for layer in boundary.removed)
        strapped = sum(boundary.removed[layer][2] + boundary.removed[layer][3] for layer in boundary.removed)
        rows.append([boundary.name, boundary.kind, "%.1f" % boundary.length()] + layers +
                    [reserved, strapped, "%.0f" % boundary.total_supply(), boundary.demand,
                     "%.0f%%" % (100 * boundary.use())])
    lines += table(["boundary", "kind", "um"] + list(SIGNAL_LAYERS) +
                   ["reserved", "straps", "supply", "demand", "use"], rows, ["<", "<"] + [">"] * 11)
    lines.append("")
    over = [boundary for boundary in ranked if boundary.use() > LIMIT]
    for boundary in ranked[:args.worst]:
        lines += heading("Largest buses at %s (%d of %.0f tracks)" % (boundary.name, boundary.demand,
                                                                        boundary.total_supply()), "-")
        rows = []
        for key, bits in sorted(boundary.buses.items(), key=lambda item: (-item[1], item[0]))[:10]:
            pair, bus_stem = bus_label(key)
            rows.append([pair, bus_stem, bits])
        lines += table(["units", "bus", "bits"], rows, ["<", "<", ">"]) + [""]
        pairs = collections.defaultdict(set)
        for driver, sink, bus_stem in boundary.buses:
            pairs[bus_stem].add((driver, sink))
        rows = [[bus_stem, len(pairs[bus_stem]), bits]
                for bus_stem, bits in sorted(boundary.stems.items(), key=lambda item: (-item[1], item[0]))[:10]]
        lines += ["The crossing nets by bus name, over every pair of units:", ""]
        lines += table(["bus", "unit pairs", "nets"], rows, ["<", ">", ">"]) + [""]
    lines += heading("Units", "-")
    lines += table(["unit", "cells", "area um2", "padded cells", "with padding um2", "at 45% um2",
                    "square with halo um2"], unit_rows(areas)) + [""]
    lines += heading("Buses between units", "-")
    if smallest_bus > 1:
        lines += ["Buses of fewer than %d bits are left out." % smallest_bus, ""]
    rows = []
    for key, bits in sorted(widths.items(), key=lambda item: (-item[1], item[0])):
        if key[0] == key[1] or bits < smallest_bus:
            continue
        pair, bus_stem = bus_label(key)
        rows.append([pair, bus_stem, bits])
    lines += table(["units", "bus", "bits"], rows, ["<", "<", ">"]) + [""]
    if over:
        verdict = "FAIL, %d of %d boundaries above %.0f%% of their tracks (worst %.0f%% at %s)" % (
            len(over), len(boundaries), 100 * LIMIT, 100 * ranked[0].use(), ranked[0].name)
    else:
        verdict = "PASS, %d boundaries, the worst at %.0f%% (%s)" % (len(boundaries), 100 * ranked[0].use(),
                                                                    ranked[0].name)
    lines.append("Result: " + verdict + ".")
    text = "\n".join(lines) + "\n"
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text)
    progress(verdict + (" (report in %s)" % args.out if args.out else ""))
    return 1 if over else 0


# Modes

def load_library(paths):
    library = Library()
    for path in paths:
        progress("reading %s" % path)
        read_lef(path, library)
    for layer in SIGNAL_LAYERS:
        if layer not in library.layers:
            raise InputError("no LEF defines layer %s (give the technology LEF)" % layer)
    return library


def floorplan_census(args, plan, library):
    obstacles = find_obstacles(plan, library)
    if not any(item.macro for item in obstacles):
        raise InputError("%s places no macro" % args.def_file)
    rows, boundaries = derive_boundaries(obstacles, plan.die)
    if not boundaries:
        raise InputError("%s leaves no opening or channel between its macros" % args.def_file)
    progress("%d macro rows, %d obstacles, %d boundaries" % (len(rows), len(obstacles), len(boundaries)))
    count_supply(plan, library, boundaries, obstacles)
    grid = Grid(plan.die, obstacles, boundaries, args.gcell)
    progress("routing grid of %d x %d gcells, %d free" % (grid.nx, grid.ny, sum(grid.free)))
    return obstacles, boundaries, Census(grid, boundaries)


def model_text(args, mode_line):
    return [
        mode_line,
        "",
        "Each net is routed on a grid of gcells of at most %.0f um, cut at every macro, keep-out and boundary edge, "
        "along the union of the shortest paths from its driver to its sinks. Macros and keep-outs block met1 to "
        "met4. A boundary counts every tree edge of a net that crosses it. Supply is the DEF's tracks of the layers "
        "that cross the boundary (met2 and met4 for a horizontal cut, met1 and met3 for a vertical one), less the "
        "reserved met4 tracks (index 3 mod 4), the tracks under straps and blockages (width plus spacing), and "
        "%.0f%% of the met1 tracks over placement rows, which rails and pin access take. Padding takes placement "
        "sites, not tracks, so it appears in the unit areas only. The limit is %.0f%% of the supply."
        % (args.gcell, 100 * MET1_CELL_SHARE, 100 * LIMIT),
    ]


def plan_mode(args):
    library = load_library(args.lef)
    progress("reading %s" % args.def_file)
    plan = read_def(args.def_file, want_nets=False)
    progress("reading %s" % args.netlist)
    modules = read_netlist(args.netlist)
    top = find_top(modules, args.top)
    design = design_from_netlist(modules, top, library)
    if len(design.units) < 2:
        raise InputError("%s keeps %d units as modules, so it has no nets between units" %
                         (args.netlist, len(design.units)))
    regions = regions_from_def(plan)
    source = "the DEF's REGIONS"
    if not regions:
        if not args.regions:
            raise InputError("the floorplan defines no REGIONS, so a region table (--regions) is needed")
        regions = read_regions(args.regions)
        source = args.regions
    macros = {name for name, (kind, master) in design.instances.items()
              if kind == "cell" and library.masters[master].kind == "BLOCK"}
    for name in macros:
        placed_origin(plan, name)
    wrappers = {macro_wrapper(name): name for name in macros}
    for unit in design.units:
        if longest_prefix(unit, regions) is None:
            raise InputError("unit %s has no region in %s" % (unit, source))
    labels = name_labels(design, set(regions), macros)
    labels = {name: label for name, label in labels.items() if label in regions or label in wrappers}
    labels = propagate_labels(design, labels, macros)
    obstacles, boundaries, census = floorplan_census(args, plan, library)

    # Capture registers sit at the macro pins that they read
    capture = collections.defaultdict(list)
    for _, pins in design.nets:
        macro_pins = [(name, pin) for name, pin, _ in pins if name in macros]
        if not macro_pins:
            continue
        for name, _, _ in pins:
            if name not in macros and labels.get(name) in wrappers:
                for macro, pin in macro_pins:
                    if macro_wrapper(macro) == labels[name]:
                        capture[name].append(macro_pin_position(plan, library, macro, design.instances[macro][1], pin))
    capture_position = {name: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                        for name, points in capture.items()}

    # Area of every unit and of the top-level cells that joined it
    memo = {}
    areas = collections.defaultdict(lambda: [0, 0.0, 0])
    unassigned = 0
    for name, (kind, master) in design.instances.items():
        if name in macros:
            continue
        if kind == "unit":
            cells, area, padded = module_cells(modules, library, master, memo)
        else:
            cell = library.masters[master]
            cells, area, padded = 1, cell.width * cell.height, int(len(cell.signal_pins()) >= PADDED_PINS)
        label = labels.get(name)
        if label is None:
            unassigned += 1
            label = "(no unit)"
        totals = areas[label]
        totals[0] += cells
        totals[1] += area
        totals[2] += padded

    stems = propagate_stems(design)
    aliases = port_aliases(design)
    progress("routing %d nets of the netlist between units" % len(design.nets))
    started = time.time()
    skipped = 0
    for net_name, pins in design.nets:
        ends = {}
        driver = driver_port = driver_cell = None
        sink_ports = collections.Counter()
        for name, pin, direction in pins:
            if name == "PIN":
                group, point = "io " + pin, io_position(plan, pin)
            elif name in macros:
                group = macro_wrapper(name)
                point = macro_pin_position(plan, library, name, design.instances[name][1], pin)
            else:
                group = labels.get(name)
                if group is None:
                    skipped += 1
                    continue
                point = None
                if group in wrappers:
                    point = capture_position.get(name) or cell_centre_of_macro(plan, library, wrappers[group])
                if design.instances[name][0] == "unit":
                    if direction == "out":
                        driver_port = driver_port or stem(pin)
                    else:
                        sink_ports[stem(pin)] += 1
            points = ends.setdefault(group, [])
            if point is not None:
                points.append(point)
            if direction == "out" and driver is None:
                driver, driver_cell = group, name
                if name in macros:
                    driver_port = "%s.%s" % (name, stem(pin))
        if len(ends) < 2:
            continue
        driver = driver or next(iter(ends))
        net_stem = (driver_port or (sink_ports.most_common(1)[0][0] if sink_ports else None)
                    or (None if re.fullmatch(r"_\d+_", net_name) else stem(net_name))
                    or stems.get(driver_cell) or "logic")
        net_stem = aliases.get(net_stem, net_stem)
        fixed = {group: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                 for group, points in ends.items() if points}
        position = dict(fixed)
        for group in ends:
            if group not in position:
                position[group] = region_centre(regions[group])
        for _ in range(2):
            for group in ends:
                if group in fixed:
                    continue
                others = [position[other] for other in ends if other != group]
                reference = (sum(p[0] for p in others) / len(others), sum(p[1] for p in others) / len(others))
                position[group] = nearest_in_region(regions[group], *reference)
        sinks = []
        for group in ends:
            if group != driver:
                sinks.append((census.grid.locate(*position[group]), group, net_stem))
                census.widths[(driver, group, net_stem)] += 1
        census.route(census.grid.locate(*position[driver]), sinks, driver)
    progress("%d nets cross between units, routed in %.1f s; %d pins of cells without a unit" %
             (census.routed, time.time() - started, skipped))
    mode = ("Plan mode: floorplan %s, netlist %s (%d units kept as modules), unit regions from %s. Each unit's end "
            "of a net sits at the nearest point of its region to the mean of the net's other ends, capture "
            "registers sit at the macro pins that they read, and only nets between units are counted, so the "
            "limit leaves the rest of the tracks to the wiring inside each region."
            % (args.def_file, args.netlist, len(design.units), source))
    if unassigned:
        mode += " %d top-level cells reach no unit and are left out." % unassigned
    return write_report(args, "Routing census of the floorplan", model_text(args, mode), boundaries, areas,
                        census.widths, 1)


def cell_centre_of_macro(plan, library, name):
    master, place = plan.components[name]
    cell = library.masters[master]
    return place[0] + cell.width / 2.0, place[1] + cell.height / 2.0


def unit_keys(args, library):
    if not args.netlist:
        return set(), {}
    progress("reading %s" % args.netlist)
    modules = read_netlist(args.netlist)
    top = find_top(modules, args.top)
    design = design_from_netlist(modules, top, library)
    return unit_scopes(design.units), port_aliases(design)


def port_aliases(design):
    # A register word that enters a unit port is called by the port's name, on every bit, so that the bits
    # that the unit leaves unused still count with their bus (u_fac0.dout0 is part of memory_word)
    votes = collections.defaultdict(collections.Counter)
    for net_name, pins in design.nets:
        if re.fullmatch(r"_\d+_", net_name):
            continue
        for name, pin, direction in pins:
            if name != "PIN" and direction == "in" and design.instances[name][0] == "unit":
                votes[stem(net_name)][stem(pin)] += 1
    return {net_stem: counter.most_common(1)[0][0] for net_stem, counter in votes.items()}


def unit_scopes(units):
    # A unit that is the only one in its generate scope (u_mac_array.lanes[3].u_array_lane) takes the whole scope,
    # so that any of the lane's cells that synthesis left in the scope count with the lane
    parents = collections.Counter(unit.rsplit(".", 1)[0] for unit in units if "." in unit)
    scopes = set()
    for unit in units:
        parent = unit.rsplit(".", 1)[0] if "." in unit else None
        scopes.add(parent if parent and parents[parent] == 1 else unit)
    return scopes


def placed_design(args, library):
    keys, aliases = unit_keys(args, library)
    progress("reading %s" % args.def_file)
    plan = read_def(args.def_file, want_nets=True)
    design = design_from_def(plan, library)
    unplaced = [name for name, (_, place) in plan.components.items() if place is None]
    if unplaced:
        raise InputError("%d components of %s are not placed (%s ...)" % (len(unplaced), args.def_file, unplaced[0]))
    macros = {name for name, (kind, master) in design.instances.items() if library.masters[master].kind == "BLOCK"}
    labels = propagate_labels(design, name_labels(design, keys, macros), macros)
    return plan, design, macros, labels, aliases


def placed_mode(args):
    library = load_library(args.lef)
    plan, design, macros, labels, aliases = placed_design(args, library)
    obstacles, boundaries, census = floorplan_census(args, plan, library)

    areas = collections.defaultdict(lambda: [0, 0.0, 0])
    for name, (_, master) in design.instances.items():
        cell = library.masters[master]
        if name in macros or name not in labels:
            continue
        totals = areas[labels[name]]
        totals[0] += 1
        totals[1] += cell.width * cell.height
        totals[2] += len(cell.signal_pins()) >= PADDED_PINS

    stems = propagate_stems(design)
    progress("routing %d nets at their placed pins" % len(design.nets))
    started = time.time()
    for net_name, pins in design.nets:
        ends = set()
        source = driver_group = driver_name = macro_stem = None
        for name, pin, direction in pins:
            if name == "PIN":
                point, group = io_position(plan, pin), "io"
            elif name in macros:
                point = macro_pin_position(plan, library, name, design.instances[name][1], pin)
                group = macro_wrapper(name)
            else:
                point = cell_centre(plan, library, name, design.instances[name][1])
                group = labels.get(name, "(no unit)")
            cell = census.grid.locate(*point)
            if direction == "out" and source is None:
                source, driver_group, driver_name = cell, group, name
                if name in macros:
                    macro_stem = "%s.%s" % (name, stem(pin))
            ends.add((cell, group))
        if source is None:
            source, driver_group = min(ends)
        ends.discard((source, driver_group))
        if not ends:
            continue
        net_stem = macro_stem or stems.get(driver_name) or (stem(net_name) if named(net_name) else "logic")
        net_stem = aliases.get(net_stem, net_stem)
        sinks = []
        for cell, group in sorted(ends):
            sinks.append((cell, group, net_stem))
            if group != driver_group:
                census.widths[(driver_group, group, net_stem)] += 1
        census.route(source, sinks, driver_group)
    if not census.routed:
        raise InputError("%s has no net between two gcells" % args.def_file)
    progress("%d nets routed in %.1f s" % (census.routed, time.time() - started))
    mode = ("Placed mode: placed DEF %s, every net counted at its placed pins (cell centres, macro pins from the "
            "LEF and the macro's placement). Units, named by the registers' instance paths%s, only name the buses."
            % (args.def_file, " and the units of " + args.netlist if args.netlist else ""))
    return write_report(args, "Routing census of the placed design", model_text(args, mode), boundaries, areas,
                        census.widths, 16)


def regions_mode(args):
    library = load_library(args.lef)
    plan, design, macros, labels, _ = placed_design(args, library)
    obstacles = find_obstacles(plan, library)
    wrappers = {macro_wrapper(name) for name in macros}
    tiles = collections.defaultdict(collections.Counter)
    needed = collections.Counter()
    for name, (_, master) in design.instances.items():
        label = labels.get(name)
        if label is None or name in macros or label in wrappers:
            continue
        cell = library.masters[master]
        padding = 2 * 0.46 * 2.72 if len(cell.signal_pins()) >= PADDED_PINS else 0.0
        needed[label] += (cell.width * cell.height + padding) / START_UTILIZATION
        x, y = cell_centre(plan, library, name, master)
        tiles[label][(int((x - plan.die[0]) // args.tile), int((y - plan.die[1]) // args.tile))] += 1

    def tile_rect(tile):
        return (plan.die[0] + tile[0] * args.tile, plan.die[1] + tile[1] * args.tile,
                min(plan.die[0] + (tile[0] + 1) * args.tile, plan.die[2]),
                min(plan.die[1] + (tile[1] + 1) * args.tile, plan.die[3]))

    def free_area(rect):
        area = (rect[2] - rect[0]) * (rect[3] - rect[1])
        for item in obstacles:
            width = min(rect[2], item.x1) - max(rect[0], item.x0)
            height = min(rect[3], item.y1) - max(rect[1], item.y0)
            if width > 0 and height > 0:
                area -= width * height
        return max(area, 0.0)

    # Take each unit's densest tiles until they hold the area that the unit needs at the starting utilization
    lines = ["# Unit regions from the placed cells of %s: the densest tiles of %.0f um of each unit that hold "
             "its area at %.0f%% utilization" % (args.def_file, args.tile, 100 * START_UTILIZATION),
             "# unit x0 y0 x1 y1 (um)"]
    for label in sorted(tiles):
        chosen = set()
        area = 0.0
        for tile, count in sorted(tiles[label].items(), key=lambda item: (-item[1], item[0])):
            if area >= needed[label]:
                break
            chosen.add(tile)
            area += free_area(tile_rect(tile))
        for row in sorted({tile[1] for tile in chosen}):
            columns = sorted(tile[0] for tile in chosen if tile[1] == row)
            start = previous = columns[0]
            for column in columns[1:] + [None]:
                if column is not None and column == previous + 1:
                    previous = column
                    continue
                first, last = tile_rect((start, row)), tile_rect((previous, row))
                lines.append("%s %.2f %.2f %.2f %.2f" % (label, first[0], first[1], last[2], last[3]))
                start = previous = column
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress("%d regions of %d units written to %s" % (len(lines) - 2, len(tiles), args.out))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Routing census of a floorplan: nets and tracks at every boundary")
    parser.add_argument("mode", choices=("plan", "placed", "regions"))
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF (plan) or placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--netlist", help="synthesized netlist with the units kept as modules")
    parser.add_argument("--regions", help="region table: unit x0 y0 x1 y1 in um, one rectangle a line")
    parser.add_argument("--top", help="top module, else the one module that nothing instantiates")
    parser.add_argument("--out", help="report (or region table) to write")
    parser.add_argument("--gcell", type=float, default=40.0, help="largest gcell side, um")
    parser.add_argument("--worst", type=int, default=3, help="boundaries whose buses are listed")
    parser.add_argument("--tile", type=float, default=50.0, help="region tile, um")
    args = parser.parse_args()
    started = time.time()
    try:
        if args.mode == "plan":
            if not args.netlist:
                raise InputError("plan mode needs --netlist")
            status = plan_mode(args)
        elif args.mode == "placed":
            status = placed_mode(args)
        else:
            if not args.out:
                raise InputError("regions mode needs --out")
            status = regions_mode(args)
    except InputError as error:
        progress("ERROR: %s" % error)
        return 2
    except (ValueError, IndexError, KeyError) as error:
        # Keep status 1 for a boundary over the limit, whatever else goes wrong
        progress("ERROR: cannot read the inputs (%s: %s)" % (type(error).__name__, error))
        return 2
    progress("finished in %.1f s" % (time.time() - started))
    return status


if __name__ == "__main__":
    sys.exit(main())
