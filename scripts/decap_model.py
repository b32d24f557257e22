#!/usr/bin/env python3
"""Droop of the engines' current step on the block's own capacitance."""

import argparse
import collections
import math
import os
import re
import sys

# Capacitance of the decap cells at 1.2 V and 25 C, from an AC analysis at
# 1 MHz on the kit's transistor models, in fF
DECAP_FF = {"sg13g2_decap_8": 35.5, "sg13g2_decap_4": 17.9}

# Routing layers in the order of the extraction rules' metal numbers
RULE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NWELL_LAYER = (31, 0)

# The kit models no plain n-well diode. Its n-type well to substrate junction
# is the outer diode of the isolation box, whose area and sidewall terms stand
# in the model card below, taken with the sidewall at its default geometry.
WELL_MODEL = "doutcaparea_mod"

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9}


def fail(message):
    print(f"decap: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_liberty(paths):
    """Return {cell: {"pins": {pin: [direction, pF]}, "sequential", "gate", "clock_pins"}}."""
    cells = {}
    header = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no Liberty file {path}")
        print(f"decap: reading {path}")
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        found = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        if not found:
            fail(f"{path} gives no capacitive_load_unit")
        unit = float(found.group(1)) * UNITS[found.group(2).upper()] / 1e-12
        stack = []
        cell = None
        for line in text.splitlines():
            opens = line.count("{")
            match = header.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                opens -= 1
                if kind == "cell" and len(stack) == 2:
                    cell = cells[name] = {"pins": {}, "sequential": False, "gate": False, "clock_pins": set()}
                elif cell and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"):
                    cell["sequential"] = True
                elif cell and kind in ("pin", "bus"):
                    parent = stack[-2]
                    inherited = cell["pins"].get(parent[1]) if parent[0] == "bus" else None
                    cell["pins"].setdefault(name, list(inherited or ("", 0.0)))
                line = line[match.end():]
            stack.extend([("", "")] * max(opens, 0))
            match = attribute.match(line)
            if match and cell and stack:
                key, value = match.group(1), match.group(2).strip()
                kind, name = stack[-1]
                if kind in ("pin", "bus"):
                    pin = cell["pins"][name]
                    if key == "direction":
                        pin[0] = value
                    elif key == "capacitance":
                        pin[1] = float(value) * unit
                    elif key == "clock" and value == "true":
                        cell["clock_pins"].add(name)
                elif kind == "cell" and key == "clock_gating_integrated_cell":
                    cell["gate"] = True
            for _ in range(line.count("}")):
                if stack and stack.pop()[0] == "cell":
                    cell = None
    if not cells:
        fail("the Liberty files hold no cells")
    return cells


def read_def(path):
    """Return components, nets with their pins and use, and the supply wires."""
    if not os.path.isfile(path):
        fail(f"no DEF file {path}")
    print(f"decap: reading {path}")
    components = {}
    nets = {}
    wires = []
    dbu = None
    section = None
    net = None
    connecting = False
    supply = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as design:
        for line in design:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("SPECIALNETS "):
                section = "special"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                fields = text.split()
                components[plain(fields[1])] = fields[2]
            elif section == "nets":
                if text.startswith("- "):
                    name = plain(text.split()[1])
                    net = nets[name] = {"pins": [], "clock": False}
                    connecting = True
                    text = text[2 + len(text.split()[1]):]
                if net is None:
                    continue
                if connecting:
                    head = text.split(" + ")[0] if not text.startswith("+") else ""
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        net["pins"].append((plain(inst), plain(pin)))
                    if "+" in text:
                        connecting = False
                if "+ USE CLOCK" in line:
                    net["clock"] = True
                if text.endswith(";"):
                    net = None
            elif section == "special":
                if text.startswith("- "):
                    supply = text.split()[1]
                    continue
                found = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)", text)
                if not found:
                    continue
                layer, width = found.group(1), int(found.group(2))
                points = point.findall(text)
                if width == 0 or len(points) != 2 or re.search(r"\)\s+\w+\s*;?$", text):
                    continue
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                wires.append((supply, layer, width, int(x1), int(y1), int(x2), int(y2)))
    if dbu is None or not components or not nets:
        fail(f"{path} has no units, components or nets")
    return components, nets, wires, dbu


def read_spef(path):
    """Return ({net: ground capacitance}, {(net, net): coupling capacitance}) in pF."""
    if not os.path.isfile(path):
        fail(f"no SPEF file {path}")
    print(f"decap: reading {path}")
    unit = None
    names = {}
    ground = collections.defaultdict(float)
    pin_nets = {}
    couplings = []
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                net = line.split()[1]
                ground[net] += 0.0
                section = None
            elif line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*RES"):
                section = line[1:4]
            elif line.startswith("*END"):
                net = section = None
            elif section == "CON" and (line.startswith("*I ") or line.startswith("*P ")):
                pin_nets[line.split()[1]] = net
            elif section == "CAP":
                fields = line.split()
                if len(fields) == 3:
                    ground[net] += float(fields[2]) * unit
                elif len(fields) == 4:
                    couplings.append((fields[1], fields[2], float(fields[3]) * unit))
            elif line.startswith("*NAME_MAP"):
                section = "MAP"
            elif section == "MAP" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split()[:2]
                names[key] = name
            elif section == "MAP" and line.startswith("*"):
                section = None
            elif line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * UNITS[name.upper()] / 1e-12
    if unit is None or not ground:
        fail(f"{path} has no *C_UNIT or no *D_NET")

    # Name each coupling's far node by its net, whether it is a node of a net
    # or a pin. Each coupling is written once, under one of its two nets.
    def net_of(node):
        return pin_nets.get(node) or (node.split(":")[0] if node.split(":")[0] in ground else None)

    pairs = collections.defaultdict(float)
    for first, second, value in couplings:
        one, other = net_of(first), net_of(second)
        if one is None or other is None:
            fail(f"{path} couples {first} and {second}, which belong to no net")
        if one != other:
            pairs[tuple(sorted((plain(names.get(one, one)), plain(names.get(other, other)))))] += value
    return {plain(names.get(net, net)): value for net, value in ground.items()}, dict(pairs)


def read_rules(path):
    """Return {(metal, family, other): (width, [(distance, coupling, fringe)])} in um and pF/um."""
    if not os.path.isfile(path):
        fail(f"no extraction rules {path}")
    print(f"decap: reading {path}")
    text = open(path).read()
    tables = {}
    block = re.compile(r"^Metal (\d+) (OVER|UNDER) (\d+)\s*\nDIST count (\d+) width ([\d.]+)\n(.*?)^END DIST", re.M | re.S)
    for metal, family, other, count, width, body in block.findall(text):
        rows = [tuple(float(value) for value in row.split()[:3]) for row in body.strip().splitlines() if row.strip()]
        if int(count) and len(rows) == int(count):
            tables[(int(metal), family, int(other))] = (float(width), rows)
    if not tables:
        fail(f"{path} holds no OVER or UNDER tables")
    return tables


def read_well_model(path):
    """Return the area and sidewall terms of the kit's well junction model at its default geometry."""
    if not os.path.isfile(path):
        fail(f"no diode models {path}")
    text = open(path).read()
    found = re.search(r"\.model\s+" + WELL_MODEL + r"\s+d\b(.*?)(?=\n\.|\n\*|\Z)", text, re.S | re.I)
    if not found:
        fail(f"{path} has no model {WELL_MODEL}")
    values = {}
    for key, expression in re.findall(r"\+\s*(\w+)\s*=\s*('[^']*'|\S+)", found.group(1)):
        expression = expression.strip("'").replace("ln(", "log(")
        try:
            values[key.lower()] = eval(expression, {"__builtins__": {}}, {"xds": 0.0, "sqrt": math.sqrt, "log": math.log})
        except (SyntaxError, NameError, ValueError, ZeroDivisionError):
            continue
    missing = {"cj", "mj", "vj", "cjsw", "mjsw", "php"} - set(values)
    if missing:
        fail(f"{WELL_MODEL} in {path} lacks {', '.join(sorted(missing))}")
    return values


def read_activity(path):
    """Return {pin: (toggles per second, share of time high)} from a sign-off power run's activity script."""
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    print(f"decap: reading {path}")
    activity = {}
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as script:
        for line in script:
            match = entry.match(line)
            if match:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def measure_wells(path, macros):
    """Return (area um2, perimeter um) of the merged n-well of the cells and of the macros."""
    if not os.path.isfile(path):
        fail(f"no GDS file {path}")
    try:
        import klayout.db as db
    except ImportError:
        fail("the n-well term needs KLayout's Python module (run with $PYTHON_EXE)")
    print(f"decap: reading {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    layer = layout.find_layer(*NWELL_LAYER)
    if layer is None:
        fail(f"{path} has no n-well layer {NWELL_LAYER[0]}/{NWELL_LAYER[1]}")
    scale = layout.dbu
    whole = db.Region(tops[0].begin_shapes_rec(layer)).merged()
    total = (whole.area() * scale * scale, whole.perimeter() * scale)
    macro = [0.0, 0.0]
    counts = collections.Counter(layout.cell(instance.cell_index).name for instance in tops[0].each_inst())
    for name in macros:
        cell = layout.cell(name)
        if cell is None or not counts[name]:
            continue
        own = db.Region(cell.begin_shapes_rec(layer)).merged()
        macro[0] += counts[name] * own.area() * scale * scale
        macro[1] += counts[name] * own.perimeter() * scale
    return (total[0] - macro[0], total[1] - macro[1]), tuple(macro)


def coupling_at(rows, distance):
    if distance > rows[-1][0]:
        return 0.0
    for (near, cc_near, _), (far, cc_far, _) in zip(rows, rows[1:]):
        if near <= distance <= far:
            return cc_near + (cc_far - cc_near) * (distance - near) / (far - near)
    return rows[0][1]


def grid_capacitance(wires, dbu, tables):
    """Return the VDD to VSS capacitance of the supply wires in pF: crossings by layer pair, and neighbours on one layer."""
    rects = collections.defaultdict(list)
    for supply, layer, width, x1, y1, x2, y2 in wires:
        if layer not in RULE_LAYERS:
            continue
        half = width / 2
        if y1 == y2:
            box = (min(x1, x2) / dbu, (y1 - half) / dbu, max(x1, x2) / dbu, (y1 + half) / dbu)
        else:
            box = ((x1 - half) / dbu, min(y1, y2) / dbu, (x1 + half) / dbu, max(y1, y2) / dbu)
        rects[(supply, RULE_LAYERS.index(layer) + 1)].append(box)

    crossings = collections.defaultdict(lambda: [0.0, 0.0])
    for (upper_net, upper), upper_boxes in rects.items():
        for (lower_net, lower), lower_boxes in rects.items():
            if upper_net == lower_net or lower >= upper:
                continue
            table = tables.get((upper, "OVER", lower))
            if not table:
                continue
            # The isolated wire's capacitance over the layer, taken per unit
            # of its width, counts the fringe as plate and so reads high
            width, rows = table
            plate = (rows[-1][1] + rows[-1][2]) / width
            area = 0.0
            for ax1, ay1, ax2, ay2 in upper_boxes:
                for bx1, by1, bx2, by2 in lower_boxes:
                    dx = min(ax2, bx2) - max(ax1, bx1)
                    dy = min(ay2, by2) - max(ay1, by1)
                    if dx > 0 and dy > 0:
                        area += dx * dy
            entry = crossings[(RULE_LAYERS[upper - 1], RULE_LAYERS[lower - 1])]
            entry[0] += area
            entry[1] += area * plate

    beside = 0.0
    for metal in range(1, len(RULE_LAYERS) + 1):
        table = tables.get((metal, "OVER", 0))
        if not table:
            continue
        rows = table[1]
        for ax1, ay1, ax2, ay2 in rects.get(("VDD", metal), []):
            for bx1, by1, bx2, by2 in rects.get(("VSS", metal), []):
                run_x = min(ax2, bx2) - max(ax1, bx1)
                run_y = min(ay2, by2) - max(ay1, by1)
                if run_x > 0 and run_y < 0:
                    beside += run_x * coupling_at(rows, -run_y)
                elif run_y > 0 and run_x < 0:
                    beside += run_y * coupling_at(rows, -run_x)
    return dict(crossings), beside


def classify(components, nets, cells, engine_cells, engine_gates):
    """Return the nets that switch at the engines' step, by class."""
    outputs = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            master = cells.get(components.get(inst, ""))
            if not master:
                continue
            direction = (master["pins"].get(pin) or ("", 0.0))[0]
            if direction == "output":
                outputs[inst].append(name)
            elif direction == "input":
                loads[name].append((inst, pin))

    def combinational(inst):
        master = cells.get(components.get(inst, ""))
        return master is not None and not master["sequential"] and not master["gate"]

    clock = {name for name, net in nets.items() if net["clock"]}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            master = cells.get(components.get(inst, ""))
            if master and pin in master["clock_pins"]:
                clock.add(name)

    tree = set()
    buffers = set()
    pending = [net for inst in components if engine_gates.match(inst) for net in outputs[inst]]
    while pending:
        name = pending.pop()
        if name in tree:
            continue
        tree.add(name)
        for inst, _pin in loads[name]:
            if combinational(inst):
                buffers.add(inst)
                pending.extend(outputs[inst])

    flops = [inst for inst in components if engine_cells.match(inst)
             and cells.get(components[inst], {}).get("sequential")]
    logic = set()
    pending = [net for inst in flops for net in outputs[inst]]
    while pending:
        name = pending.pop()
        if name in logic or name in clock:
            continue
        logic.add(name)
        for inst, _pin in loads[name]:
            if combinational(inst):
                pending.extend(outputs[inst])
    return {"engine clock trees": tree, "engine flip-flops and logic": logic - tree,
            "other clock nets": clock - tree - logic}, len(flops), len(buffers)


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="extraction of the same layout at nominal capacitance")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of the cells and macros")
    parser.add_argument("--gds", required=True, help="the layout merged with the kit's cell and SRAM layouts")
    parser.add_argument("--rules", required=True, help="the extraction rules of the flow")
    parser.add_argument("--diodes", default=os.path.join(kit, "libs.tech/ngspice/models/diodes.lib"))
    parser.add_argument("--step-mw", type=float, default=40.2, help="power of the engines while they run")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--clock-mhz", type=float, default=150.0)
    parser.add_argument("--budget-mv", type=float, default=36.0)
    parser.add_argument("--activity", help="per-pin activity of a sign-off power run, to weigh the quiescent nets")
    parser.add_argument("--engine-cells", default=r"^g_bin\[\d+\]\.u_lk_engine\.")
    parser.add_argument("--engine-gates", default=r"^g_bin\[\d+\]\.u_engine_gate\.")
    args = parser.parse_args()

    for path in [args.def_file, args.spef, args.gds, args.rules, args.diodes, *args.liberty]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    cells = read_liberty(args.liberty)
    components, nets, wires, dbu = read_def(args.def_file)
    ground, pairs = read_spef(args.spef)
    tables = read_rules(args.rules)
    well = read_well_model(args.diodes)

    # Check that every placed cell with pins has a timing view
    unknown = sorted({master for master in components.values() if master not in cells
                      and master not in DECAP_FF and not re.match(r"sg13g2_fill_", master)})
    if unknown:
        fail(f"no Liberty cell for {', '.join(unknown[:5])}")

    # Decap cells
    decap_counts = collections.Counter(master for master in components.values() if master in DECAP_FF)
    decap = sum(count * DECAP_FF[master] for master, count in decap_counts.items()) / 1e6
    print(f"decap: decap cells {', '.join(f'{count} {master}' for master, count in sorted(decap_counts.items()))}")

    # Node capacitance of every signal net
    pin_cap = {}
    wire_cap = {}
    missing = 0
    for name, net in nets.items():
        pins = 0.0
        for inst, pin in net["pins"]:
            master = cells.get(components.get(inst, ""))
            if master:
                entry = master["pins"].get(pin) or master["pins"].get(re.sub(r"\[\d+\]$", "", pin))
                pins += entry[1] if entry else 0.0
        pin_cap[name] = pins
        wire_cap[name] = ground.get(name, 0.0)
        if name not in ground and len(net["pins"]) > 1:
            missing += 1
    for (one, other), value in pairs.items():
        wire_cap[one] = wire_cap.get(one, 0.0) + value / 2
        wire_cap[other] = wire_cap.get(other, 0.0) + value / 2
    if missing > 0.01 * len(nets):
        fail(f"{missing} of {len(nets)} connected nets have no *D_NET in {args.spef}")

    # Nets that switch at the step
    engine_cells = re.compile(args.engine_cells)
    engine_gates = re.compile(args.engine_gates)
    switching, flop_count, buffer_count = classify(components, nets, cells, engine_cells, engine_gates)
    if not flop_count or not buffer_count:
        fail(f"found {flop_count} engine flip-flops and {buffer_count} buffers under the engine gates")
    print(f"decap: {flop_count} engine flip-flops, {buffer_count} cells in the engines' gated clock trees")
    everything = sum(pin_cap.values()) + sum(wire_cap.values())
    print(f"decap: {'net class':34s} {'nets':>7s} {'pins nF':>8s} {'wires nF':>8s} {'share':>6s}")
    quiet = set(nets)
    for label, names in switching.items():
        pins = sum(pin_cap[name] for name in names) / 1000.0
        wires_nf = sum(wire_cap[name] for name in names) / 1000.0
        print(f"decap: {label:34s} {len(names):7d} {pins:8.3f} {wires_nf:8.3f} {100 * (pins + wires_nf) * 1000 / everything:5.1f}%")
        quiet -= names
    quiet_pins = sum(pin_cap[name] for name in quiet) / 1000.0
    share = 100 * (quiet_pins * 1000 + sum(wire_cap[name] for name in quiet)) / everything
    print(f"decap: {'quiescent':34s} {len(quiet):7d} {quiet_pins:8.3f} {sum(wire_cap[name] for name in quiet) / 1000:8.3f} {share:5.1f}%")

    # A coupling between two quiescent nets counts once, and one to a
    # switching net not at all, because that net drives charge into it
    quiet_wires = (sum(ground.get(name, 0.0) for name in quiet)
                   + sum(value for (one, other), value in pairs.items() if one in quiet and other in quiet)) / 1000.0
    print(f"decap: wires {sum(ground.values()) / 1000:.3f} nF to ground and {sum(pairs.values()) / 1000:.3f} nF between nets; "
          f"the quiescent nets keep {quiet_wires:.3f} nF of it")

    # Weigh the quiescent nets by the activity of their drivers
    if args.activity:
        activity = read_activity(args.activity)
        weighed = toggles = high = 0.0
        for name in quiet:
            driver = next((f"{inst}.{pin}" for inst, pin in nets[name]["pins"]
                           if (cells.get(components.get(inst, ""), {}).get("pins", {}).get(pin) or ("",))[0] == "output"), name)
            if driver in activity:
                rate, duty = activity[driver]
                weight = pin_cap[name] + wire_cap[name]
                weighed += weight
                toggles += weight * min(1.0, rate / (args.clock_mhz * 1e6))
                high += weight * duty
        if not weighed:
            fail(f"no quiescent net has activity in {args.activity}")
        print(f"decap: quiescent nets with activity {100 * weighed / (share * everything / 100):.1f}% of their capacitance, "
              f"toggling in {100 * toggles / weighed:.1f}% of the cycles and high {100 * high / weighed:.1f}% of the time")

    # N-well junctions at the supply voltage
    macros = sorted({master for master in components.values() if cells.get(master, {}).get("pins")
                     and re.match(r"RM_", master)})
    (cell_area, cell_perimeter), (macro_area, macro_perimeter) = measure_wells(args.gds, macros)
    area_cap = well["cj"] / (1 + args.supply / well["vj"]) ** well["mj"] * 1e18
    side_cap = well["cjsw"] / (1 + args.supply / well["php"]) ** well["mjsw"] * 1e18
    well_cells = (cell_area * area_cap + cell_perimeter * side_cap) / 1e9
    well_macros = (macro_area * area_cap + macro_perimeter * side_cap) / 1e9
    print(f"decap: n-well of the cells {cell_area:.0f} um2, {cell_perimeter:.0f} um of edge; "
          f"of the SRAMs {macro_area:.0f} um2, {macro_perimeter:.0f} um")
    print(f"decap: n-well junction at {args.supply} V: {area_cap:.1f} aF/um2, {side_cap:.1f} aF/um")

    # Supply grid
    crossings, beside = grid_capacitance(wires, dbu, tables)
    crossing = sum(value for _, value in crossings.values())
    grid = (crossing + beside) / 1000.0
    for (upper, lower), (area, value) in sorted(crossings.items()):
        print(f"decap: grid, {upper} over {lower} of the other rail: {area:.0f} um2, {value:.2f} pF")

    # Charge of one edge of the step and the droop it leaves
    charge_pc = args.step_mw * 1e-3 / (args.supply * args.clock_mhz * 1e6) * 1e12
    terms = [("decap cells", decap),
             ("quiescent nodes, pin capacitance", quiet_pins),
             ("quiescent nodes, wire capacitance", quiet_wires),
             ("n-well junction, cells", well_cells),
             ("n-well junction, SRAMs", well_macros),
             ("grid, crossings of the two rails", crossing / 1000.0),
             ("grid, the two rails side by side", beside / 1000.0)]
    print(f"decap: {'term':40s} {'nF':>7s}")
    for label, value in terms:
        print(f"decap: {label:40s} {value:7.3f}")
    full = sum(value for _, value in terms)
    # Only a node's capacitance to the rail that it is not held at carries
    # charge in a droop, and with either level equally likely that is half of it
    half = full - (quiet_pins + quiet_wires) / 2
    print(f"decap: step charge {charge_pc:.1f} pC ({args.step_mw} mW at {args.supply} V and {args.clock_mhz:.0f} MHz)")
    for label, total in (("decap cells alone", decap), ("every quiescent node in full", full),
                         ("quiescent nodes at half", half)):
        droop = charge_pc / total
        verdict = "meets" if droop <= args.budget_mv else "misses"
        print(f"decap: {label:30s} {total:6.3f} nF, droop {droop:5.1f} mV, {verdict} the {args.budget_mv:.0f} mV budget")
    need = charge_pc / args.budget_mv
    print(f"decap: the budget needs {need:.2f} nF, {max(0.0, need - full):.2f} to {max(0.0, need - half):.2f} nF more than the block holds")

    print(f"FIGURE decap_cells_nf {decap:.3f}")
    print(f"FIGURE quiescent_share_pct {share:.1f}")
    print(f"FIGURE quiescent_nf {quiet_pins + quiet_wires:.3f}")
    print(f"FIGURE nwell_nf {well_cells + well_macros:.3f}")
    print(f"FIGURE grid_nf {grid:.4f}")
    print(f"FIGURE droop_full_mv {charge_pc / full:.1f}")
    print(f"FIGURE droop_half_mv {charge_pc / half:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
