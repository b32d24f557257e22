#!/usr/bin/env python3
"""Cycle-resolved supply charge from netlist simulations."""

import argparse
import json
import re
import sys
from array import array
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent / "sim"))
import simlib  # noqa: E402
from simlib import CheckError, say  # noqa: E402

VDD = 1.2
CLK_NS = 6.666
INPUT_SLEW_NS = 0.1
CELL_PULSE_NS = 0.1
MACRO_PULSE_NS = 1.0
PROBE = simlib.ROOT / "scripts/sim/activity_window.sv"
WORKLOAD_BENCH = simlib.ROOT / "tb/irkutskel_dpp_tb.sv"
MBIST_BENCH = simlib.ROOT / "tests/netlist/mbist_tb.sv"
ENGINE_GATES = [f"g_bin[{depth}].u_engine_gate.u_cell" for depth in range(4)]
SECOND_GROUP = ("g_bin[2].", "g_bin[3].")

# Windows in clk cycles, dumped and then kept around their mark; the full-rate
# dump starts FULL_RATE_FROM_NS after the first sample
FULL_RATE_FROM_NS = 50000.0
FULL_RATE_DUMP = 220
FULL_RATE_BEFORE = 40
FULL_RATE_AFTER = 50
MBIST_START_BEFORE = 15
MBIST_START_AFTER = 45
MBIST_STEADY_AT = 2048
MBIST_STEADY_CYCLES = 60
MBIST_CHANGE_BEFORE = 30
MBIST_CHANGE_AFTER = 45
ACCESS_PJ = 1.0


def unescape(name):
    return name.strip().lstrip("\\").replace("\\", "").strip()


# ---------------------------------------------------------------------------
# Liberty

class Table:
    """A power or delay table, looked up by input slew and output load."""

    def __init__(self, group, templates):
        attrs = group["attrs"]
        template = templates.get(group["args"], {})
        self.variables = [template.get("variable_1", ""), template.get("variable_2", "")]
        self.axes = []
        for number in (1, 2):
            text = attrs.get(f"index_{number}", template.get(f"index_{number}"))
            if text is not None:
                self.axes.append(np.array(numbers(text)))
        self.values = np.array(numbers(attrs.get("values", "0")))
        if len(self.axes) == 2:
            self.values = self.values.reshape(len(self.axes[0]), len(self.axes[1]))
        elif len(self.axes) == 1:
            self.values = self.values.reshape(len(self.axes[0]))
        elif self.values.size != 1:
            raise CheckError(f"table {group['type']} has {self.values.size} values and no index")

    def at(self, slew, load):
        if not self.axes:
            return float(self.values.reshape(-1)[0])
        points = [slew if "transition" in variable else load for variable in self.variables[:len(self.axes)]]
        if len(self.axes) == 1:
            return float(np.interp(points[0], self.axes[0], self.values))
        rows = np.array([np.interp(points[1], self.axes[1], row) for row in self.values])
        return float(np.interp(points[0], self.axes[0], rows))


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def parse_liberty(path):
    """Nested groups of a Liberty file: type, args, attrs, groups."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "root", "args": "", "attrs": {}, "groups": []}
    stack = [root]
    for match in re.finditer(r'((?:"[^"]*"|[^{};"])*)([{};])', text):
        head, mark = match.group(1).strip(), match.group(2)

        # take attributes that lack their semicolon off the front, line by line
        lines = head.split("\n")
        while len(lines) > 1:
            line = lines[0].strip()
            closed = line.count("(") == line.count(")") and line.count('"') % 2 == 0
            simple = re.fullmatch(r"(\w+)\s*:\s*(.*)", line)
            if not line:
                lines.pop(0)
            elif closed and simple:
                stack[-1]["attrs"][simple.group(1)] = simple.group(2).strip().strip('"').strip()
                lines.pop(0)
            else:
                break
        head = "\n".join(lines).strip()
        if mark == "{":
            header = re.fullmatch(r"(\w+)\s*\((.*)\)", head, re.S)
            if not header:
                raise CheckError(f"{path}: group header not understood: {head[:80]}")
            group = {"type": header.group(1), "args": header.group(2).strip().strip('"'), "attrs": {},
                     "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            continue
        if head:
            simple = re.match(r"(\w+)\s*:\s*(.*)", head, re.S)
            complex_ = re.fullmatch(r"(\w+)\s*\((.*)\)", head, re.S)
            if complex_:
                stack[-1]["attrs"][complex_.group(1)] = complex_.group(2)
            elif simple:
                stack[-1]["attrs"][simple.group(1)] = simple.group(2).strip().strip('"').strip()
        if mark == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
    if len(stack) != 1:
        raise CheckError(f"{path}: file ends inside a group")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise CheckError(f"{path}: no library group")
    return libraries[0]


def unit_scale(text, base):
    match = re.fullmatch(r"\s*(\d*\.?\d*)\s*([munpf]?)" + base + r"\s*", text or "")
    if not match:
        raise CheckError(f"unit not understood: {text}")
    factor = float(match.group(1) or 1)
    return factor * {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}[match.group(2)]


def expand_pin(name):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not bus:
        return [name]
    high, low = int(bus.group(2)), int(bus.group(3))
    step = 1 if high >= low else -1
    return [f"{bus.group(1)}[{index}]" for index in range(low, high + step, step)]


class Condition:
    """A Liberty 'when' expression over a cell's pins."""

    def __init__(self, text):
        self.tokens = re.findall(r"\w+(?:\[\d+\])?|[!&*|+^()']", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError(f"condition not understood: {text}")
        self.pins = sorted(self.collect(self.tree))

    def next(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        node = self.parse_and()
        while self.next() in ("|", "+", "^"):
            operator = self.tokens[self.position]
            self.position += 1
            node = ("or" if operator != "^" else "xor", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_not()
        while self.next() in ("&", "*") or (self.next() not in (None, "|", "+", "^", ")", "'")):
            if self.next() in ("&", "*"):
                self.position += 1
            node = ("and", node, self.parse_not())
        return node

    def parse_not(self):
        token = self.next()
        self.position += 1
        if token == "!":
            node = ("not", self.parse_not())
        elif token == "(":
            node = self.parse_or()
            if self.next() != ")":
                raise CheckError("unbalanced condition")
            self.position += 1
        elif token is not None and re.fullmatch(r"\w+(?:\[\d+\])?", token):
            node = ("const", token == "1") if token in ("0", "1") else ("pin", token)
        else:
            raise CheckError(f"condition token {token}")
        while self.next() == "'":
            self.position += 1
            node = ("not", node)
        return node

    def collect(self, node):
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.collect(child) for child in node[1:]))

    def value(self, state, node=None):
        node = node or self.tree
        kind = node[0]
        if kind == "pin":
            return state.get(node[1], 0) == 1
        if kind == "const":
            return node[1]
        if kind == "not":
            return not self.value(state, node[1])
        left, right = self.value(state, node[1]), self.value(state, node[2])
        return left and right if kind == "and" else left or right if kind == "or" else left != right

    def probability(self, chance, node=None):
        """Chance that the expression holds, with pins taken as independent."""
        node = node or self.tree
        kind = node[0]
        if kind == "pin":
            return chance(node[1])
        if kind == "const":
            return float(node[1])
        if kind == "not":
            return 1.0 - self.probability(chance, node[1])
        left, right = self.probability(chance, node[1]), self.probability(chance, node[2])
        if kind == "and":
            return left * right
        if kind == "or":
            return left + right - left * right
        return left * (1 - right) + right * (1 - left)


class PowerGroups:
    """The internal_power groups of one pin and one related pin, picked by state."""

    def __init__(self, entries):
        self.entries = entries  # (Condition or None, rise, fall); rise and fall are numbers or Tables
        self.pins = sorted({pin for condition, _, _ in entries if condition for pin in condition.pins})
        self.default = next((index for index, (condition, _, _) in enumerate(entries) if condition is None), -1)
        self.choices = {}

    def choose(self, state_key):
        """Index of the group for a state (values of self.pins), or -1 for the mean of all."""
        choice = self.choices.get(state_key)
        if choice is None:
            state = dict(zip(self.pins, state_key))
            choice = self.default
            for index, (condition, _, _) in enumerate(self.entries):
                if condition is not None and condition.value(state):
                    choice = index
                    break
            self.choices[state_key] = choice
        return choice

    def weights(self, chance, additive=False):
        """Weight of each group over a window, from the pins' chances to be high."""
        if additive:
            return [1.0 if condition is None else condition.probability(chance)
                    for condition, _, _ in self.entries]
        conditioned = [(index, condition.probability(chance)) for index, (condition, _, _) in
                       enumerate(self.entries) if condition is not None]
        weights = [0.0] * len(self.entries)
        total = 0.0
        for index, weight in conditioned:
            weights[index] = weight
            total += weight
        if self.default >= 0:
            weights[self.default] = max(0.0, 1.0 - total)
        elif total > 0:
            weights = [weight / total for weight in weights]
        else:
            weights = [1.0 / len(self.entries)] * len(self.entries)
        return weights


class Cell:
    def __init__(self, group, templates, energy_j, leakage_w, macro):
        self.name = group["args"]
        self.macro = macro
        self.leakage_w = float(group["attrs"].get("cell_leakage_power", 0.0)) * leakage_w
        self.inputs = {}
        self.outputs = set()
        self.clocks = set()
        self.input_power = {}
        self.output_power = {}
        self.arcs = {}
        self.sequential = any(child["type"] in ("ff", "latch", "statetable", "memory", "ff_bank")
                              for child in group["groups"])
        self.read_pins(group, templates, energy_j, None)
        self.sequential = self.sequential or bool(self.clocks) or macro

        # An SRAM takes either its functional or its BIST pins, as A_BIST_EN
        # selects, but its Liberty counts both sets, so the idle set is dropped.
        self.select = {}
        if "A_BIST_EN" in self.inputs:
            for pin in self.input_power:
                if pin != "A_BIST_EN":
                    self.select[pin] = 1 if pin.startswith("A_BIST_") else 0

    def read_pins(self, group, templates, energy_j, direction):
        for child in group["groups"]:
            if child["type"] == "bus":
                self.read_pins(child, templates, energy_j, child["attrs"].get("direction", direction))
            elif child["type"] == "pin":
                for pin in expand_pin(child["args"]):
                    self.read_pin(pin, child, templates, energy_j, child["attrs"].get("direction", direction))

    def read_pin(self, pin, group, templates, energy_j, direction):
        attrs = group["attrs"]
        if direction == "input":
            self.inputs[pin] = float(attrs.get("capacitance", 0.0))
            if attrs.get("clock") == "true":
                self.clocks.add(pin)
        elif direction in ("output", "inout"):
            self.outputs.add(pin)
        else:
            return
        by_related = {}
        for child in group["groups"]:
            if child["type"] == "internal_power":
                when = child["attrs"].get("when")
                condition = Condition(when) if when else None
                tables = {part["type"]: Table(part, templates) for part in child["groups"]
                          if part["type"] in ("rise_power", "fall_power", "power")}
                rise = tables.get("rise_power", tables.get("power"))
                fall = tables.get("fall_power", tables.get("power"))
                related = child["attrs"].get("related_pin", "").split()
                for other in related or [""]:
                    by_related.setdefault(other, []).append((condition, rise, fall))
            elif child["type"] == "timing" and direction != "input":
                timing_type = child["attrs"].get("timing_type", "combinational")
                if any(word in timing_type for word in ("setup", "hold", "recovery", "removal", "width")):
                    continue
                tables = [Table(part, templates) for part in child["groups"]
                          if part["type"] in ("cell_rise", "cell_fall")]
                for other in child["attrs"].get("related_pin", "").split():
                    self.arcs.setdefault(pin, {}).setdefault(other, []).extend(tables)
        if direction == "input":
            # input pins take the slew alone, so their energy is fixed per group
            entries = []
            for groups in by_related.values():
                for condition, rise, fall in groups:
                    entries.append((condition, energy_j * (rise.at(INPUT_SLEW_NS, 0.0) if rise else 0.0),
                                    energy_j * (fall.at(INPUT_SLEW_NS, 0.0) if fall else 0.0)))
            if entries and any(rise or fall for _, rise, fall in entries):
                self.input_power[pin] = PowerGroups(entries)
        elif by_related:
            self.output_power[pin] = {other: PowerGroups(groups) for other, groups in by_related.items()}
            self.energy_j = energy_j

    def delay(self, pin, related, load):
        tables = self.arcs.get(pin, {}).get(related, [])
        return max((table.at(INPUT_SLEW_NS, load) for table in tables), default=0.0)


def read_libraries(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"Liberty file missing: {path}")
        library = parse_liberty(path)
        attrs = library["attrs"]
        if "typ" not in Path(path).name:
            raise CheckError(f"{path} is not a typical-corner library")
        load_unit = numbers(attrs.get("capacitive_load_unit", "1"))[0] * unit_scale(
            re.sub(r"[\d.,\s]", "", attrs.get("capacitive_load_unit", "1,pf")), "f")
        voltage = unit_scale(attrs.get("voltage_unit", "1V"), "V")
        energy_j = load_unit * voltage * voltage
        leakage_w = unit_scale(attrs.get("leakage_power_unit", "1nW"), "W")
        if abs(load_unit - 1e-12) > 1e-18:
            raise CheckError(f"{path}: capacitance unit {load_unit} F, the SPEF's pF expected")
        templates = {group["args"]: group["attrs"] for group in library["groups"]
                     if group["type"] in ("power_lut_template", "lu_table_template")}
        macro = Path(path).name.startswith("RM_")
        for group in library["groups"]:
            if group["type"] == "cell":
                cells[group["args"]] = Cell(group, templates, energy_j, leakage_w, macro)
        say(f"liberty: {Path(path).name}, {len(cells)} cells so far")
    return cells


# ---------------------------------------------------------------------------
# Layout, netlist and parasitics

def read_def_components(path):
    """Instance names and cells of a DEF, unescaped, in the order of COMPONENTS."""
    names = []
    cells = []
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                names.append(words[1].replace("\\", ""))
                cells.append(words[2])
    if not names:
        raise CheckError(f"no COMPONENTS in {path}")
    return names, cells


NET_ITEM = re.compile(r"\\\S+|[\w$]+(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+")


def read_netlist(path):
    """Instances of a flat netlist as (name, cell, {pin: net or constant})."""
    text = Path(path).read_text(errors="replace")
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    instances = []
    for match in statement.finditer(text):
        cell, name, body = match.groups()
        if cell in keywords:
            continue
        pins = {}
        for pin, net in pin_pattern.findall(body):
            if net.startswith("{"):
                items = NET_ITEM.findall(net[1:-1])
                for position, item in enumerate(items):
                    pins[f"{pin}[{len(items) - 1 - position}]"] = unescape(item)
            elif net.strip():
                pins[pin] = unescape(net)
        instances.append((unescape(name), cell, pins))
    if not instances:
        raise CheckError(f"no cell instances read from {path}")
    return instances


def read_spef_loads(path):
    """Total capacitance of every net, pF, by unescaped name."""
    data = Path(path).read_bytes()
    header = data[:4000].decode(errors="replace")
    if "*C_UNIT 1 PF" not in header:
        raise CheckError(f"{path}: capacitance unit other than 1 PF")
    start = data.find(b"*NAME_MAP")
    end = data.find(b"*D_NET")
    if end < 0:
        raise CheckError(f"{path}: no *D_NET")
    names = {}
    if start >= 0:
        for number, name in re.findall(rb"^\*(\d+) (\S+)", data[start:end], re.M):
            names[b"*" + number] = name
    loads = {}
    for key, value in re.findall(rb"^\*D_NET (\S+) (\S+)", data[end:], re.M):
        loads[unescape(names.get(key, key).decode())] = float(value)
    if not loads:
        raise CheckError(f"no nets read from {path}")
    return loads


class Design:
    """Nets, their drivers and sinks, loads, and the arrival time of every net."""

    def __init__(self, args):
        self.cells = read_libraries(args.libs)
        self.names, def_cells = read_def_components(args.def_file)
        say(f"layout: {len(self.names)} components in {Path(args.def_file).name}")
        self.def_index = {name: index for index, name in enumerate(self.names)}
        missing = sorted({cell for cell in def_cells if cell not in self.cells})
        if missing:
            raise CheckError(f"cells of the layout without typical Liberty: {' '.join(missing[:10])}")
        self.leak_a = np.array([self.cells[cell].leakage_w / VDD for cell in def_cells])
        self.macro_mask = np.array([self.cells[cell].macro for cell in def_cells])

        instances = read_netlist(args.netlist)
        say(f"netlist: {len(instances)} instances in {Path(args.netlist).name}")
        self.net_index = {"": 0}
        self.net_names = [""]
        self.inst_cell = []
        self.inst_def = array("i")
        self.inst_pins = []
        for name, cell_name, pins in instances:
            cell = self.cells.get(cell_name)
            if cell is None:
                raise CheckError(f"{name}: cell {cell_name} has no typical Liberty")
            position = self.def_index.get(name)
            if position is None:
                raise CheckError(f"instance {name} of the netlist is not in the layout")
            self.inst_cell.append(cell)
            self.inst_def.append(position)
            self.inst_pins.append({pin: self.net(net) for pin, net in pins.items()
                                   if not re.fullmatch(r"\d+'[bh].*", net)})

        # drivers, sinks and loads
        count = len(self.net_names)
        self.driver = [None] * count
        self.power_sinks = [[] for _ in range(count)]
        self.sinks = [[] for _ in range(count)]
        pin_load = np.zeros(count)
        for inst, (cell, pins) in enumerate(zip(self.inst_cell, self.inst_pins)):
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if self.driver[net] is not None:
                        raise CheckError(f"net {self.net_names[net]} has two drivers")
                    self.driver[net] = (inst, pin)
                elif pin in cell.inputs:
                    pin_load[net] += cell.inputs[pin]
                    self.sinks[net].append((inst, pin))
                    if pin in cell.input_power:
                        self.power_sinks[net].append((inst, pin))
        loads = read_spef_loads(args.spef)
        wire = np.array([loads.get(name, 0.0) for name in self.net_names])
        unextracted = sum(1 for net, name in enumerate(self.net_names)
                          if net and name not in loads and (self.driver[net] or self.sinks[net]))
        self.load_pf = wire + pin_load
        say(f"parasitics: {len(loads)} nets, {unextracted} connected nets without extraction, "
            f"{wire.sum():.1f} pF of wire and {pin_load.sum():.1f} pF of pins")
        self.output_cache = {}
        self.arrival = self.arrival_times()

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return index

    def arrival_times(self):
        """Arrival of every net after the edge at its clock port, from the cells' typical delays."""
        count = len(self.net_names)
        arrival = np.zeros(count)
        waiting = np.zeros(len(self.inst_cell), dtype=np.int32)
        readers = [[] for _ in range(count)]
        for inst, (cell, pins) in enumerate(zip(self.inst_cell, self.inst_pins)):
            sources = {pin for pin in pins if pin in cell.inputs and (not cell.sequential or pin in cell.clocks)}
            sources = {pins[pin] for pin in sources if self.driver[pins[pin]] is not None}
            waiting[inst] = len(sources)
            for net in sources:
                readers[net].append(inst)
        ready = [inst for inst in range(len(self.inst_cell)) if waiting[inst] == 0]
        done = 0
        while ready:
            inst = ready.pop()
            done += 1
            cell = self.inst_cell[inst]
            pins = self.inst_pins[inst]
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is None:
                    continue
                latest = 0.0
                for related in cell.arcs.get(pin, {}):
                    source = pins.get(related)
                    if source is None or (cell.sequential and related not in cell.clocks):
                        continue
                    latest = max(latest, arrival[source] + cell.delay(pin, related, self.load_pf[net]))
                arrival[net] = latest
                for reader in readers[net]:
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        looped = len(self.inst_cell) - done
        if looped:
            raise CheckError(f"{looped} instances lie on combinational loops; no arrival for them")
        clock_pins = [arrival[pins[pin]] for cell, pins in zip(self.inst_cell, self.inst_pins)
                      for pin in cell.clocks if pin in pins and not cell.macro]
        say(f"arrival: clock pins from {min(clock_pins):.2f} to {max(clock_pins):.2f} ns "
            f"(mean {np.mean(clock_pins):.2f}), latest net {arrival.max():.2f} ns")
        return arrival

    def output_energy(self, inst, pin, net):
        """Energy groups of an output pin at its load: {related: (PowerGroups, [(rise, fall)])}."""
        key = (inst, pin)
        entry = self.output_cache.get(key)
        if entry is None:
            cell = self.inst_cell[inst]
            load = self.load_pf[net]
            entry = {}
            for related, groups in cell.output_power.get(pin, {}).items():
                energies = [(cell.energy_j * rise.at(INPUT_SLEW_NS, load) if rise else 0.0,
                             cell.energy_j * fall.at(INPUT_SLEW_NS, load) if fall else 0.0)
                            for _, rise, fall in groups.entries]
                entry[related] = (groups, energies)
            self.output_cache[key] = entry
        return entry

    def width(self, def_positions):
        return np.where(self.macro_mask[def_positions], MACRO_PULSE_NS, CELL_PULSE_NS).astype(np.float32)


def pick(groups, energies, state_key, rising):
    choice = groups.choose(state_key)
    if choice >= 0:
        return energies[choice][0 if rising else 1]
    return sum(energy[0 if rising else 1] for energy in energies) / len(energies)


# ---------------------------------------------------------------------------
# VCD

class VcdError(CheckError):
    pass


class Activity:
    """Charge events of one VCD: per toggle, the driver's energy and that of the clocked input pins."""

    def __init__(self, design, watch=()):
        self.design = design
        self.event_time = array("q")
        self.event_inst = array("i")
        self.event_net = array("i")
        self.event_energy = array("d")
        self.watch = {design.net_index[name]: name for name in watch if name in design.net_index}
        self.rises = {name: [] for name in watch}
        self.windows = []
        self.toggles = 0
        self.unknown = 0

    def state_key(self, groups, pins, values):
        return tuple(values[pins.get(pin, 0)] for pin in groups.pins)

    def toggle(self, time_ps, net, rising, changed, values):
        design = self.design
        self.toggles += 1
        if net in self.watch and rising:
            self.rises[self.watch[net]].append(time_ps)
        driver = design.driver[net]
        if driver is not None:
            inst, pin = driver
            pins = design.inst_pins[inst]
            energy = VDD * VDD * design.load_pf[net] * 1e-12 if rising else 0.0
            power = design.output_energy(inst, pin, net)
            if power:
                related = [name for name in power if pins.get(name) in changed] or list(power)
                share = 0.0
                for name in related:
                    groups, energies = power[name]
                    share += pick(groups, energies, self.state_key(groups, pins, values), rising)
                energy += share / len(related)
            if energy > 0.0:
                self.add(time_ps, design.inst_def[inst], net, energy)
        for inst, pin in design.power_sinks[net]:
            cell = design.inst_cell[inst]
            groups = cell.input_power[pin]
            if cell.select and pin in cell.select:
                if values[design.inst_pins[inst].get("A_BIST_EN", 0)] != cell.select[pin]:
                    continue
            choice = groups.choose(self.state_key(groups, design.inst_pins[inst], values))
            if choice >= 0:
                energy = groups.entries[choice][1 if rising else 2]
            else:
                energy = sum(entry[1 if rising else 2] for entry in groups.entries) / len(groups.entries)
            if energy > 0.0:
                self.add(time_ps, design.inst_def[inst], net, energy)

    def add(self, time_ps, position, net, energy):
        self.event_time.append(time_ps)
        self.event_inst.append(position)
        self.event_net.append(net)
        self.event_energy.append(energy)


def read_vcd(path, activity=None, scope=None):
    """Stream a VCD: values without toggles in $dumpvars, $dumpon and $dumpoff, toggles elsewhere.

    Returns the dumped windows as (first, last) times in ps. Every line must parse, and the
    file must end after a closed $dumpoff, which the probe writes at the end of each window.
    """
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise VcdError(f"VCD missing or empty: {path}")
    design = activity.design if activity else None
    codes = {}
    scopes = []
    variables = 0
    scale_ps = None
    with open(path, errors="replace") as handle:
        # header
        words = []
        number = 0
        for line in handle:
            number += 1
            line_words = line.split()
            words += line_words
            if "$enddefinitions" in line_words:
                break
        else:
            raise VcdError(f"{path}: no $enddefinitions (the header is cut off)")
        position = 0
        while position < len(words):
            word = words[position]
            try:
                end = words.index("$end", position)
            except ValueError:
                raise VcdError(f"{path}: {word} has no $end in the header")
            body = words[position + 1:end]
            if word == "$timescale":
                match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", "".join(body))
                if not match:
                    raise VcdError(f"{path}: timescale {' '.join(body)} not understood")
                scale_ps = int(match.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1,
                                                  "fs": 1e-3}[match.group(2)]
            elif word == "$scope":
                scopes.append(body[-1])
            elif word == "$upscope":
                if not scopes:
                    raise VcdError(f"{path}: $upscope outside a scope")
                scopes.pop()
            elif word == "$var":
                if len(body) < 4:
                    raise VcdError(f"{path}: $var {' '.join(body)} not understood")
                width, code, name = int(body[1]), body[2], unescape(body[3])
                variables += 1
                if scope is not None and scopes != scope:
                    name = None
                if name is None:
                    pass
                elif width == 1:
                    bits = [name if len(body) == 4 or not body[4].startswith("[") else name + body[4]]
                    codes.setdefault(code, []).append(bits)
                else:
                    bus = re.fullmatch(r"\[(\d+):(\d+)\]", body[4] if len(body) > 4 else "")
                    if not bus:
                        raise VcdError(f"{path}: vector {name} has no range")
                    high, low = int(bus.group(1)), int(bus.group(2))
                    step = -1 if high >= low else 1
                    names = [f"{name}[{index}]" for index in range(high, low + step, step)]
                    if len(names) != width:
                        raise VcdError(f"{path}: vector {name} width {width} against its range")
                    codes.setdefault(code, []).append(names)
            elif word not in ("$date", "$version", "$comment", "$enddefinitions"):
                raise VcdError(f"{path}: header keyword {word} not understood")
            position = end + 1
        if scale_ps is None:
            raise VcdError(f"{path}: no $timescale")
        if not codes:
            raise VcdError(f"{path}: no variables in scope {'.'.join(scope or [])}")

        # code -> net indices, most significant bit first; nets outside the design go to slot 0
        index = design.net_index if design else {"": 0}
        targets = {}
        for code, vectors in codes.items():
            if design is None:
                targets[code] = [[index.setdefault(bit, len(index)) for bit in bits] for bits in vectors]
            else:
                targets[code] = [[index.get(bit, 0) for bit in bits] for bits in vectors]
        values = bytearray([2]) * len(index)
        values[0] = 0
        encoding = {"0": 0, "1": 1, "x": 2, "X": 2, "z": 2, "Z": 2}

        # value changes
        time_ps = None
        block = None
        windows = []
        dumping = False
        pending = []
        changes = 0

        def flush():
            if not pending:
                return
            if block is None and dumping and activity is not None:
                toggled = [(net, new) for net, new in pending
                           if net > 0 and values[net] != new and values[net] < 2 and new < 2]
                activity.unknown += sum(1 for net, new in pending if net > 0 and new == 2 and values[net] < 2)
                changed = {net for net, _ in toggled}
                for net, new in toggled:
                    activity.toggle(time_ps, net, new == 1, changed, values)
            for net, new in pending:
                if net > 0:
                    values[net] = new
            pending.clear()

        for line in handle:
            number += 1
            text = line.strip()
            if not text:
                continue
            head = text[0]
            if head in "01xXzZ":
                nets = targets.get(text[1:])
                if nets is None:
                    raise VcdError(f"{path}:{number}: unknown code in '{text}'")
                for bits in nets:
                    pending.append((bits[0], encoding[head]))
                changes += 1
            elif head in "bB":
                parts = text.split()
                if len(parts) != 2 or not re.fullmatch(r"[01xXzZ]+", parts[0][1:]):
                    raise VcdError(f"{path}:{number}: vector change '{text}' not understood")
                nets = targets.get(parts[1])
                if nets is None:
                    raise VcdError(f"{path}:{number}: unknown code in '{text}'")
                digits = parts[0][1:]
                for bits in nets:
                    fill = digits[0] if digits[0] in "xXzZ" else "0"
                    full = digits.rjust(len(bits), fill)[-len(bits):]
                    for net, digit in zip(bits, full):
                        pending.append((net, encoding[digit]))
                changes += 1
            elif head == "#":
                if not re.fullmatch(r"#\d+", text):
                    raise VcdError(f"{path}:{number}: time '{text}' not understood")
                flush()
                stamp = round(int(text[1:]) * scale_ps)
                if time_ps is not None and stamp < time_ps:
                    raise VcdError(f"{path}:{number}: time goes back to {text}")
                time_ps = stamp
            elif head == "$":
                keyword = text.split()[0]
                if keyword in ("$dumpvars", "$dumpon", "$dumpoff", "$dumpall"):
                    if block is not None or time_ps is None:
                        raise VcdError(f"{path}:{number}: {keyword} out of place")
                    flush()
                    block = keyword
                    if keyword in ("$dumpvars", "$dumpon"):
                        windows.append([time_ps, None])
                    if keyword == "$dumpoff":
                        if not windows or windows[-1][1] is not None:
                            raise VcdError(f"{path}:{number}: $dumpoff outside a window")
                        windows[-1][1] = time_ps
                    if text.endswith("$end") and text != keyword:
                        raise VcdError(f"{path}:{number}: '{text}' not understood")
                elif keyword == "$end" and text == "$end":
                    if block is None:
                        raise VcdError(f"{path}:{number}: $end outside a block")
                    if block == "$dumpoff":
                        pending.clear()
                        dumping = False
                    else:
                        flush()
                        dumping = True
                    block = None
                elif keyword == "$comment" and text.endswith("$end"):
                    pass
                else:
                    raise VcdError(f"{path}:{number}: '{text}' not understood")
            else:
                raise VcdError(f"{path}:{number}: '{text}' not understood")
        flush()
    if block is not None:
        raise VcdError(f"{path}: file ends inside {block} (cut off)")
    if not windows or windows[-1][1] is None:
        raise VcdError(f"{path}: the last window has no $dumpoff (the dump is cut off)")
    if activity is not None:
        activity.windows = [tuple(window) for window in windows]
    say(f"vcd: {path.name}, {variables} variables, {changes} changes, windows "
        + ", ".join(f"{first / 1000:.1f} to {last / 1000:.1f} ns" for first, last in windows))
    return windows


# ---------------------------------------------------------------------------
# Scenarios

def run_simulation(args, bench, top, dut, plusargs, vcd, label, timeout=900):
    simulator = simlib.command_words(args.simulator, "simulator")
    files = simlib.kit_models() + [str(args.netlist), str(bench), str(PROBE)]
    words = [f"+define+ACTIVITY_DUT={dut}"] + plusargs
    if vcd is not None:
        vcd.unlink(missing_ok=True)
        words.append(f"+dump_file={vcd}")
    code, text = simlib.simulate(simulator, files, [top, "activity_window"], args.build / f"{label}.log", words,
                                 timeout)
    failed = [line for line in text.splitlines() if "ACTIVITY FAIL" in line or line.startswith(("FAIL", "BENCH FAIL"))]
    if code != 0 or failed:
        raise CheckError(f"the {label} simulation failed (exit code {code}):\n{simlib.log_tail(text)}")
    if vcd is not None and "ACTIVITY stopped" not in text:
        raise CheckError(f"the {label} simulation ended before its last window:\n{simlib.log_tail(text)}")
    return text


def clock_edges(activity):
    edges = np.array(activity.rises["clk"], dtype=np.int64)
    if edges.size < 3:
        raise CheckError("fewer than three clk edges in the dump")
    period = np.diff(edges)
    if np.any(np.abs(period - round(CLK_NS * 1000)) > 2):
        raise CheckError(f"clk edges {period.min()} to {period.max()} ps apart, {CLK_NS} ns expected")
    return edges


def cycle_of(edges, times_ps):
    return np.searchsorted(edges, np.asarray(times_ps, dtype=np.int64), side="right") - 1


class Scenario:
    """Charge events of a run of cycles from one parsed window."""

    def __init__(self, activity, edges, first, count):
        design = activity.design
        self.activity = activity
        self.start_ps = int(edges[first])
        self.cycles = count
        period_ns = CLK_NS
        times = np.frombuffer(activity.event_time, dtype=np.int64)
        nets = np.frombuffer(activity.event_net, dtype=np.int32)
        inst = np.frombuffer(activity.event_inst, dtype=np.int32)
        energy = np.frombuffer(activity.event_energy, dtype=np.float64)
        at_ns = (times - self.start_ps) / 1000.0 + design.arrival[nets]
        cycle = np.floor(at_ns / period_ns).astype(np.int64)
        keep = (cycle >= 0) & (cycle < count)
        offset_ps = np.round((at_ns[keep] - cycle[keep] * period_ns) * 1000).astype(np.int64)
        offset_ps = np.minimum(offset_ps, round(period_ns * 1000) - 1)
        key = (inst[keep].astype(np.int64) * count + cycle[keep]) * 10000 + offset_ps
        unique, inverse = np.unique(key, return_inverse=True)
        self.charge = np.bincount(inverse, weights=energy[keep] / VDD)
        self.offset = ((unique % 10000) / 1000.0).astype(np.float32)
        rest = unique // 10000
        self.cycle = (rest % count).astype(np.int32)
        self.inst = (rest // count).astype(np.int32)
        self.width = design.width(self.inst)
        self.per_cycle = np.bincount(self.cycle, weights=self.charge, minlength=count)
        self.marks = {}

    def largest_rise(self):
        rises = np.diff(self.per_cycle) * 1e12
        return int(np.argmax(rises)) + 1, float(rises.max())

    def macro_accesses(self, names):
        """Cycles in which each macro draws an access, by instance name."""
        macros = self.activity.design.macro_mask[self.inst] & (self.charge > ACCESS_PJ * 1e-12 / VDD)
        found = {}
        for position, cycle in zip(self.inst[macros], self.cycle[macros]):
            found.setdefault(names[position], set()).add(int(cycle))
        return found

    def write(self, path, name, meta, design):
        leak = design.leak_a
        meta = dict(meta, scenario=name)
        np.savez_compressed(path, names=np.array(design.names), cycle_ns=np.float64(CLK_NS),
                            start_ns=np.float64(self.start_ps / 1000.0), cycles=np.int64(self.cycles),
                            inst=self.inst, cycle=self.cycle, offset_ns=self.offset, width_ns=self.width,
                            charge_c=self.charge, leak_a=leak, marks=json.dumps(self.marks), meta=json.dumps(meta))
        leak_pc = leak.sum() * CLK_NS * 1e-9 * 1e12
        say(f"{name}: {self.cycles} cycles from {self.start_ps / 1000:.3f} ns, {self.charge.size} events, "
            f"marks {json.dumps(self.marks)}, written to {path}")
        marked = {cycle: mark for mark, cycle in self.marks.items()}
        print(f"  {'cycle':>5} {'charge pC':>10} {'mean mA':>8} {'step pC':>8}", flush=True)
        for cycle in range(self.cycles):
            total = self.per_cycle[cycle] * 1e12 + leak_pc
            step = total - (self.per_cycle[cycle - 1] * 1e12 + leak_pc) if cycle else 0.0
            note = f"  <- {marked[cycle]}" if cycle in marked else ""
            print(f"  {cycle:5d} {total:10.2f} {total / CLK_NS:8.2f} {step:8.2f}{note}", flush=True)
        largest, rise = self.largest_rise()
        say(f"{name}: mean {np.mean(self.per_cycle) * 1e12 + leak_pc:.2f} pC a cycle "
            f"({(np.mean(self.per_cycle) * 1e12 + leak_pc) / CLK_NS:.2f} mA with {leak.sum() * 1e3:.3f} mA "
            f"of leakage), largest rise {rise:.2f} pC into cycle {largest}")
        simlib.figure(f"{name}_largest_rise_pc", f"{rise:.2f} cycle {largest}")
        return largest, rise


def full_rate(args, design, meta):
    vcd = args.build / "full_rate.vcd"
    if not args.reuse:
        from_ns = args.full_rate_from_ns
        run_simulation(args, WORKLOAD_BENCH, "irkutskel_dpp_tb", "irkutskel_dpp_tb.dut",
                       ["+test=workload", "+load_period_ns=40", f"+period_ns={CLK_NS}", "+dump_origin=sample",
                        f"+dump_from_ns={from_ns}", f"+dump_to_ns={from_ns + FULL_RATE_DUMP * CLK_NS:.3f}"],
                       vcd, "full_rate")
    gates = {}
    for name in ENGINE_GATES:
        inst = next((index for index, position in enumerate(design.inst_def) if design.names[position] == name), None)
        if inst is None or "GCLK" not in design.inst_pins[inst]:
            raise CheckError(f"engine clock gate {name} not in the netlist")
        gates[name] = design.net_names[design.inst_pins[inst]["GCLK"]]
    activity = Activity(design, ["clk", "adc_valid"] + list(gates.values()))
    read_vcd(vcd, activity, ["irkutskel_dpp_tb", "dut"])
    edges = clock_edges(activity)

    # openings: all four engine clocks pulse after a cycle with none
    opened = []
    for net in gates.values():
        cycles = np.zeros(edges.size, dtype=bool)
        times = np.array(activity.rises[net], dtype=np.int64)
        cycles[cycle_of(edges, times[np.isin(times, edges)])] = True
        opened.append(cycles)
    opened = np.array(opened)
    every = opened.all(axis=0)
    none = ~opened.any(axis=0)
    samples = np.zeros(edges.size, dtype=bool)
    samples[cycle_of(edges, activity.rises["adc_valid"])] = True
    openings = [cycle for cycle in range(1, edges.size) if every[cycle] and none[cycle - 1]]
    length = {cycle: next((k for k in range(cycle, edges.size) if not every[k]), edges.size) - cycle
              for cycle in openings}

    # The event load opens the engine clocks for a single cycle, a few cycles
    # before the first step's reads; the next opening is the search start.
    starts = [cycle for previous, cycle in zip(openings, openings[1:])
              if length[previous] == 1 and cycle - previous <= 8]
    say("engine clocks open together at dump cycles " + ", ".join(
        f"{cycle} for {length[cycle]}" + (" (search start)" if cycle in starts else "") for cycle in openings))
    fitting = [cycle for cycle in starts if FULL_RATE_BEFORE <= cycle and cycle + FULL_RATE_AFTER < edges.size
               and samples[cycle - 8:cycle].any()]
    if not fitting:
        raise CheckError("no search start with samples flowing and room for the window in the dump; "
                         "move it with --full-rate-from-ns")
    chosen = fitting[0]
    whole = Scenario(activity, edges, 0, edges.size - 1)
    cycle, rise = whole.largest_rise()
    say(f"full_rate: largest rise of the whole dump {rise:.2f} pC into dump cycle {cycle}")
    first = chosen - FULL_RATE_BEFORE
    scenario = Scenario(activity, edges, first, FULL_RATE_BEFORE + FULL_RATE_AFTER)
    scenario.marks = {"search_start": FULL_RATE_BEFORE}

    # first read of the 20 search macros before the search start
    accesses = scenario.macro_accesses(design.names)
    search = [cycles for name, cycles in accesses.items() if name.startswith("g_bin[")]
    reading = [cycle for cycle in range(FULL_RATE_BEFORE + 1)
               if len(search) == 20 and all(cycle in cycles for cycles in search)]
    first_read = next((cycle for cycle in reversed(reading) if cycle - 1 not in reading), None)
    if first_read is not None:
        scenario.marks["first_read"] = first_read
    say(f"full_rate: search start at {edges[chosen] / 1000:.3f} ns, "
        f"{'no read' if first_read is None else f'{FULL_RATE_BEFORE - first_read} cycles after the first read'} "
        f"of the 20 search macros; {activity.toggles} toggles, {activity.unknown} to x")
    return {"full_rate": scenario.write(args.out / "full_rate.npz", "full_rate", meta, design)}


def mbist(args, design, meta):
    vcd = args.build / "mbist.vcd"
    windows_file = args.build / "mbist_windows.json"
    if not args.reuse:
        text = run_simulation(args, MBIST_BENCH, "mbist_tb", "mbist_tb.dut", [], None, "mbist_clean")
        window = re.search(r"^WINDOW ([\d.]+) ([\d.]+)$", text, re.M)
        cycles = re.search(r"^FIGURE mbist_cycles (\d+)$", text, re.M)
        if not window or not cycles or "MBIST PASS" not in text:
            raise CheckError(f"the clean self-test did not pass:\n{simlib.log_tail(text)}")
        start_ns = float(window.group(1))
        length = int(cycles.group(1))
        say(f"mbist: started through the TAP at {start_ns:.1f} ns, {length} clk cycles")
        plan = [(start_ns - 30 * CLK_NS, start_ns + 150 * CLK_NS),
                (start_ns + MBIST_STEADY_AT * CLK_NS, start_ns + (MBIST_STEADY_AT + MBIST_STEADY_CYCLES + 2) * CLK_NS),
                (start_ns + (length / 2 - 250) * CLK_NS, start_ns + (length / 2 + 250) * CLK_NS)]
        plusargs = []
        for number, (first, last) in enumerate(plan):
            suffix = "" if number == 0 else str(number)
            plusargs += [f"+dump_from{suffix}_ns={first:.3f}", f"+dump_to{suffix}_ns={last:.3f}"]
        run_simulation(args, MBIST_BENCH, "mbist_tb", "mbist_tb.dut", plusargs, vcd, "mbist")
        windows_file.write_text(json.dumps({"start_ns": start_ns, "cycles": length}))
    activity = Activity(design, ["clk"])
    read_vcd(vcd, activity, ["mbist_tb", "dut"])
    if len(activity.windows) != 3:
        raise CheckError(f"{vcd} holds {len(activity.windows)} windows, 3 expected")
    edges_all = clock_edges_windows(activity)
    results = {}

    # start: from some idle cycles before the first access
    edges = edges_all[0]
    whole = Scenario(activity, edges, 0, edges.size - 1)
    accesses = whole.macro_accesses(design.names)
    cycle, rise = whole.largest_rise()
    say(f"mbist: largest rise of the first dump {rise:.2f} pC into its cycle {cycle}")
    if not accesses:
        raise CheckError("no macro access in the first self-test window")
    first_access = min(min(cycles) for cycles in accesses.values())
    if first_access < MBIST_START_BEFORE or first_access + MBIST_START_AFTER >= edges.size:
        raise CheckError(f"the first access, cycle {first_access} of the window, leaves no room around it")
    scenario = Scenario(activity, edges, first_access - MBIST_START_BEFORE, MBIST_START_BEFORE + MBIST_START_AFTER)
    scenario.marks = {"mbist_start": MBIST_START_BEFORE}
    opening = sorted(name for name, cycles in accesses.items() if first_access in cycles)
    say(f"mbist_start: first access at {edges[first_access] / 1000:.3f} ns by {len(opening)} macros")
    results["mbist_start"] = scenario.write(args.out / "mbist_start.npz", "mbist_start", meta, design)

    # steady
    edges = edges_all[1]
    scenario = Scenario(activity, edges, 0, min(MBIST_STEADY_CYCLES, edges.size - 1))
    scenario.marks = {"steady": 0}
    results["mbist_steady"] = scenario.write(args.out / "mbist_steady.npz", "mbist_steady", meta, design)

    # group change: the first access of bins 2 and 3
    edges = edges_all[2]
    whole = Scenario(activity, edges, 0, edges.size - 1)
    accesses = whole.macro_accesses(design.names)
    cycle, rise = whole.largest_rise()
    say(f"mbist: largest rise of the group-change dump {rise:.2f} pC into its cycle {cycle}")
    second = [min(cycles) for name, cycles in accesses.items() if name.startswith(SECOND_GROUP)]
    first_group = [name for name in accesses if not name.startswith(SECOND_GROUP)]
    if not second or not first_group:
        raise CheckError("the group change is not inside its window")
    change = min(second)
    if change < MBIST_CHANGE_BEFORE or change + MBIST_CHANGE_AFTER >= edges.size:
        raise CheckError(f"the group change, cycle {change} of the window, leaves no room around it")
    scenario = Scenario(activity, edges, change - MBIST_CHANGE_BEFORE, MBIST_CHANGE_BEFORE + MBIST_CHANGE_AFTER)
    scenario.marks = {"group_change": MBIST_CHANGE_BEFORE}
    last_first = max(max(accesses[name]) for name in first_group)
    say(f"group_change: the second group's first access at {edges[change] / 1000:.3f} ns, "
        f"the first group's last {change - last_first} cycles before")
    results["mbist_group_change"] = scenario.write(args.out / "mbist_group_change.npz", "mbist_group_change",
                                                   meta, design)
    say(f"mbist: {activity.toggles} toggles, {activity.unknown} to x")
    return results


def clock_edges_windows(activity):
    edges = np.array(activity.rises["clk"], dtype=np.int64)
    found = []
    for first, last in activity.windows:
        inside = edges[(edges > first) & (edges < last)]
        if inside.size < 3:
            raise CheckError(f"window {first / 1000:.1f} to {last / 1000:.1f} ns holds no clk cycles")
        period = np.diff(inside)
        if np.any(np.abs(period - round(CLK_NS * 1000)) > 2):
            raise CheckError("clk edges off their period inside a window")
        found.append(inside)
    return found


# ---------------------------------------------------------------------------
# Mean power of a SAIF window

def read_saif(path, scope):
    text = Path(path).read_text(errors="replace")
    duration = re.search(r"\(DURATION (\d+)\)", text)
    scale = re.search(r"\(TIMESCALE (\d+) (\w+)\)", text)
    if not duration or not scale:
        raise CheckError(f"{path}: no DURATION or TIMESCALE")
    unit = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[scale.group(2)]
    seconds = int(duration.group(1)) * int(scale.group(1)) * unit
    marker = text.find(f"(INSTANCE {scope}")
    if marker < 0:
        raise CheckError(f"{path}: no instance {scope}")
    nets = {}
    for name, t0, t1, tc in re.findall(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)",
                                       text[marker:], re.M):
        nets[unescape(name)] = (int(t0), int(t1), int(tc))
    if not nets:
        raise CheckError(f"{path}: no net activity under {scope}")
    return seconds, nets


def mean_power(args, design, meta):
    seconds, saif = read_saif(args.saif, args.saif_scope)
    say(f"saif: {len(saif)} nets over {seconds * 1e6:.1f} us")
    count = len(design.net_names)
    high = np.full(count, 0.5)
    toggles = np.zeros(count)
    found = 0
    for net, name in enumerate(design.net_names):
        entry = saif.get(name)
        if entry:
            t0, t1, tc = entry
            high[net] = t1 / max(t0 + t1, 1)
            toggles[net] = tc
            found += 1
    connected = sum(1 for net in range(1, count) if design.driver[net] or design.sinks[net])
    say(f"saif: activity for {found} of {connected} connected nets")

    # energy per instance: output pins, input pins by state, input pins stacked
    outputs = np.zeros(len(design.names))
    inputs = np.zeros(len(design.names))
    stacked = np.zeros(len(design.names))
    switching = np.zeros(len(design.names))
    for net in range(1, count):
        if toggles[net] == 0:
            continue
        half = toggles[net] / 2.0
        driver = design.driver[net]
        if driver is not None:
            inst, pin = driver
            pins = design.inst_pins[inst]
            position = design.inst_def[inst]
            switching[position] += half * VDD * VDD * design.load_pf[net] * 1e-12
            power = design.output_energy(inst, pin, net)
            if power:
                weights = {name: toggles[pins[name]] for name in power if name in pins}
                total = sum(weights.values())
                for name, (groups, energies) in power.items():
                    share = weights.get(name, 0.0) / total if total > 0 else 1.0 / len(power)
                    chances = groups.weights(lambda pin: high[pins.get(pin, 0)] if pin in pins else 0.0)
                    outputs[position] += share * half * sum(
                        weight * (rise + fall) for weight, (rise, fall) in zip(chances, energies))
        for inst, pin in design.power_sinks[net]:
            cell = design.inst_cell[inst]
            groups = cell.input_power[pin]
            pins = design.inst_pins[inst]
            selected = 1.0
            if cell.select and pin in cell.select:
                bist = high[pins["A_BIST_EN"]] if "A_BIST_EN" in pins else 0.0
                selected = bist if cell.select[pin] else 1.0 - bist
            for sums, additive in ((inputs, False), (stacked, True)):
                chances = groups.weights(lambda name: high[pins.get(name, 0)] if name in pins else 0.0, additive)
                sums[design.inst_def[inst]] += selected * half * sum(
                    weight * (rise + fall) for weight, (_, rise, fall) in zip(chances, groups.entries))
    internal = (outputs + inputs) / seconds
    switching /= seconds
    leakage = design.leak_a * VDD
    total = internal + switching + leakage

    # Sign-off's power analysis adds an input pin's group without 'when' at
    # full weight to its state groups. The sum with that weighting is kept
    # beside the model's, to calibrate against sign-off.
    stacked_internal = (outputs + stacked) / seconds
    np.savez_compressed(args.out / "mean.npz", names=np.array(design.names), watts=total, internal_w=internal,
                        switching_w=switching, leakage_w=leakage,
                        watts_stacked=stacked_internal + switching + leakage,
                        meta=json.dumps(dict(meta, scenario="mean", saif=str(args.saif), seconds=seconds,
                                             watts_stacked="input pins' groups without 'when' at full weight")))
    say(f"mean power: {total.sum() * 1e3:.2f} mW (internal {internal.sum() * 1e3:.2f}, switching "
        f"{switching.sum() * 1e3:.2f}, leakage {leakage.sum() * 1e3:.3f}), written to {args.out / 'mean.npz'}")
    say(f"mean power with stacked input groups: {(stacked_internal + switching + leakage).sum() * 1e3:.2f} mW "
        f"(internal {stacked_internal.sum() * 1e3:.2f})")
    simlib.figure("mean_power_mw", f"{total.sum() * 1e3:.2f}")
    simlib.figure("mean_power_stacked_mw", f"{(stacked_internal + switching + leakage).sum() * 1e3:.2f}")
    if args.reference:
        print("  model:", flush=True)
        compare_reference(args.reference, design, internal, switching, leakage)
        print("  input groups stacked:", flush=True)
        compare_reference(args.reference, design, stacked_internal, switching, leakage)


def compare_reference(path, design, internal, switching, leakage):
    """Totals against a per-instance power table (instance, cell, internal, switching, leakage, total)."""
    rows = Path(path).read_text().splitlines()
    if not rows or rows[0].split("\t")[:2] != ["instance", "cell"]:
        raise CheckError(f"{path}: no instance table")
    reference = {}
    for row in rows[1:]:
        words = row.split("\t")
        reference[words[0].replace("\\", "")] = (words[1], [float(value) for value in words[2:6]])
    kinds = {}
    for position, name in enumerate(design.names):
        cell, values = reference.get(name, ("", [0.0] * 4))
        kind = ("macro" if design.macro_mask[position] else "flip-flop" if "dfr" in cell
                else "clock gate" if "lgcp" in cell else "other")
        ours = [internal[position], switching[position], leakage[position]]
        totals = kinds.setdefault(kind, [0.0] * 6)
        for index in range(3):
            totals[index] += ours[index]
            totals[3 + index] += values[index]
    missing = sum(1 for name in design.names if name not in reference)
    print(f"  {'kind':<11} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11}   (ours / reference)",
          flush=True)
    for kind, totals in sorted(kinds.items()):
        print(f"  {kind:<11} {totals[0] * 1e3:6.2f}/{totals[3] * 1e3:<6.2f} {totals[1] * 1e3:6.2f}/"
              f"{totals[4] * 1e3:<6.2f} {totals[2] * 1e3:5.3f}/{totals[5] * 1e3:<5.3f}", flush=True)
    ours = sum(sum(totals[:3]) for totals in kinds.values())
    theirs = sum(sum(totals[3:]) for totals in kinds.values())
    say(f"reference {Path(path).name}: {theirs * 1e3:.2f} mW against {ours * 1e3:.2f} mW here "
        f"({100 * (ours / theirs - 1):+.1f}%), {missing} layout instances not in it")


# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="final Verilog netlist")
    parser.add_argument("--def", dest="def_file", help="final DEF, for the instance names")
    parser.add_argument("--spef", help="nominal extraction of the final layout")
    parser.add_argument("--libs", nargs="+", default=[], help="typical Liberty of the cells and SRAMs")
    parser.add_argument("--simulator", default="", help="four-state simulator command")
    parser.add_argument("--build", default="build/dynamic", help="folder of the simulations and VCDs")
    parser.add_argument("--out", help="folder of the activity files (default: the build folder)")
    parser.add_argument("--scenarios", nargs="*", default=["full_rate", "mbist"], choices=["full_rate", "mbist"])
    parser.add_argument("--full-rate-from-ns", type=float, default=FULL_RATE_FROM_NS,
                        help="start of the full-rate dump after the workload's first sample")
    parser.add_argument("--saif", help="SAIF of the full-rate window, for the mean power per instance")
    parser.add_argument("--saif-scope", default="dut", help="instance of the design in the SAIF")
    parser.add_argument("--reference", help="per-instance power table to compare the mean power with")
    parser.add_argument("--reuse", action="store_true", help="parse the VCDs of an earlier run")
    parser.add_argument("--check-vcd", help="only parse this VCD, and fail on any line not understood")
    args = parser.parse_args()

    if args.check_vcd:
        read_vcd(args.check_vcd)
        print("pass  VCD parsed", flush=True)
        return
    for option in ("netlist", "def_file", "spef"):
        value = getattr(args, option)
        if not value or not Path(value).is_file():
            raise CheckError(f"input missing: --{option.replace('_file', '')} {value or '(not given)'}")
    if not args.libs:
        raise CheckError("no Liberty files given (--libs)")
    if not args.reuse and not args.simulator and args.scenarios:
        raise CheckError("no simulator command given (--simulator)")
    if args.saif and not Path(args.saif).is_file():
        raise CheckError(f"SAIF missing: {args.saif}")
    args.netlist = Path(args.netlist).resolve()
    args.build = Path(args.build).resolve()
    args.build.mkdir(parents=True, exist_ok=True)
    args.out = Path(args.out).resolve() if args.out else args.build
    args.out.mkdir(parents=True, exist_ok=True)

    design = Design(args)
    meta = {
        "netlist": str(args.netlist), "def": str(Path(args.def_file).resolve()),
        "spef": str(Path(args.spef).resolve()), "liberty": [str(Path(lib).resolve()) for lib in args.libs],
        "vdd_v": VDD, "input_slew_ns": INPUT_SLEW_NS,
        "pulse_ns": {"cell": CELL_PULSE_NS, "sram": MACRO_PULSE_NS},
        "model": ("Per toggle of a net: the driving pin's internal energy (typical Liberty, input slew "
                  f"{INPUT_SLEW_NS} ns, the net's load, state picked by 'when', related pin among the inputs "
                  "that toggled at the same time) plus C_load x VDD^2 on a rising output, with C_load the "
                  "SPEF total and the sink pins' capacitance; the internal energy of every input pin with a "
                  "table of its own (clock pins, SRAM clock and enables) by its 'when' state. Charge is "
                  "energy / VDD. Leakage is cell_leakage_power / VDD, constant."),
        "timing": ("Each charge is drawn at the simulated toggle plus the arrival of its net, propagated "
                   "from the clock and input ports through the cells' typical delays (worst arc, cell_rise "
                   f"or cell_fall at {INPUT_SLEW_NS} ns slew and the net's load), without wire delay."),
    }
    simlib.figure("leakage_ma", f"{design.leak_a.sum() * 1e3:.3f}")
    steps = {}
    if "full_rate" in args.scenarios:
        steps.update(full_rate(args, design, meta))
    if "mbist" in args.scenarios:
        steps.update(mbist(args, design, meta))
    for name, (cycle, rise) in steps.items():
        say(f"largest rise of {name}: {rise:.2f} pC into cycle {cycle}")
    if args.saif:
        mean_power(args, design, meta)
    print("pass  activity written", flush=True)


if __name__ == "__main__":
    simlib.main_guard(main)
