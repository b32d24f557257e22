#!/usr/bin/env python3
"""Read-back checks of the hand-off views."""

import argparse
import json
import re
import struct
import sys
import zlib

DESIGN = "irkutskel_dpp"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
TAP_LAYER = "TopMetal1"
TAPS_PER_RAIL = 6
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
MODES = ["func", "shift", "capture", "tap", "bist"]
CORNERS = ["slow", "typ", "fast"]
CHAIN_COUNT = 16
SDC_COMMANDS = {"current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
                "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_clock_groups",
                "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
                "set_multicycle_path", "set_load", "set_driving_cell", "set_input_transition",
                "set_case_analysis", "set_timing_derate", "set_max_fanout", "set_max_transition",
                "set_max_capacitance", "set_disable_timing", "set_clock_sense", "set_sense"}
# Orientations as DEF names them, each a map of a pin shape's corner
ORIENTS = {"N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y),
           "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
           "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x)}


class Failed(Exception):
    pass


class Check:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def require(self, passed, text):
        print(f"handoff {self.name}: {'pass' if passed else 'FAIL'} {text}")
        if not passed:
            self.failures += 1

    def note(self, text):
        print(f"handoff {self.name}: {text}")


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Failed(f"can't read {path}: {error.strerror}")


# LEF macros: size, pins with their ports, obstructions
def read_lef(path):
    tokens = re.sub(r"#.*", "", read_text(path)).split()
    macros = {}
    at = 0

    def skip_statement():
        nonlocal at
        while tokens[at] != ";":
            at += 1
        at += 1

    def read_shapes(shapes):
        nonlocal at
        layer = None
        while tokens[at] != "END":
            if tokens[at] == "LAYER":
                layer = tokens[at + 1]
            elif tokens[at] == "RECT":
                end = tokens.index(";", at)
                words = tokens[at + 1:end]
                if words[0] == "MASK":
                    words = words[2:]
                if len(words) != 4:
                    raise Failed(f"{path}: a RECT of {len(words)} numbers")
                shapes.append((layer, *[float(word) for word in words]))
            skip_statement()
        at += 1

    try:
        while at < len(tokens):
            word = tokens[at]
            if word == "PROPERTYDEFINITIONS":
                while not (tokens[at] == "END" and tokens[at + 1] == word):
                    at += 1
                at += 2
                continue
            if word != "MACRO":
                at += 1
                continue
            name = tokens[at + 1]
            macro = {"size": None, "origin": (0.0, 0.0), "class": None, "pins": {}, "obs": []}
            macros[name] = macro
            at += 2
            while not (tokens[at] == "END" and tokens[at + 1] == name):
                word = tokens[at]
                if word == "SIZE":
                    macro["size"] = (float(tokens[at + 1]), float(tokens[at + 3]))
                    skip_statement()
                elif word == "ORIGIN":
                    macro["origin"] = (float(tokens[at + 1]), float(tokens[at + 2]))
                    skip_statement()
                elif word == "CLASS":
                    macro["class"] = tokens[at + 1]
                    skip_statement()
                elif word == "PIN":
                    pin_name = tokens[at + 1]
                    pin = {"direction": None, "use": "SIGNAL", "ports": []}
                    macro["pins"][pin_name] = pin
                    at += 2
                    while not (tokens[at] == "END" and tokens[at + 1] == pin_name):
                        if tokens[at] == "PORT":
                            at += 1
                            shapes = []
                            read_shapes(shapes)
                            pin["ports"].append(shapes)
                        else:
                            if tokens[at] == "DIRECTION":
                                pin["direction"] = tokens[at + 1]
                            elif tokens[at] == "USE":
                                pin["use"] = tokens[at + 1]
                            skip_statement()
                    at += 2
                elif word == "OBS":
                    at += 1
                    read_shapes(macro["obs"])
                else:
                    skip_statement()
            at += 2
    except (IndexError, ValueError):
        raise Failed(f"{path} does not parse near token {at}")
    return macros


# DEF die and pins, pin shapes turned into die coordinates
def read_def_pins(path):
    header = []
    try:
        with open(path) as layout:
            for line in layout:
                header.append(line)
                if line.startswith("END PINS"):
                    break
    except OSError as error:
        raise Failed(f"can't read {path}: {error.strerror}")
    text = "".join(header)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise Failed(f"{path} has no UNITS, rectangular DIEAREA or PINS section")
    pins = {}
    for statement in section.group(2).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise Failed(f"unparsed pin statement in {path}: {statement.strip()[:80]}")
        pin = {"direction": None, "use": "SIGNAL", "ports": []}
        pins[tokens[1]] = pin
        port = None
        at = 2
        while at < len(tokens):
            word = tokens[at]
            if word == "PORT" or (word in ("LAYER", "FIXED", "PLACED", "COVER") and port is None):
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
            if word == "DIRECTION":
                pin["direction"] = tokens[at + 1]
            elif word == "USE":
                pin["use"] = tokens[at + 1]
            elif word == "LAYER":
                opening = tokens.index("(", at)
                numbers = [int(tokens[opening + 1]), int(tokens[opening + 2]),
                           int(tokens[opening + 5]), int(tokens[opening + 6])]
                port["shapes"].append((tokens[at + 1], *numbers))
                at = opening + 7
                continue
            elif word in ("FIXED", "PLACED", "COVER"):
                port["at"] = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
                at += 6
                continue
            elif word in ("POLYGON", "VIA"):
                raise Failed(f"pin {tokens[1]} in {path} has a {word}, which this check does not read")
            at += 1
    placed = {}
    for name, pin in pins.items():
        shapes = []
        for port in pin["ports"]:
            if port["at"] is None:
                raise Failed(f"pin {name} in {path} is not placed")
            x, y, orient = port["at"]
            if orient not in ORIENTS:
                raise Failed(f"pin {name} in {path} has orientation {orient}")
            for layer, x1, y1, x2, y2 in port["shapes"]:
                corners = [ORIENTS[orient](x1, y1), ORIENTS[orient](x2, y2)]
                xs = sorted(x + corner[0] for corner in corners)
                ys = sorted(y + corner[1] for corner in corners)
                shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
        placed[name] = {"direction": pin["direction"], "use": pin["use"], "shapes": sorted(shapes)}
    if len(placed) != int(section.group(1)):
        raise Failed(f"{path} declares {section.group(1)} pins and lists {len(placed)}")
    box = tuple(int(value) for value in die.groups())
    return int(units.group(1)), box, placed


def block_macro(lef_path):
    macros = read_lef(lef_path)
    if DESIGN not in macros:
        raise Failed(f"{lef_path} has no macro {DESIGN}")
    return macros[DESIGN]


def lef_pin_shapes(macro, units, offset):
    pins = {}
    origin_x, origin_y = macro["origin"]
    def scaled(x, y):
        return round((x + origin_x) * units) + offset[0], round((y + origin_y) * units) + offset[1]

    for name, pin in macro["pins"].items():
        shapes = []
        for port in pin["ports"]:
            for layer, x1, y1, x2, y2 in port:
                shapes.append((layer, *scaled(x1, y1), *scaled(x2, y2)))
        pins[name] = {"direction": pin["direction"], "use": pin["use"], "shapes": sorted(shapes)}
    return pins


def check_pins(args):
    check = Check("pins")
    def_units, die, def_pins = read_def_pins(args.def_path)
    macro = block_macro(args.lef)
    check.note(f"{len(macro['pins'])} pins in {args.lef}, {len(def_pins)} in {args.def_path}")

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    size = macro["size"] and tuple(round(value * def_units) for value in macro["size"])
    check.require(macro["class"] == "BLOCK", f"macro class {macro['class']}")
    check.require(size == (width, height),
                  f"size {macro['size']} um against the die {width / def_units} x {height / def_units} um")

    # Names, directions, uses, layers and positions
    lef_pins = lef_pin_shapes(macro, def_units, die[:2])
    only_lef = sorted(set(lef_pins) - set(def_pins))
    only_def = sorted(set(def_pins) - set(lef_pins))
    check.require(not only_lef, f"no pin only in the LEF{': ' + ' '.join(only_lef[:10]) if only_lef else ''}")
    check.require(not only_def, f"no pin only in the DEF{': ' + ' '.join(only_def[:10]) if only_def else ''}")
    differing = []
    for name in sorted(set(lef_pins) & set(def_pins)):
        for field in ("direction", "use", "shapes"):
            if lef_pins[name][field] != def_pins[name][field]:
                differing.append(f"{name} {field} LEF {lef_pins[name][field]} DEF {def_pins[name][field]}")
    for line in differing[:10]:
        check.note(f"differs: {line}")
    check.require(not differing, f"{len(differing)} pins differ in direction, use, layer or position")

    # Supply taps
    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check.require(sorted(supplies) == sorted(SUPPLY_PINS), f"supply pins {' '.join(sorted(supplies))}")
    for name, use in SUPPLY_PINS.items():
        pin = macro["pins"].get(name)
        layers = sorted({shape[0] for port in pin["ports"] for shape in port}) if pin else []
        check.require(pin is not None and pin["use"] == use and len(pin["ports"]) == TAPS_PER_RAIL
                      and layers == [TAP_LAYER],
                      f"{name}: USE {pin and pin['use']}, {pin and len(pin['ports'])} taps on {' '.join(layers)}")

    # Sides of the signal pins
    sides = {}
    off_edge = []
    for name, pin in lef_pins.items():
        if pin["use"] != "SIGNAL":
            continue
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            side = ("west" if x1 == die[0] else "east" if x2 == die[2] else
                    "south" if y1 == die[1] else "north" if y2 == die[3] else None)
            if side is None:
                off_edge.append(name)
            else:
                sides.setdefault(side, {}).setdefault(layer, 0)
                sides[side][layer] += 1
    for side in sorted(sides):
        check.note(f"{side} edge: " + ", ".join(f"{count} on {layer}" for layer, count in sorted(sides[side].items())))
    check.require(not off_edge,
                  f"every signal pin on the die edge{': not ' + ' '.join(off_edge[:10]) if off_edge else ''}")

    # Obstructions
    blocked = sorted({shape[0] for shape in macro["obs"]})
    outside = [shape for shape in macro["obs"] if shape[1] < 0 or shape[2] < 0
               or round(shape[3] * def_units) > width or round(shape[4] * def_units) > height]
    check.require(blocked == sorted(BLOCKED_LAYERS), f"obstructions on {' '.join(blocked)}")
    check.require(not outside, f"{len(outside)} obstructions outside the outline")
    return check.failures


# Liberty groups: (kind, arguments, attributes, groups)
def read_liberty(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    at = 0

    def value(word):
        return word[1:-1] if word.startswith('"') else word

    def group():
        nonlocal at
        attributes = {}
        children = []
        while tokens[at] != "}":
            name = tokens[at]
            at += 1
            if tokens[at] == ":":
                words = []
                at += 1
                while tokens[at] != ";":
                    words.append(value(tokens[at]))
                    at += 1
                at += 1
                attributes[name] = " ".join(words)
            elif tokens[at] == "(":
                arguments = []
                at += 1
                while tokens[at] != ")":
                    if tokens[at] != ",":
                        arguments.append(value(tokens[at]))
                    at += 1
                at += 1
                if tokens[at] == "{":
                    at += 1
                    inner_attributes, inner_children = group()
                    children.append((name, arguments, inner_attributes, inner_children))
                    at += 1
                else:
                    attributes.setdefault(name, arguments)
                    if tokens[at] == ";":
                        at += 1
            else:
                raise Failed(f"{path} does not parse at '{name}'")
        return attributes, children

    try:
        if tokens[0] != "library" or tokens[1] != "(":
            raise Failed(f"{path} is no Liberty library")
        name = value(tokens[2])
        at = 5
        attributes, children = group()
    except IndexError:
        raise Failed(f"{path} ends inside a group")
    return name, attributes, children


def liberty_pins(cell):
    pins = {}
    for kind, arguments, attributes, children in cell[3]:
        if kind == "pin":
            pins[arguments[0]] = (attributes, children)
        elif kind == "bus":
            for inner in children:
                if inner[0] == "pin":
                    pins[inner[1][0]] = ({"direction": attributes.get("direction"), **inner[2]}, inner[3])
    return pins


def first_value(timing, table):
    for kind, arguments, attributes, children in timing:
        if kind == table:
            return float(str(attributes["values"][0]).split(",")[0])
    return None


def check_liberty(args):
    check = Check("liberty")
    macro = block_macro(args.lef)
    signals = {name: pin["direction"].lower() for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    views = {}
    for corner, path in zip(args.corners, args.libs):
        library, attributes, children = read_liberty(path)
        cells = [child for child in children if child[0] == "cell" and child[1][0] == DESIGN]
        check.require(len(cells) == 1, f"{path}: library {library}, cell {DESIGN} "
                      f"at {attributes.get('nom_voltage')} V and {attributes.get('nom_temperature')} C")
        if len(cells) != 1:
            continue
        pins = liberty_pins(cells[0])
        directions = {name: pin[0].get("direction") for name, pin in pins.items()}
        missing = sorted(set(signals) - set(directions))
        extra = sorted(set(directions) - set(signals))
        turned = sorted(name for name in set(signals) & set(directions) if signals[name] != directions[name])
        check.require(not missing and not extra and not turned,
                      f"{corner}: {len(directions)} pins against {len(signals)} signal pins of the LEF"
                      + "".join(f"; {label} {' '.join(names[:5])}" for label, names in
                                (("missing", missing), ("extra", extra), ("other direction", turned)) if names))
        arcs = {}
        timed = set()
        for name, (pin_attributes, timings) in pins.items():
            for kind, arguments, timing_attributes, tables in timings:
                if kind != "timing":
                    continue
                # An arc belongs to the pin it ends on and names the pin it starts from
                timed.add(name)
                timed.update(timing_attributes.get("related_pin", "").split())
                timing_type = timing_attributes.get("timing_type", "combinational")
                if timing_type in ("max_clock_tree_path", "rising_edge", "falling_edge", "combinational"):
                    for table in ("cell_rise", "cell_fall"):
                        number = first_value(tables, table)
                        if number is not None:
                            arcs[(name, timing_attributes.get("related_pin", ""), timing_type, table)] = number
                # A model written with the slow corner loaded beside its own keeps every delay but takes the
                # slow corner's minimum period, so the periods are ordered too
                elif timing_type == "minimum_period":
                    for table in ("rise_constraint", "fall_constraint"):
                        number = first_value(tables, table)
                        if number is not None:
                            arcs[(name, timing_attributes.get("related_pin", ""), timing_type, table)] = number
        views[corner] = arcs
        # Pins that this model must time: every bit of each named port
        for port in args.timed:
            bits = sorted(name for name in signals if re.sub(r"\[[0-9]+\]$", "", name) == port)
            untimed = [name for name in bits if name not in timed]
            check.require(bits and not untimed,
                          f"{corner}: {len(bits) - len(untimed)} of {len(bits)} bits of {port} have timing arcs"
                          + (f" (none on {' '.join(untimed[:4])})" if untimed else ""))

    # Delays fall from slow to fast: a fast view with the slow corner's delays fails here
    if len(views) == len(args.corners) and len(views) > 1:
        common = set.intersection(*(set(arcs) for arcs in views.values()))
        clock_tree = [key for key in common if key[2] == "max_clock_tree_path"]
        pairs = list(zip(args.corners, args.corners[1:]))
        unordered = [key for key in sorted(common)
                     if not all(views[slower][key] > views[faster][key] for slower, faster in pairs)]
        for key in unordered[:5]:
            check.note(f"unordered {key[0]}{' from ' + key[1] if key[1] else ''} ({key[2]} {key[3]}): "
                       + ", ".join(f"{corner} {views[corner][key]:.4f}" for corner in args.corners))
        for key in sorted(clock_tree):
            check.note(f"clock tree {key[0]} ({key[3]}): "
                       + ", ".join(f"{corner} {views[corner][key]:.3f} ns" for corner in args.corners))
        check.require(clock_tree and common and not unordered,
                      f"{len(common) - len(unordered)} of {len(common)} delays, minimum periods and clock tree paths fall from "
                      f"{' to '.join(args.corners)}")
    return check.failures


def check_sdc(args):
    check = Check("sdc")
    for path in args.sdcs:
        text = read_text(path)
        lines = [line for line in text.replace("\\\n", " ").splitlines()
                 if line.strip() and not line.lstrip().startswith("#")]
        commands = {}
        for line in lines:
            commands[line.split()[0]] = commands.get(line.split()[0], 0) + 1
        unknown = sorted(set(commands) - SDC_COMMANDS)
        check.require(not unknown, f"{path}: {len(lines)} commands, none outside plain SDC"
                      f"{' (' + ' '.join(unknown) + ')' if unknown else ''}")
        # Names stand in braces and may hold a dollar sign
        bare = re.sub(r"\{[^{}]*\}", "", text)
        check.require("source" not in commands and "/opt" not in text and not re.search(r"\$|\[expr", bare),
                      f"{path}: no source line, no path to /opt, no variable or expression")
        check.require(commands.get("create_clock", 0) >= 1 and not re.search(r"-library\b", text),
                      f"{path}: {commands.get('create_clock', 0)} clocks, driving cells without a library")
    return check.failures


# Verilog netlist: ports and instances
def read_netlist(path):
    ports = {}
    instances = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\(")
    modules = 0
    try:
        with open(path) as netlist:
            for line in netlist:
                if line.startswith("module"):
                    modules += 1
                match = declaration.match(line)
                if match:
                    kind, high, low, name = match.groups()
                    if high is None:
                        ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            ports[f"{name}[{bit}]"] = kind
                    continue
                match = instance.match(line)
                if match and match.group(1) not in keywords:
                    instances[match.group(2).lstrip("\\")] = match.group(1)
    except OSError as error:
        raise Failed(f"can't read {path}: {error.strerror}")
    if modules != 1:
        raise Failed(f"{path} holds {modules} modules, one expected")
    return ports, instances


def read_def_components(path):
    components = {}
    inside = False
    try:
        with open(path) as layout:
            for line in layout:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside and line.lstrip().startswith("- "):
                    words = line.split()
                    components[words[1].replace("\\", "")] = words[2]
    except OSError as error:
        raise Failed(f"can't read {path}: {error.strerror}")
    if not components:
        raise Failed(f"{path} has no COMPONENTS")
    return components


def check_netlist(args):
    check = Check("netlist")
    components = read_def_components(args.def_path)
    cells = read_lef(args.cell_lef)
    physical_only = sorted(name for name, cell in cells.items()
                           if cell["pins"] and all(pin["use"] in ("POWER", "GROUND") for pin in cell["pins"].values()))
    macro = block_macro(args.lef)
    signals = {name: pin["direction"].lower() for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    kept = {name: master for name, master in components.items() if master not in physical_only}
    check.note(f"physical-only cells (no signal pin): {' '.join(physical_only)}")
    check.note(f"{len(components)} components in {args.def_path}, {len(components) - len(kept)} of them physical-only")
    for path, expected in ((args.physical, components), (args.netlist, kept)):
        ports, instances = read_netlist(path)
        missing = sorted(set(expected) - set(instances))
        extra = sorted(set(instances) - set(expected))
        remastered = sorted(name for name in set(expected) & set(instances) if expected[name] != instances[name])
        check.require(not missing and not extra and not remastered,
                      f"{path}: {len(instances)} instances, {len(expected)} expected"
                      + "".join(f"; {label} {' '.join(names[:3])}" for label, names in
                                (("missing", missing), ("extra", extra), ("other cell", remastered)) if names))
        check.require(ports == signals, f"{path}: {len(ports)} ports, the LEF's signal pins and directions")
    return check.failures


def check_gds(args):
    check = Check("gds")
    try:
        import klayout.db as db
    except ImportError:
        raise Failed("no klayout module in this Python")
    units, die, pins = read_def_pins(args.def_path)
    components = read_def_components(args.def_path)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        raise Failed(f"{args.gds} does not read: {error}")
    tops = layout.top_cells()
    check.require([cell.name for cell in tops] == [DESIGN], f"top cells {' '.join(cell.name for cell in tops)}")
    if len(tops) != 1:
        return check.failures
    top = tops[0]
    box = top.bbox()
    scale = round(units * layout.dbu)
    check.require((box.left * scale, box.bottom * scale, box.right * scale, box.top * scale) == die,
                  f"outline {top.dbbox()} um")
    counts = {}
    for master in components.values():
        counts[master] = counts.get(master, 0) + 1
    placed = {}
    for master in counts:
        cell = layout.cell(master)
        placed[master] = sum(parent.inst().size() for parent in cell.each_parent_inst()) if cell else 0
    empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty())
    differing = sorted(master for master in counts if placed[master] != counts[master])
    check.require(not empty, f"every placed cell has a layout{': not ' + ' '.join(empty[:5]) if empty else ''}")
    check.require(not differing, f"{sum(placed.values())} cells placed, {len(components)} in the DEF"
                  f"{': ' + ' '.join(f'{m} {placed[m]}/{counts[m]}' for m in differing[:5]) if differing else ''}")
    return check.failures


def check_chains(args):
    check = Check("chains")
    try:
        description = json.loads(read_text(args.chains))
    except json.JSONDecodeError as error:
        raise Failed(f"{args.chains} is no JSON: {error}")
    macro = block_macro(args.lef)
    ports, instances = read_netlist(args.netlist)
    chains = description.get("chains", [])
    check.require(description.get("design") == DESIGN and description.get("chain_count") == CHAIN_COUNT == len(chains),
                  f"{len(chains)} chains of {description.get('design')}")
    unknown_cells = [cell for chain in chains for cell in chain.get("cells", []) if cell not in instances]
    bad_ends = [chain.get("index") for chain in chains
                if chain.get("scan_in") not in macro["pins"] or chain.get("scan_out") not in macro["pins"]
                or chain.get("length") != len(chain.get("cells", []))]
    flops = sum(len(chain.get("cells", [])) for chain in chains)
    check.require(not unknown_cells, f"{flops} chained cells, all in {args.netlist}"
                  f"{': not ' + ' '.join(unknown_cells[:3]) if unknown_cells else ''}")
    check.require(not bad_ends, f"every chain runs from a LEF scan_in pin to a scan_out pin with its stated length"
                  f"{': not chains ' + ' '.join(map(str, bad_ends)) if bad_ends else ''}")
    return check.failures


def read_slacks(path, columns):
    rows = {}
    for line in read_text(path).splitlines()[1:]:
        words = line.split()
        if len(words) != columns:
            raise Failed(f"unparsed line in {path}: {line}")
        rows[(words[0], words[1])] = words[2:]
    return rows


def check_timing(args):
    check = Check("timing")
    summary = {}
    for path in args.summaries:
        summary.update(read_slacks(path, 6))
    flow = read_slacks(args.flow, 4)
    for mode in MODES:
        for corner in CORNERS:
            row = summary.get((mode, corner))
            numbers = row and all(re.fullmatch(r"-?\d+\.\d+|none", word) for word in row)
            check.require(bool(numbers), f"{mode} at {corner}: setup {row and row[0]} ns, hold {row and row[2]} ns")
    worst = 0.0
    for (mode, corner), (setup, hold) in sorted(flow.items()):
        row = summary.get((mode, corner))
        if not row or "none" in (row[0], row[2]):
            check.require(False, f"{mode} at {corner} in both timers")
            continue
        gap = max(abs(float(row[0]) - float(setup)), abs(float(row[2]) - float(hold)))
        worst = max(worst, gap)
        if gap > args.tolerance:
            check.note(f"{mode} at {corner}: read-back setup {row[0]} hold {row[2]}, flow setup {setup} hold {hold}")
    check.require(len(flow) == 2 * len(MODES) and worst <= args.tolerance,
                  f"read-back slack within {args.tolerance} ns of the flow's at slow and fast "
                  f"(largest gap {worst:.3f} ns)")
    return check.failures


def check_png(args):
    check = Check("png")
    for path in args.pngs:
        try:
            data = open(path, "rb").read()
        except OSError as error:
            raise Failed(f"can't read {path}: {error.strerror}")
        fine = data[:8] == b"\x89PNG\r\n\x1a\n"
        at = 8
        chunks = []
        idat = b""
        while fine and at + 12 <= len(data):
            length, kind = struct.unpack(">I4s", data[at:at + 8])
            body = data[at + 8:at + 8 + length]
            crc = data[at + 8 + length:at + 12 + length]
            fine = len(body) == length and len(crc) == 4 and zlib.crc32(kind + body) == struct.unpack(">I", crc)[0]
            chunks.append(kind)
            if kind == b"IDAT":
                idat += body
            at += 12 + length
        width = height = 0
        if fine and chunks and chunks[0] == b"IHDR" and chunks[-1] == b"IEND":
            width, height, depth, color = struct.unpack(">IIBB", data[16:26])
            channels = {0: 1, 2: 3, 4: 2, 6: 4}.get(color, 0)
            try:
                fine = depth == 8 and channels and len(zlib.decompress(idat)) == height * (1 + width * channels)
            except zlib.error:
                fine = False
        else:
            fine = False
        check.require(fine, f"{path}: {width} x {height} pixels, every chunk whole")
    return check.failures


def check_logs(args):
    check = Check("logs")
    message = re.compile(r"^(Error|Warning)\b|\[(ERROR|WARNING) ", re.M)
    for path in args.logs:
        text = read_text(path)
        found = message.findall(text)
        lines = [line for line in text.splitlines() if message.search(line)]
        for line in lines[:5]:
            check.note(f"{path}: {line}")
        check.require(not found and args.expect in text,
                      f"{path}: {len(found)} errors or warnings, {'ends' if args.expect in text else 'does not end'} "
                      f"with '{args.expect}'")
    return check.failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins", help="LEF pins against the layout's DEF pins")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_path", required=True)
    liberty = commands.add_parser("liberty", help="timing models against the LEF, and across corners")
    liberty.add_argument("--lef", required=True)
    liberty.add_argument("--libs", nargs="+", required=True)
    liberty.add_argument("--corners", nargs="+", required=True)
    liberty.add_argument("--timed", nargs="*", default=[], help="ports whose every bit needs a timing arc")
    sdc = commands.add_parser("sdc", help="constraints that need nothing outside themselves")
    sdc.add_argument("sdcs", nargs="+")
    netlist = commands.add_parser("netlist", help="netlists against the DEF's components and the LEF's pins")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--physical", required=True)
    netlist.add_argument("--def", dest="def_path", required=True)
    netlist.add_argument("--lef", required=True)
    netlist.add_argument("--cell-lef", required=True)
    gds = commands.add_parser("gds", help="GDS outline and cells against the DEF")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--def", dest="def_path", required=True)
    chains = commands.add_parser("chains", help="scan-chain description against the netlist and LEF")
    chains.add_argument("--chains", required=True)
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--lef", required=True)
    timing = commands.add_parser("timing", help="read-back slack of every mode and corner against the flow's")
    timing.add_argument("--summaries", nargs="+", required=True)
    timing.add_argument("--flow", required=True)
    timing.add_argument("--tolerance", type=float, default=0.01)
    png = commands.add_parser("png", help="pictures that decode")
    png.add_argument("pngs", nargs="+")
    logs = commands.add_parser("logs", help="tool logs without errors or warnings")
    logs.add_argument("--expect", required=True, help="text of the script's last step")
    logs.add_argument("logs", nargs="+")
    args = parser.parse_args()
    if args.command == "liberty" and len(args.libs) != len(args.corners):
        parser.error("give one corner name for each Liberty file")

    checks = {"pins": check_pins, "liberty": check_liberty, "sdc": check_sdc, "netlist": check_netlist,
              "gds": check_gds, "chains": check_chains, "timing": check_timing, "png": check_png, "logs": check_logs}
    try:
        failures = checks[args.command](args)
    except Failed as error:
        print(f"handoff {args.command}: FAIL {error}")
        return 1
    print(f"handoff {args.command}: {'PASS' if not failures else f'FAIL, {failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
