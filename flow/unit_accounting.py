#!/usr/bin/env python3
# Area and wire by unit

import argparse
import collections
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import census  # noqa: E402
import long_nets  # noqa: E402


class AccountingError(Exception):
    pass


def progress(message):
    print("accounting: " + message, flush=True)


# Units of the block, by instance path. A lane scope holds the lane and its operand delays in the array.
LANES = 8
UNITS = (["u_ingress"] + ["u_mac_array.lanes[%d]" % lane for lane in range(LANES)]
         + ["u_mac_array", "u_operand_bus", "u_recip", "u_weight", "u_seq", "u_formatter", "read stages", "top level"])
UNIT_NAMES = {"u_mac_array": "u_mac_array own logic", "read stages": "read stages (g_read, u_evb_read1)",
              "top level": "top level (capture, reset synchronizers)"}
for _lane in range(LANES):
    UNIT_NAMES["u_mac_array.lanes[%d]" % _lane] = "u_mac_array lane %d" % _lane

SEQUENCER = "u_seq"
SEQUENCER_MODULES = {
    "u_column": "column store", "u_entry": "entry scaling", "u_drain": "drain", "u_solve": "back substitution",
    "u_blocks": "block table", "u_scaler": "power scaler", "u_residual": "residual format",
}

# Sequencer registers by function, by name without bit indices. A name that ends in a dot takes every register
# below it that no longer name claims.
SEQUENCER_REGISTERS = {
    "addressing": "bank_addr0 bank_addr1 bank_cs0 bank_cs1 bank_we0 bank_din0 config_data evb_addr1 evb_cs1 "
                  "slot_base",
    "phase control": "phase cycle second_pass ev_pop group_count index_count lane_base rotation decisions_done "
                     "stage late column round step round_row rounds_active chain chain_active chain_column "
                     "draining drain_count drain_base drain_position capture_late solve_busy solve_row solve_step",
    "candidate selection": "u_drain.best_high u_drain.best_magnitude u_drain.candidate u_drain.u_best_gate.u_cell",
    "solution and result": "u_solve.g_solution.value u_solve.g_solution.u_gate.u_cell res_data res_valid "
                           "word_index staged_value staged_shift status u_word_gate.u_cell",
    "exponents": "g_exponent.value g_exponent.u_gate.u_cell owner_exponent equilibration_shift diagonal_written "
                 "diagonal_column operand_shift",
    "prefetch": "prefetch_address prefetch_owner prefetch_pair prefetch_row arrival_line arrival_pair",
    "residual": "residual_sum residual_y residual_line residual_count residual_base residual_reading square_valid "
                "u_residual_gate.u_cell",
    "event header and y scaling": "event_id event_shift factor_scale peak_bits q area_shift u_header_gate.u_cell "
                                  "u_peak_gate.u_cell u_scale_gate.u_cell",
    "weights and fitted signal": "weight_line weight_count exponent_largest fitted_detector",
    "column store": "u_column.",
    "entry scaling": "u_entry.",
    "drain": "u_drain.",
    "back substitution": "u_solve.",
    "residual format": "u_residual.",
}

# Sequencer outputs by function, for logic that feeds a port and no register
SEQUENCER_PORTS = {
    "addressing": "evb_cs1 evb_addr1 bank_cs0 bank_we0 bank_addr0 bank_din0 bank_cs1 bank_addr1",
    "phase control": "ev_pop seq_idle mal_clear",
    "lane controls": "a_mode select_b signed_halves byte_mode delay_b lane_en lane_neg lane_clr capture shift "
                     "drain_acc factor_low working_high tap_slot tap_high",
    "a operands": "common",
    "weights and fitted signal": "fitted_valid fitted fitted_detector scale weight_word exponent_max "
                                 "prescale_operand",
    "reciprocal operands": "recip_valid recip_op recip_x",
    "solution and result": "res_valid res_data",
}
SEQUENCER_ORDER = ["column store", "entry scaling", "drain", "back substitution", "residual format",
                   "addressing", "phase control", "candidate selection", "solution and result", "exponents",
                   "prefetch", "residual", "event header and y scaling", "weights and fitted signal",
                   "lane controls", "a operands", "reciprocal operands"]
DATAPATH = ("column store", "back substitution", "drain", "entry scaling")

# Layout cells that no unit owns, by name or master
APART = [
    ("taps and fill", re.compile(r"^(TAP_|FILLER|DECAP|PHY_)|tapvpwrvgnd|__fill|__decap")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|max_cap|split|wire|hold|ant)\d")),
    ("clock tree", re.compile(r"^(clkbuf_|clknet_|cts_|delaybuf)")),
    ("reset trees", re.compile(r"^reset_")),
    ("scan lockup latches", re.compile(r"^scan_lockup_")),
]

LENGTH = 200.0


def base_name(path):
    return re.sub(r"\[\d+\]", "", path.split("$", 1)[0])


def word_table(table):
    found = {}
    for function, words in table.items():
        for word in words.split():
            found[word] = function
    return found


def unit_of_path(path):
    if path.startswith("g_read[") or path.startswith("u_evb_read"):
        return "read stages"
    found = census.longest_prefix(path, [unit for unit in UNITS if unit.startswith("u_")])
    return found or "top level"


# Liberty

def read_liberty(path):
    progress("reading %s" % path)
    if not os.path.exists(path):
        raise AccountingError("Liberty file %s is missing" % path)
    cells = {}
    name = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                name = found.group(1)
                cells[name] = {"area": None, "sequential": False, "gate": False}
                continue
            if name is None:
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cells[name]["area"] is None:
                cells[name]["area"] = float(found.group(1))
            elif re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                cells[name]["sequential"] = True
            elif "clock_gating_integrated_cell" in line:
                cells[name]["sequential"] = True
                cells[name]["gate"] = True
    if not cells:
        raise AccountingError("%s holds no cell" % path)
    return cells


# Synthesis: cells and area by unit

class Flat:
    """One module flattened into leaf cells, with its nets merged across ports and assigns"""

    def __init__(self, modules, library, liberty, name):
        self.cells = {}
        self.pins = collections.defaultdict(list)
        self.ports = {}
        self.parent = {}
        self.modules = modules
        self.library = library
        self.liberty = liberty
        self.constant = 0
        module = modules[name]
        for port in module.ports:
            for bit in census.port_bits(module, port):
                self.ports[bit] = module.directions.get(port, "input")
        self.expand(module, "", {})
        merged = collections.defaultdict(list)
        for cell_pin, net in self.pins.items():
            merged[self.find(net)].append(cell_pin)
        self.nets = merged
        self.port_nets = {}
        for bit, direction in self.ports.items():
            self.port_nets.setdefault(self.find(bit), []).append((bit, direction))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent.get(net, net)
            self.parent[net] = root
            net = following
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def net(self, prefix, mapping, bit):
        if bit is None:
            self.constant += 1
            return "$constant%d" % self.constant
        return mapping.get(bit, prefix + bit)

    def expand(self, module, prefix, mapping):
        for cell, instance, connections in module.instances:
            if cell == "$assign":
                for left, right in zip(connections["Y"], connections["A"]):
                    if left is not None:
                        self.join(self.net(prefix, mapping, left), self.net(prefix, mapping, right))
                continue
            path = prefix + instance
            if cell in self.modules:
                inner = self.modules[cell]
                inner_mapping = {}
                for port, bits in connections.items():
                    names = census.port_bits(inner, port)
                    if len(names) != len(bits):
                        raise AccountingError("%s.%s: %d bits on a %d-bit port" % (path, port, len(bits), len(names)))
                    for name, bit in zip(names, bits):
                        inner_mapping[name] = self.net(prefix, mapping, bit)
                self.expand(inner, path + ".", inner_mapping)
                continue
            if cell not in self.library.masters:
                raise AccountingError("cell %s of %s is in no LEF" % (cell, path))
            if cell not in self.liberty:
                raise AccountingError("cell %s of %s is in no Liberty file" % (cell, path))
            master = self.library.masters[cell]
            self.cells[path] = cell
            for port, bits in connections.items():
                for pin, bit in zip(census.leaf_pin_names(master, port, len(bits)), bits):
                    if bit is None:
                        continue
                    if pin not in master.pins:
                        raise AccountingError("%s (%s) has no pin %s" % (path, cell, pin))
                    self.pins[(path, pin)] = self.net(prefix, mapping, bit)

    def split_by_cone(self, register_function, port_function):
        """Give every register its function and share every other cell out to the functions that it feeds"""
        loads = collections.defaultdict(list)
        outputs = collections.defaultdict(list)
        for net, cell_pins in self.nets.items():
            for path, pin in cell_pins:
                direction = self.library.masters[self.cells[path]].pins[pin]["direction"]
                if direction == "OUTPUT":
                    outputs[path].append(net)
                else:
                    loads[net].append(path)
        sequential = {path for path, cell in self.cells.items() if self.liberty[cell]["sequential"]}

        functions = {}
        unmatched = []
        for path in sorted(sequential):
            function = register_function(path)
            if function is None:
                unmatched.append(path)
            functions[path] = frozenset([function])
        port_functions = {}
        for net, bits in self.port_nets.items():
            found = set()
            for bit, direction in bits:
                if direction != "output":
                    continue
                function = port_function(bit)
                if function is None:
                    unmatched.append("port " + bit)
                found.add(function)
            port_functions[net] = frozenset(found)
        if unmatched:
            raise AccountingError("%d registers or ports match no function: %s" % (
                len(unmatched), " ".join(sorted(set(base_name(name) for name in unmatched))[:20])))

        # Walk the forward cone of each cell to the first registers and ports, keeping what each cell reaches
        for start in sorted(self.cells):
            if start in functions:
                continue
            stack = [start]
            entered = set()
            while stack:
                path = stack[-1]
                if path in functions:
                    stack.pop()
                    continue
                following = [load for net in outputs[path] for load in loads[net]
                             if load not in functions and load not in entered]
                if path not in entered and following:
                    entered.add(path)
                    stack.extend(following)
                    continue
                found = set()
                for net in outputs[path]:
                    found |= port_functions.get(net, frozenset())
                    for load in loads[net]:
                        found |= functions.get(load, frozenset())
                functions[path] = frozenset(found)
                stack.pop()
        return functions, sequential


def hierarchy_totals(modules, liberty, name, memo):
    if name in memo:
        return memo[name]
    totals = [0, 0.0, 0]
    for cell, _, _ in modules[name].instances:
        if cell == "$assign":
            continue
        if cell in modules:
            inner = hierarchy_totals(modules, liberty, cell, memo)
        elif cell in liberty:
            inner = (1, liberty[cell]["area"], int(liberty[cell]["sequential"] and not liberty[cell]["gate"]))
        else:
            raise AccountingError("cell %s of module %s is in no Liberty file" % (cell, name))
        for index in range(3):
            totals[index] += inner[index]
    memo[name] = tuple(totals)
    return memo[name]


def synthesis_units(args, library, liberty):
    progress("reading the netlist %s" % args.netlist)
    if not os.path.exists(args.netlist):
        raise AccountingError("netlist %s is missing" % args.netlist)
    modules = census.read_netlist(args.netlist)
    top = census.find_top(modules, args.top)
    progress("%d modules, top %s" % (len(modules), top.name))

    # Count every kept module instance at the top, the lanes one by one
    memo = {}
    units = collections.OrderedDict((unit, [0, 0.0, 0]) for unit in UNITS)
    macros = collections.Counter()

    def add(unit, totals):
        for index in range(3):
            units[unit][index] += totals[index]

    kept = set()
    for cell, instance, _ in top.instances:
        if cell == "$assign":
            continue
        if cell in modules:
            kept.add(cell)
            if instance == "u_mac_array":
                continue
            add(unit_of_path(instance), hierarchy_totals(modules, liberty, cell, memo))
        elif cell in library.masters and library.masters[cell].kind == "BLOCK":
            macros[cell] += 1
        elif cell in liberty:
            add("top level", (1, liberty[cell]["area"], int(liberty[cell]["sequential"] and not liberty[cell]["gate"])))
        else:
            raise AccountingError("cell %s of %s is in no Liberty file or LEF" % (cell, instance))
    for needed in ("loop_sequencer", "mac_array", "mac_lane"):
        if needed not in modules:
            raise AccountingError("the netlist keeps no module %s (synthesize with the units kept)" % needed)

    # Split the array by lane: each lane module, with the array's own cells by the lane registers they feed
    array_module = [cell for cell, instance, _ in top.instances if instance == "u_mac_array"]
    if not array_module:
        raise AccountingError("the netlist has no instance u_mac_array")
    progress("splitting u_mac_array by lane")
    array = Flat(modules, library, liberty, array_module[0])

    def lane_of(path):
        found = re.match(r"lanes\[(\d+)\]\.", path)
        if found:
            return "u_mac_array.lanes[%s]" % found.group(1)
        if path.startswith("result["):
            return "u_mac_array"
        return None

    functions, sequential = array.split_by_cone(lane_of, lambda bit: "u_mac_array")
    for path, cell in array.cells.items():
        share = functions[path] or {"u_mac_array"}
        weight = 1.0 / len(share)
        flop = int(path in sequential and not liberty[cell]["gate"])
        for unit in share:
            add(unit, (weight, weight * liberty[cell]["area"], weight * flop))
    return modules, top, units, macros


def sequencer_split(modules, top, library, liberty):
    found = [cell for cell, instance, _ in top.instances if instance == SEQUENCER]
    if not found:
        raise AccountingError("the netlist has no instance %s" % SEQUENCER)
    module = modules[found[0]]

    # Cells and area of each kept submodule, and of the sequencer's own cells
    memo = {}
    by_module = collections.OrderedDict()
    own = [0, 0.0, 0]
    for cell, instance, _ in module.instances:
        if cell == "$assign":
            continue
        if cell in modules:
            by_module[SEQUENCER_MODULES.get(instance, instance)] = hierarchy_totals(modules, liberty, cell, memo)
        else:
            own[0] += 1
            own[1] += liberty[cell]["area"]
            own[2] += int(liberty[cell]["sequential"] and not liberty[cell]["gate"])
    missing = [name for name in SEQUENCER_MODULES.values() if name not in by_module]
    if missing:
        raise AccountingError("the sequencer keeps no submodule for %s" % ", ".join(missing))
    by_module["own logic"] = tuple(own)

    # Registers by name, the rest by the registers and ports that it feeds
    progress("splitting %s by function" % SEQUENCER)
    flat = Flat(modules, library, liberty, found[0])
    registers = word_table(SEQUENCER_REGISTERS)
    ports = word_table(SEQUENCER_PORTS)

    def register_function(path):
        name = base_name(path)
        if name in registers:
            return registers[name]
        best = None
        for key in registers:
            if key.endswith(".") and name.startswith(key) and (best is None or len(key) > len(best)):
                best = key
        return registers.get(best)

    functions, sequential = flat.split_by_cone(register_function, lambda bit: ports.get(base_name(bit)))
    split = collections.OrderedDict((function, [0, 0.0, 0.0, 0.0, 0, 0.0]) for function in SEQUENCER_ORDER)
    split["no load"] = [0, 0.0, 0.0, 0.0, 0, 0.0]
    for path, cell in flat.cells.items():
        area = liberty[cell]["area"]
        if path in sequential:
            entry = split[next(iter(functions[path]))]
            if liberty[cell]["gate"]:
                entry[4] += 1
                entry[5] += area
            else:
                entry[0] += 1
                entry[1] += area
            continue
        share = functions[path] or {"no load"}
        for function in share:
            split[function][2] += 1.0 / len(share)
            split[function][3] += area / len(share)
    progress("%d registers and gates, %d other cells in %d functions" % (
        len(sequential), len(flat.cells) - len(sequential), sum(1 for entry in split.values() if any(entry))))
    return by_module, split


def grouped_units(path, liberty):
    progress("reading the grouped netlist %s" % path)
    if not os.path.exists(path):
        raise AccountingError("grouped netlist %s is missing" % path)
    modules = census.read_netlist(path)
    top = census.find_top(modules, None)
    units = collections.defaultdict(lambda: [0, 0.0])
    for cell, instance, _ in top.instances:
        if cell == "$assign" or cell not in liberty:
            if cell != "$assign" and not cell.startswith("sky130_sram"):
                raise AccountingError("cell %s of the grouped netlist is in no Liberty file" % cell)
            continue
        unit = unit_of_path(instance)
        if unit.startswith("u_mac_array"):
            unit = "u_mac_array"
        units[unit][0] += 1
        units[unit][1] += liberty[cell]["area"]
    return units


# Layout: placed area by unit, and wire by class

def layout_labels(def_path, library):
    progress("reading %s" % def_path)
    if not os.path.exists(def_path):
        raise AccountingError("DEF %s is missing" % def_path)
    plan = census.read_def(def_path, want_nets=True)
    if not plan.components:
        raise AccountingError("%s holds no components" % def_path)
    design = census.design_from_def(plan, library)
    macros = {name for name, (_, master) in design.instances.items() if library.masters[master].kind == "BLOCK"}
    keys = set(unit for unit in UNITS if unit.startswith("u_")) | {"%s.%s" % (SEQUENCER, name) for name in SEQUENCER_MODULES}
    labels = census.propagate_labels(design, census.name_labels(design, keys, macros), macros)
    return plan, design, macros, labels


def apart_kind(name, master):
    for kind, pattern in APART:
        if pattern.search(name) or pattern.search(master):
            return kind
    return None


def unit_of_label(label):
    if label is None:
        return None
    if label.startswith(SEQUENCER + "."):
        return SEQUENCER
    return unit_of_path(label)


def placed_units(args, library):
    plan, design, macros, labels = layout_labels(args.placed, library)
    units = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    apart = collections.defaultdict(lambda: [0, 0.0])
    sequencer = collections.defaultdict(lambda: [0, 0.0])
    centres = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (_, master_name) in design.instances.items():
        if name in macros:
            continue
        master = library.masters[master_name]
        area = master.width * master.height
        kind = apart_kind(name, master_name)
        unit = unit_of_label(labels.get(name))
        if kind in ("repair buffers", "port buffers") and unit is not None:
            units[unit][2] += 1
            units[unit][3] += area
        if kind is not None:
            apart[kind][0] += 1
            apart[kind][1] += area
            continue
        # Cells whose every neighbour sits on a net too wide to vote stay without a unit and are listed as such
        if unit is None:
            unit = "no unit"
        units[unit][0] += 1
        units[unit][1] += area
        label = labels.get(name)
        if unit == SEQUENCER:
            part = label[len(SEQUENCER) + 1:] if label != SEQUENCER else "own"
            sequencer[SEQUENCER_MODULES.get(part, "own logic")][0] += 1
            sequencer[SEQUENCER_MODULES.get(part, "own logic")][1] += area
        x, y = census.cell_centre(plan, library, name, master_name)
        centre = centres[unit]
        centre[0] += area
        centre[1] += area * x
        centre[2] += area * y
    placed = {unit: (total[1] / total[0], total[2] / total[0]) for unit, total in centres.items() if total[0]}
    progress("%d cells in units, %d counted apart" % (sum(entry[0] for entry in units.values()),
                                                     sum(entry[0] for entry in apart.values())))
    return units, apart, sequencer, placed, plan


def routed_wire(args, library, cell_lef_paths):
    plan, design, macros, labels = layout_labels(args.routed, library)
    progress("classifying the nets of %s" % args.routed)
    masters = long_nets.parse_lef(cell_lef_paths)
    components, ports, nets = long_nets.parse_def(args.routed)
    nets_census = long_nets.NetCensus(masters, components, ports, nets)
    rows = []
    for net, points in nets_census.position.items():
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        width, height = max(xs) - min(xs), max(ys) - min(ys)
        inst, pin = nets_census.driver.get(net, (None, None))
        if inst is None:
            driver = "undriven"
        elif inst == "PIN":
            driver = "ports"
        elif inst in macros:
            driver = "banks"
        else:
            driver = unit_of_label(labels.get(inst)) or "no unit"
        label = nets_census.classify(net, LENGTH)
        rows.append({"net": net, "width": width, "height": height, "driver": driver, "class": label,
                     "group": nets_census.coarse(label), "label": labels.get(inst, "") if inst else ""})
    progress("%d nets, %d of %.0f um or more" % (len(rows), sum(1 for row in rows if row["width"] + row["height"] >= LENGTH), LENGTH))
    return rows


def demand_from_log(path):
    if not os.path.exists(path):
        raise AccountingError("global routing log %s is missing" % path)
    layers = {}
    wirelength = None
    for line in open(path):
        found = re.match(r"(met[1-4])\s+(\d+)\s+(\d+)\s+([\d.]+)%", line)
        if found:
            layers[found.group(1)] = (int(found.group(2)), int(found.group(3)))
        found = re.search(r"Total wirelength: (\d+) um", line)
        if found:
            wirelength = float(found.group(1))
    if len(layers) != 4 or wirelength is None:
        raise AccountingError("%s gives no usage table of met1 to met4 or no total wirelength" % path)
    horizontal = [layers["met1"][index] + layers["met3"][index] for index in (0, 1)]
    vertical = [layers["met2"][index] + layers["met4"][index] for index in (0, 1)]
    return {"horizontal": horizontal[1] / horizontal[0], "vertical": vertical[1] / vertical[0],
            "wirelength": wirelength, "layers": layers}


# Expected gains of the planned changes

PLAN_DENSITY = 0.62
ADDRESS_REACH = 30.0


def length(row):
    return row["width"] + row["height"]


def region_side(area):
    return (area / PLAN_DENSITY) ** 0.5


def shrink(rows, side):
    """Wire that nets give up when their pins come into a square region: a net in it spans side / 3 each way"""
    dx = sum(max(row["width"] - side / 3.0, 0.0) for row in rows)
    dy = sum(max(row["height"] - side / 3.0, 0.0) for row in rows)
    return dx, dy


def band_wire(lanes, centres):
    # Each lane's own 18-bit b operand from the sources at the middle of the lanes, and the two a words
    # (36 bits), the lane enables and clears (16) and the array controls (9) over the whole band
    xs = [centres[lane][0] for lane in lanes]
    middle = sum(xs) / len(xs)
    own = 18 * sum(abs(x - middle) for x in xs)
    shared = (36 + 2 * len(lanes) + 9) * (max(xs) - min(xs))
    return own + shared


def planned_gains(rows, units, centres, sequencer_placed):
    long_rows = [row for row in rows if length(row) >= LENGTH]
    lanes = ["u_mac_array.lanes[%d]" % lane for lane in range(LANES)]
    missing = [lane for lane in lanes if lane not in centres]
    if missing:
        raise AccountingError("no placed cells of %s" % ", ".join(missing))
    gains = []

    # Lane band through-traffic into the lanes
    into_lanes = [row for row in long_rows if " -> " in row["group"] and "lanes" in row["group"].split(" -> ")[1].split(",")
                  and row["group"].split(" -> ")[0] != "lanes"]
    after = band_wire(lanes, centres)
    dx = max(sum(row["width"] for row in into_lanes) - after, 0.0)
    gains.append(("b operands selected at the source", into_lanes, dx, 0.0,
                  "nets into the lanes from other units; after: 18 bits a lane from the middle of the lanes' "
                  "centres, 61 shared wires over the lanes' span (%.0f um), all horizontal" % after))

    # Sequencer datapath in one cluster
    datapath_labels = {"%s.%s" % (SEQUENCER, name) for name, function in SEQUENCER_MODULES.items() if function in DATAPATH}
    datapath = [row for row in long_rows if row["label"] in datapath_labels and row["group"] not in ("clock", "scan", "reset")]
    datapath_area = sum(sequencer_placed[function][1] for function in DATAPATH)
    side = region_side(datapath_area)
    dx, dy = shrink(datapath, side)
    gains.append(("sequencer datapath in one cluster", datapath, dx, dy,
                  "nets driven by the four datapath modules; cluster of %.0f um2 at %.0f%% (side %.0f um)"
                  % (datapath_area, 100 * PLAN_DENSITY, side)))

    # Sequencer addressing at the port pins
    address = [row for row in long_rows if row["driver"] == SEQUENCER and row["group"] == "seq -> banks"]
    dx = sum(max(row["width"] - ADDRESS_REACH / 2, 0.0) for row in address)
    dy = sum(max(row["height"] - ADDRESS_REACH / 2, 0.0) for row in address)
    gains.append(("sequencer addressing at the port pins", address, dx, dy,
                  "sequencer nets to the bank pins, each %.0f um after; the nets into the moved registers are "
                  "taken as unchanged, so this is an upper bound" % ADDRESS_REACH))

    # Lanes outside the band
    for moved in (1, 2):
        middle = sum(centres[lane][0] for lane in lanes) / LANES
        staying = sorted(lanes, key=lambda lane: abs(centres[lane][0] - middle))[:LANES - moved]
        dx = band_wire(lanes, centres) - band_wire(staying, centres)
        gains.append(("%d lane%s outside the band" % (moved, "s" if moved > 1 else ""), [], dx, 0.0,
                      "the band wire of the first change with the lanes farthest from the middle taken out; "
                      "their own wires at the exits taken as short"))

    # Detector constants in one cluster
    constants = [row for row in long_rows if row["driver"] == "u_weight"
                 and row["group"] in ("weight -> weight", "seq,weight -> weight", "clock")]
    weight_area = units["u_weight"][1] + units["u_weight"][3]
    side = region_side(weight_area)
    dx, dy = shrink(constants, side)
    gains.append(("detector constants in one cluster", constants, dx, dy,
                  "weight unit nets among its own registers and their clock; region of %.0f um2 at %.0f%% "
                  "(side %.0f um)" % (weight_area, 100 * PLAN_DENSITY, side)))

    # Every unit in a region
    regional = []
    dx = dy = 0.0
    groups = {"u_seq": "seq", "u_weight": "weight", "u_recip": "recip", "u_ingress": "ingress",
              "u_formatter": "formatter"}
    for unit, group in groups.items():
        chosen = [row for row in long_rows if row["driver"] == unit and row["group"] == "%s -> %s" % (group, group)]
        side = region_side(units[unit][1] + units[unit][3])
        more = shrink(chosen, side)
        dx += more[0]
        dy += more[1]
        regional += chosen
    lane_rows = [row for row in long_rows if row["group"] == "lanes -> lanes"]
    lane_area = sum(units[lane][1] + units[lane][3] for lane in lanes + ["u_mac_array"])
    more = shrink(lane_rows, region_side(lane_area))
    gains.append(("every unit in a region", regional + lane_rows, dx + more[0], dy + more[1],
                  "nets within one unit (the lanes together), each unit in a square region of its placed area "
                  "at %.0f%%" % (100 * PLAN_DENSITY)))
    return gains


# Report

def write_report(args, synthesis, grouped, macros, by_module, split, placed, apart, sequencer_placed, rows, demand,
                 gains):
    table = census.table
    lines = census.heading("Unit accounting", "=")
    lines += ["Netlist with the units kept: %s" % args.netlist, "Grouped netlist: %s" % (args.grouped or "not given"),
              "Placed DEF: %s" % args.placed, "Global-routed DEF: %s" % args.routed,
              "Global routing log: %s" % args.routing_log, ""]

    # Units
    lines += census.heading("Cells and area by unit", "-")
    body = []
    totals = [0.0] * 8
    for unit in UNITS + ["no unit"]:
        cells, area, flops = synthesis.get(unit, (0, 0.0, 0))
        own = placed.get(unit, [0, 0.0, 0, 0.0])
        group = grouped.get(unit) if unit in grouped else None
        growth = "%+.0f%%" % (100 * ((own[1] + own[3]) / area - 1)) if area and own[1] else "-"
        body.append([UNIT_NAMES.get(unit, unit), "%.0f" % cells, "%.0f" % flops, "%.0f" % area,
                     "%d" % group[0] if group else "-", "%.0f" % own[1], "%.0f" % own[3], "%.0f" % (own[1] + own[3]),
                     growth])
        for index, value in enumerate([cells, flops, area, 0, own[1], own[3], own[1] + own[3]]):
            totals[index] += value
    for kind, (count, area) in sorted(apart.items()):
        if kind in ("repair buffers", "port buffers"):
            continue
        body.append(["apart: %s" % kind, "", "", "", "", "%.0f" % area, "", "%.0f" % area, ""])
        totals[6] += area
    body.append(["total", "%.0f" % totals[0], "%.0f" % totals[1], "%.0f" % totals[2],
                 "%d" % sum(entry[0] for entry in grouped.values()), "", "%.0f" % totals[5], "%.0f" % totals[6],
                 "%+.0f%%" % (100 * (totals[6] / totals[2] - 1))])
    lines += table(["Unit", "Cells", "Flops", "Area um2", "Grouped cells", "Placed um2", "Repair um2", "Placed total",
                    "Growth"], body)
    lines += ["", "Macros, not counted above: %s." % ", ".join("%d %s" % (count, name) for name, count in sorted(macros.items())),
              "Grouped cells count the array as one unit (u_mac_array) and the operand bus with the top level.",
              "Counted apart in the layout: %s." % ", ".join("%s %d cells %.0f um2" % (kind, count, area)
                                                             for kind, (count, area) in sorted(apart.items())), ""]

    # Sequencer
    lines += census.heading("Sequencer by kept module", "-")
    body = [[name, "%d" % cells, "%d" % flops, "%.0f" % area, "%d" % sequencer_placed.get(name, (0, 0.0))[0],
             "%.0f" % sequencer_placed.get(name, (0, 0.0))[1]] for name, (cells, area, flops) in by_module.items()]
    lines += table(["Module", "Cells", "Flops", "Area um2", "Placed cells", "Placed um2"], body) + [""]
    lines += census.heading("Sequencer by function", "-")
    body = []
    total_area = sum(entry[1] + entry[3] + entry[5] for entry in split.values())
    for function, (flops, flop_area, logic, logic_area, gates, gate_area) in split.items():
        area = flop_area + logic_area + gate_area
        body.append([function, "%d" % flops, "%d" % gates, "%.0f" % logic, "%.0f" % (flops + gates + logic),
                     "%.0f" % flop_area, "%.0f" % area, "%.1f%%" % (100 * area / total_area)])
    body.append(["total", "%d" % sum(entry[0] for entry in split.values()), "%d" % sum(entry[4] for entry in split.values()),
                 "%.0f" % sum(entry[2] for entry in split.values()),
                 "%.0f" % sum(entry[0] + entry[2] + entry[4] for entry in split.values()),
                 "%.0f" % sum(entry[1] for entry in split.values()), "%.0f" % total_area, "100.0%"])
    lines += table(["Function", "Flops", "Gates", "Logic cells", "Cells", "Flop um2", "Area um2", "Share"], body) + [""]

    # Wire by class
    all_wire = sum(length(row) for row in rows)
    long_wire = sum(length(row) for row in rows if length(row) >= LENGTH)
    lines += census.heading("Wire by class and driving unit", "-")
    lines += ["HPWL of all nets %.3f m, of nets of %.0f um or more %.3f m. Global routing: %.3f m routed, "
              "horizontal demand %.1f%%, vertical %.1f%%." % (all_wire / 1e6, LENGTH, long_wire / 1e6,
                                                               demand["wirelength"] / 1e6, 100 * demand["horizontal"],
                                                               100 * demand["vertical"]), ""]
    by_driver = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in rows:
        entry = by_driver[row["driver"]]
        entry[2] += length(row)
        kind = row["group"] if row["group"] in ("clock", "scan", "reset") else "signal"
        key = (kind if kind != "signal" else row["group"], row["driver"])
        by_class[key][2] += length(row)
        if length(row) >= LENGTH:
            entry[0] += 1
            entry[1] += length(row)
            if kind != "signal":
                entry[3] += length(row)
            by_class[key][0] += 1
            by_class[key][1] += length(row)
    body = [[driver, "%d" % count, "%.1f" % (wire / 1e3), "%.1f" % (apart_wire / 1e3), "%.1f%%" % (100 * wire / long_wire),
             "%.1f" % (total / 1e3)] for driver, (count, wire, total, apart_wire) in
            sorted(by_driver.items(), key=lambda item: -item[1][1])]
    lines += table(["Driving unit", "Long nets", "Long mm", "Clock, scan, reset mm", "Share", "All nets mm"], body) + [""]
    ranked = sorted(by_class.items(), key=lambda item: -item[1][1])
    body = [[label, driver, "%d" % count, "%.1f" % (wire / 1e3), "%.1f" % (total / 1e3)]
            for (label, driver), (count, wire, total) in ranked[:args.classes]]
    rest = ranked[args.classes:]
    body.append(["%d more" % len(rest), "", "%d" % sum(entry[0] for _, entry in rest),
                 "%.1f" % (sum(entry[1] for _, entry in rest) / 1e3), "%.1f" % (sum(entry[2] for _, entry in rest) / 1e3)])
    lines += table(["Class (sources -> sinks)", "Driving unit", "Long nets", "Long mm", "All nets mm"], body) + [""]

    # Gains
    lines += census.heading("Expected gain of each planned change", "-")
    dx_all = sum(row["width"] for row in rows)
    dy_all = sum(row["height"] for row in rows)
    ratio = demand["wirelength"] / all_wire
    lines += ["Routed wire per um of HPWL: %.2f. A share of demand is the HPWL given up in that direction over the "
              "HPWL of all nets in it (%.3f m horizontal, %.3f m vertical), times the demand." % (ratio, dx_all / 1e6, dy_all / 1e6), ""]
    body = []
    notes = []
    for number, (name, chosen, dx, dy, method) in enumerate(gains, 1):
        body.append([name, "%d" % len(chosen) if chosen else "-", "%.1f" % (sum(length(row) for row in chosen) / 1e3) if chosen else "-",
                     "%.1f" % ((dx + dy) / 1e3), "%.2f" % ((dx + dy) * ratio / 1e6),
                     "%.1f" % (100 * demand["horizontal"] * dx / dx_all), "%.1f" % (100 * demand["vertical"] * dy / dy_all)])
        notes.append("%s: %s." % (name, method))
    lines += table(["Change", "Long nets", "Their mm", "HPWL given up mm", "Routed m", "Horizontal points",
                    "Vertical points"], body) + [""] + notes + [""]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress("report written to %s" % args.out)


def main():
    parser = argparse.ArgumentParser(description="Cells, area and wire of each unit")
    parser.add_argument("--netlist", required=True, help="synthesized netlist with the units kept as modules")
    parser.add_argument("--grouped", help="flat netlist whose made-up cell names begin with their module's path")
    parser.add_argument("--liberty", required=True, help="Liberty file of the cells, for their areas")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--routed", required=True, help="global-routed DEF")
    parser.add_argument("--routing-log", required=True, help="log of the global routing stage")
    parser.add_argument("--top", help="top module, else the one module that nothing instantiates")
    parser.add_argument("--classes", type=int, default=30, help="classes listed in the wire table")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()
    started = time.time()
    try:
        for path in [args.netlist] + args.lef:
            if not os.path.exists(path):
                raise AccountingError("%s is missing" % path)
        library = census.load_library(args.lef)
        liberty = read_liberty(args.liberty)
        modules, top, synthesis, macros = synthesis_units(args, library, liberty)
        by_module, split = sequencer_split(modules, top, library, liberty)
        grouped = grouped_units(args.grouped, liberty) if args.grouped else {}
        placed, apart, sequencer_placed, centres, _ = placed_units(args, library)
        rows = routed_wire(args, library, args.lef)
        demand = demand_from_log(args.routing_log)
        gains = planned_gains(rows, placed, centres, sequencer_placed)
        write_report(args, synthesis, grouped, macros, by_module, split, placed, apart, sequencer_placed, rows, demand,
                     gains)
    except (AccountingError, census.InputError) as error:
        progress("FAIL: %s" % error)
        return 1
    progress("PASS in %.0f s" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
