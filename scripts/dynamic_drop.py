#!/usr/bin/env python3
"""Dynamic supply drop of the routed grid."""

import argparse
import collections
import json
import multiprocessing
import os
import re
import sys
import time

import numpy
from scipy import sparse
from scipy.sparse import csgraph
from scipy.sparse.linalg import splu
from scipy.spatial import cKDTree

from check_flow import listed, read_pending
from check_handoff import DESIGN, Failed
from decap_model import DECAP_FF, read_liberty
from drop_map import BACKGROUND, INK, NO_DATA, draw_text, ramp, read_voltages, write_png

SUPPLY = 1.2
RAILS = ("VDD", "VSS")
# Sheet and cut resistances of sign-off's drop analysis, which the kit's
# technology LEF must match
SIGNOFF_OHMS = {"Metal1": 0.135, "Metal2": 0.103, "Metal3": 0.103, "Metal4": 0.103, "Metal5": 0.103,
                "TopMetal1": 0.021, "TopMetal2": 0.0145, "Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0,
                "TopVia1": 4.0, "TopVia2": 2.2}
# Junction of the n-well at 1.2 V of reverse bias, the kit's ddnwpsub diode
WELL_AREA_AF = 38.9
WELL_EDGE_AF = 348.8
# Merged n-well area and edge per um2 of placed cell and of SRAM, as the
# decap model measured them on release 1.4's GDS (2.354 mm2 and 1,193 mm of
# edge over 4.414 mm2 of cells, fill included, and 0.769 mm2 and 845 mm over
# 1.653 mm2 of SRAMs). The LEF views carry no well.
CELL_WELL = (2354320.0 / 4414488.0, 1193305.0 / 4414488.0)
SRAM_WELL = (769299.0 / 1652885.0, 845427.0 / 1652885.0)
# Wires of one layer that touch are joined through this resistance, far
# below any wire piece, so that each keeps its own nodes
JOIN_OHMS = 1e-3
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|([A-Za-z_]\w*)")
STATION_BITS = 23

# Regions of the floorplan in die coordinates, um
FIELD_X = (760.08, 3021.36)
BANDS = [(11.34, 500.90), (502.90, 992.46), (994.46, 1484.02), (1486.02, 1975.58)]
CHANNELS = [(130.12, 382.12), (621.68, 873.68), (1113.24, 1365.24), (1604.80, 1856.80)]
UNITS = [("front ends", r"^(g_chan\[\d+\]|u_adc_rx)\."),
         ("event builder", r"^u_evt_build\."),
         ("formatter", r"^u_evt_fmt\."),
         ("test logic", r"^(u_mbist|u_jtag_tap|mbist_)")]
LIMIT_DIP_MV = 36.0
PENDING_KEY = "dynamic_drop"
LIMIT_SUPPLY_V = SUPPLY * (1 - 0.04 - 0.03)


def note(text):
    print(f"dynamic drop: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_tech(path):
    if not os.path.isfile(path):
        raise Failed(f"no technology LEF {path}")
    ohms = {}
    layer = kind = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "LAYER" and len(fields) == 2:
            layer, kind = fields[1], None
        elif layer and fields[0] == "TYPE":
            kind = fields[1]
        elif layer and fields[0] == "RESISTANCE" and kind in ("ROUTING", "CUT"):
            value = fields[2] if fields[1] == "RPERSQ" else fields[1]
            ohms.setdefault(layer, float(value.rstrip(";")))
        elif fields[0] == "END" and len(fields) == 2 and fields[1] == layer:
            layer = None
    missing = [name for name in SIGNOFF_OHMS if name not in ohms]
    if missing:
        raise Failed(f"{path} gives no resistance for {', '.join(missing)}")
    for name, value in SIGNOFF_OHMS.items():
        if abs(ohms[name] - value) > 1e-6 * value:
            raise Failed(f"{path} gives {name} {ohms[name]} ohm, sign-off uses {value}")
    note(f"{path}: layer resistances agree with sign-off's ({', '.join(f'{name} {ohms[name]:g}' for name in SIGNOFF_OHMS)})")
    return ohms


def read_cells(paths):
    """Return {master: {"size": (w, h), "block": bool, "supply": [(rail, layer, x1, y1, x2, y2)]}}."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failed(f"no LEF file {path}")
        macro = pin = layer = None
        use = ""
        in_port = False
        for line in open(path):
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = masters[fields[1]] = {"size": None, "block": False, "supply": []}
            elif macro is None:
                continue
            elif fields[0] == "CLASS" and pin is None:
                macro["block"] = fields[1] == "BLOCK"
            elif fields[0] == "SIZE":
                macro["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin, use, in_port = fields[1], "", False
            elif pin and fields[0] == "USE":
                use = fields[1]
            elif pin and fields[0] == "PORT":
                in_port = True
            elif pin and in_port and fields[0] == "LAYER":
                layer = fields[1]
            elif pin and in_port and fields[0] == "RECT" and use in ("POWER", "GROUND") and macro["block"]:
                rail = "VDD" if use == "POWER" else "VSS"
                macro["supply"].append((rail, layer, *(float(value) for value in fields[1:5])))
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
            elif fields[0] == "END" and len(fields) == 1 and pin:
                in_port = False
    if not masters:
        raise Failed("the LEF files hold no cells")
    return masters


def transform(orient, width, height, x, y):
    """Map a point of a master to its placed offset for a DEF orientation."""
    table = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
             "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x)}
    if orient not in table:
        raise Failed(f"unknown orientation {orient}")
    return table[orient]


def special_wire(path, net, statement, wires, placed_vias):
    """Add the wire pieces and vias of one routing statement of a supply net."""
    found = re.match(r"\+?\s*(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+)\s*(.*)", statement)
    if not found:
        return
    layer, width, rest = found.group(1), int(found.group(2)), found.group(3)
    rest = re.sub(r"\+ (SHAPE|MASK|STYLE) \S+", "", rest).strip().rstrip(";").strip()
    if rest.startswith("+ RECT") or rest.startswith("+ POLYGON") or rest.startswith("RECT"):
        raise Failed(f"{path}: special wiring of {net} as a shape, which is not read: {statement[:80]}")
    last = None
    for match in POINT.finditer(rest):
        if match.group(3):
            if last is None:
                raise Failed(f"{path}: via {match.group(3)} of {net} without a point")
            placed_vias.append((net, match.group(3), last[0], last[1]))
            continue
        x = last[0] if match.group(1) == "*" else int(match.group(1))
        y = last[1] if match.group(2) == "*" else int(match.group(2))
        if last is not None and width and (x, y) != last:
            if x != last[0] and y != last[1]:
                raise Failed(f"{path}: diagonal wire of {net} on {layer}")
            wires.append((net, layer, width, last[0], last[1], x, y))
        last = (x, y)


def read_def(path):
    """Return the units, die, components, supply taps, generated vias and the supply wiring."""
    if not os.path.isfile(path):
        raise Failed(f"no DEF file {path}")
    note(f"reading {path}")
    dbu = die = None
    components = []
    vias = {}
    taps = []
    wires = []
    placed_vias = []
    section = None
    net = None
    via = None
    pin_net = None
    port_layer = port_box = None
    statement = ""
    with open(path) as design:
        for line in design:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif re.match(r"(VIAS|COMPONENTS|PINS|SPECIALNETS) \d+", text):
                    section = text.split()[0]
                elif text.startswith("NETS "):
                    break
                continue
            if text.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                if text.startswith("- "):
                    fields = text.split()
                    if "(" in fields:
                        at = fields.index("(")
                        components.append((plain(fields[1]), fields[2], int(fields[at + 1]), int(fields[at + 2]),
                                           fields[at + 4]))
            elif section == "VIAS":
                if text.startswith("- "):
                    via = vias[text.split()[1]] = {"layers": None, "cuts": 1, "rects": collections.Counter()}
                if via is None:
                    continue
                found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
                if found:
                    via["layers"] = found.groups()
                found = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
                if found:
                    via["cuts"] = int(found.group(1)) * int(found.group(2))
                for layer in re.findall(r"\+ RECT (\S+)", text):
                    via["rects"][layer] += 1
                if text.endswith(";"):
                    via = None
            elif section == "PINS":
                if text.startswith("- "):
                    fields = text.split()
                    pin_net = fields[fields.index("NET") + 1] if "NET" in fields else None
                    pin_net = pin_net if pin_net in RAILS else None
                if pin_net is None:
                    continue
                found = re.search(r"\+ LAYER (\S+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                if found:
                    port_layer = found.group(1)
                    port_box = [int(value) for value in found.groups()[1:]]
                found = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
                if found and port_box:
                    x, y = int(found.group(1)), int(found.group(2))
                    if found.group(3) not in ("N", "S", "FN", "FS"):
                        raise Failed(f"{path}: tap of {pin_net} in orientation {found.group(3)}")
                    x1, y1, x2, y2 = port_box
                    orient = found.group(3)
                    xs = (x + x1, x + x2) if orient in ("N", "FS") else (x - x2, x - x1)
                    ys = (y + y1, y + y2) if orient in ("N", "FN") else (y - y2, y - y1)
                    taps.append((pin_net, port_layer, xs[0], ys[0], xs[1], ys[1]))
                    port_box = None
            elif section == "SPECIALNETS":
                # Take a wire whole, since its points may go on over the next lines
                if text.startswith("(") and statement:
                    statement += " " + text
                else:
                    special_wire(path, net, statement, wires, placed_vias)
                    statement = text if net in RAILS and re.match(r"\+?\s*(ROUTED|FIXED|COVER|NEW)\b", text) else ""
                if text.startswith("- "):
                    net = text.split()[1]
                if text.endswith(";"):
                    special_wire(path, net, statement, wires, placed_vias)
                    statement = ""
                    net = None
    if dbu is None or die is None:
        raise Failed(f"{path} gives no units or die area")
    if not components:
        raise Failed(f"{path} holds no components")
    for name in {name for _, name, _, _ in placed_vias}:
        if name not in vias or not vias[name]["layers"]:
            raise Failed(f"{path}: via {name} is not defined in the VIAS section with its layers")
    return dbu, die, components, vias, taps, wires, placed_vias


class Grid:
    """Resistor network of both rails, nodes on wire centre lines."""

    def __init__(self, dbu, die, wires, vias, placed_vias, taps, ohms, masters, components, pitch_um, drop_edge):
        self.dbu = dbu
        self.die = die
        self.wire_net = []
        self.wire_layer = []
        self.wire_axis = []
        self.wire_lo = []
        self.wire_hi = []
        self.wire_across = []
        self.wire_width = []
        self.wire_owner = []
        for net, layer, width, x1, y1, x2, y2 in wires:
            self.add_wire(net, layer, width, x1, y1, x2, y2, -1)

        # Add the SRAMs' supply pins as wires
        self.macros = []
        for index, (name, master, x, y, orient) in enumerate(components):
            cell = masters.get(master)
            if not cell or not cell["block"]:
                continue
            width, height = cell["size"]
            owner = len(self.macros)
            self.macros.append(index)
            for rail, layer, x1, y1, x2, y2 in cell["supply"]:
                ax, ay = transform(orient, width, height, x1, y1)
                bx, by = transform(orient, width, height, x2, y2)
                left, right = sorted((x + round(ax * dbu), x + round(bx * dbu)))
                bottom, top = sorted((y + round(ay * dbu), y + round(by * dbu)))
                if right - left >= top - bottom:
                    middle = (bottom + top) // 2
                    self.add_wire(rail, layer, top - bottom, left, middle, right, middle, owner)
                else:
                    middle = (left + right) // 2
                    self.add_wire(rail, layer, right - left, middle, bottom, middle, top, owner)
        for name in ("wire_net", "wire_axis", "wire_lo", "wire_hi", "wire_across", "wire_width", "wire_owner"):
            setattr(self, name, numpy.array(getattr(self, name), dtype=numpy.int64))
        self.wire_layer = numpy.array(self.wire_layer)
        count = len(self.wire_net)
        if count >= 1 << (63 - STATION_BITS):
            raise Failed("too many supply wires")
        note(f"{count} supply wires, {len(placed_vias)} vias, {len(self.macros)} macros")

        # Stations along every wire: ends, pitch, vias, taps and joints
        stations = []
        step = {layer: round((pitch_um if layer == "Metal1" else 4 * pitch_um) * dbu) for layer in set(self.wire_layer)}
        for wire in range(count):
            lo, hi = self.wire_lo[wire], self.wire_hi[wire]
            points = numpy.arange(lo, hi, step[self.wire_layer[wire]], dtype=numpy.int64)
            stations.append((wire << STATION_BITS) | numpy.append(points, hi))

        # Find the wires under each via end
        point_keys = {}
        joins = []
        by_layer = collections.defaultdict(list)
        for index, (net, name, x, y) in enumerate(placed_vias):
            bottom, cut, top = vias[name]["layers"]
            for layer in (bottom, top):
                by_layer[(net, layer)].append((index, layer == top, x, y))
        hits = {}
        for (net, layer), points in by_layer.items():
            array = numpy.array([(x, y) for _, _, x, y in points], dtype=numpy.int64)
            found = self.containing(net, layer, array[:, 0], array[:, 1])
            for (index, upper, x, y), wires_here in zip(points, found):
                hits[(index, upper)] = wires_here
                for wire in wires_here:
                    stations.append(numpy.array([(wire << STATION_BITS) | self.along(wire, x, y)]))

        # Join wire ends that land on another wire of the same layer
        ends = []
        for wire in range(count):
            for position in (self.wire_lo[wire], self.wire_hi[wire]):
                x, y = self.point(wire, position)
                ends.append((wire, position, x, y))
        groups = collections.defaultdict(list)
        for end in ends:
            groups[(self.wire_net[end[0]], self.wire_layer[end[0]])].append(end)
        joint_pairs = []
        for (net, layer), members in groups.items():
            array = numpy.array([(x, y) for _, _, x, y in members], dtype=numpy.int64)
            found = self.containing(RAILS[net], layer, array[:, 0], array[:, 1])
            for (wire, position, x, y), wires_here in zip(members, found):
                for other in wires_here:
                    if other != wire:
                        spot = self.along(other, x, y)
                        stations.append(numpy.array([(other << STATION_BITS) | spot]))
                        joint_pairs.append(((wire << STATION_BITS) | position, (other << STATION_BITS) | spot))

        # Hold the taps
        self.tap_boxes = []
        tap_codes = []
        half = die[1] + (die[3] - die[1]) // 2
        dropped = 0
        for net, layer, x1, y1, x2, y2 in taps:
            middle_x, middle_y = (x1 + x2) // 2, (y1 + y2) // 2
            edge = ("north" if middle_y > half else "south") if drop_edge in ("north", "south") else \
                   ("east" if middle_x > die[0] + (die[2] - die[0]) // 2 else "west")
            if drop_edge and edge == drop_edge:
                dropped += 1
                continue
            found = self.containing(net, layer, numpy.array([middle_x]), numpy.array([middle_y]))[0]
            if not found:
                raise Failed(f"tap of {net} at ({middle_x / dbu:.2f}, {middle_y / dbu:.2f}) um lies on no {layer} wire")
            for wire in found:
                lo = self.along(wire, x1, y1)
                hi = self.along(wire, x2, y2)
                lo, hi = max(min(lo, hi), self.wire_lo[wire]), min(max(lo, hi), self.wire_hi[wire])
                stations.append((wire << STATION_BITS) | numpy.array([lo, (lo + hi) // 2, hi]))
                tap_codes.append((wire, lo, hi))
            self.tap_boxes.append((net, x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu))
        for rail in RAILS:
            if not any(box[0] == rail for box in self.tap_boxes):
                raise Failed(f"{rail} has no taps{' left after dropping the ' + drop_edge + ' edge' if drop_edge else ''}")

        # Number the stations
        self.codes = numpy.unique(numpy.concatenate(stations))
        station_count = len(self.codes)
        next_node = station_count

        def node_of(index, upper):
            nonlocal next_node
            net, name, x, y = placed_vias[index]
            layer = vias[name]["layers"][2 if upper else 0]
            found = hits[(index, upper)]
            if found:
                first = self.station(found[0], self.along(found[0], x, y))
                for other in found[1:]:
                    joins.append((first, self.station(other, self.along(other, x, y))))
                return first
            key = (net, layer, x, y)
            if key not in point_keys:
                point_keys[key] = next_node
                next_node += 1
            return point_keys[key]

        # Resistors: wire pieces, vias and joints
        wire_of = self.codes >> STATION_BITS
        position = self.codes & ((1 << STATION_BITS) - 1)
        same = wire_of[1:] == wire_of[:-1]
        first = numpy.nonzero(same)[0]
        sheet = numpy.array([ohms[layer] for layer in self.wire_layer])
        length = (position[first + 1] - position[first]).astype(float)
        resistance = [sheet[wire_of[first]] * numpy.maximum(length, 1.0) / self.wire_width[wire_of[first]]]
        ends_a = [first]
        ends_b = [first + 1]
        self.via_nodes = []
        via_a, via_b, via_r = [], [], []
        for index, (net, name, x, y) in enumerate(placed_vias):
            bottom, cut, top = vias[name]["layers"]
            low, high = node_of(index, False), node_of(index, True)
            via_a.append(low)
            via_b.append(high)
            via_r.append(ohms[cut] / vias[name]["cuts"])
            self.via_nodes.append((net, bottom, low, x, y))
        for one, other in joint_pairs:
            joins.append((self.station_code(one), self.station_code(other)))
        join_a = [one for one, _ in joins]
        join_b = [other for _, other in joins]
        ends_a += [numpy.array(via_a, dtype=numpy.int64), numpy.array(join_a, dtype=numpy.int64)]
        ends_b += [numpy.array(via_b, dtype=numpy.int64), numpy.array(join_b, dtype=numpy.int64)]
        resistance += [numpy.array(via_r), numpy.full(len(joins), JOIN_OHMS)]
        self.node_count = next_node
        self.edge_a = numpy.concatenate(ends_a)
        self.edge_b = numpy.concatenate(ends_b)
        self.edge_g = 1.0 / numpy.concatenate(resistance)
        self.node_net = numpy.empty(self.node_count, dtype=numpy.int8)
        self.node_net[:station_count] = self.wire_net[wire_of]
        for (net, layer, x, y), node in point_keys.items():
            self.node_net[node] = RAILS.index(net)
        self.node_x = numpy.empty(self.node_count)
        self.node_y = numpy.empty(self.node_count)
        horizontal = self.wire_axis[wire_of] == 0
        self.node_x[:station_count] = numpy.where(horizontal, position, self.wire_across[wire_of]) / dbu
        self.node_y[:station_count] = numpy.where(horizontal, self.wire_across[wire_of], position) / dbu
        for (net, layer, x, y), node in point_keys.items():
            self.node_x[node], self.node_y[node] = x / dbu, y / dbu
        mismatched = numpy.count_nonzero(self.node_net[self.edge_a] != self.node_net[self.edge_b])
        if mismatched:
            raise Failed(f"{mismatched} resistors join VDD to VSS: the supply wiring shorts the rails")

        # Fixed nodes at the taps
        fixed = numpy.zeros(self.node_count, dtype=bool)
        for wire, lo, hi in tap_codes:
            begin = numpy.searchsorted(self.codes, (wire << STATION_BITS) | lo)
            end = numpy.searchsorted(self.codes, (wire << STATION_BITS) | hi, side="right")
            fixed[begin:end] = True
        self.fixed = fixed

        # Drop the islands that reach no tap
        graph = sparse.coo_matrix((numpy.ones(len(self.edge_a)), (self.edge_a, self.edge_b)),
                                  shape=(self.node_count, self.node_count))
        _, label = csgraph.connected_components(graph, directed=False)
        fed = numpy.zeros(label.max() + 1, dtype=bool)
        fed[label[fixed]] = True
        self.live = fed[label]
        islands = numpy.count_nonzero(~self.live)
        note(f"{self.node_count} nodes ({station_count} on wires), {len(self.edge_a)} resistors, "
             f"{numpy.count_nonzero(fixed)} nodes held at {len(self.tap_boxes)} taps"
             + (f" ({dropped} {drop_edge} taps dropped)" if drop_edge else "")
             + (f", {islands} nodes on islands without a tap" if islands else ""))

        # Number the unknowns; a held or island node maps to the extra last row
        free = self.live & ~fixed
        self.unknown = numpy.full(self.node_count, -1, dtype=numpy.int64)
        self.unknown[free] = numpy.arange(numpy.count_nonzero(free))
        self.size = int(numpy.count_nonzero(free))
        self.unknown[~free] = self.size
        keep = free[self.edge_a] | free[self.edge_b]
        a, b, g = self.unknown[self.edge_a[keep]], self.unknown[self.edge_b[keep]], self.edge_g[keep]
        rows = numpy.concatenate([a, b, a, b])
        columns = numpy.concatenate([a, b, b, a])
        values = numpy.concatenate([g, g, -g, -g])
        inside = (rows < self.size) & (columns < self.size)
        self.conductance = sparse.csc_matrix((values[inside], (rows[inside], columns[inside])),
                                             shape=(self.size, self.size))

    def add_wire(self, net, layer, width, x1, y1, x2, y2, owner):
        if x1 == x2 and y1 == y2:
            return
        self.wire_net.append(RAILS.index(net))
        self.wire_layer.append(layer)
        self.wire_width.append(width)
        self.wire_owner.append(owner)
        if y1 == y2:
            self.wire_axis.append(0)
            self.wire_across.append(y1)
            self.wire_lo.append(min(x1, x2))
            self.wire_hi.append(max(x1, x2))
        else:
            self.wire_axis.append(1)
            self.wire_across.append(x1)
            self.wire_lo.append(min(y1, y2))
            self.wire_hi.append(max(y1, y2))

    def containing(self, net, layer, xs, ys):
        """Return, for each point, the wires of the net and layer whose rectangle holds it."""
        if not hasattr(self, "_index"):
            self._index = collections.defaultdict(list)
            for wire in range(len(self.wire_net)):
                self._index[(int(self.wire_net[wire]), self.wire_layer[wire])].append(wire)
            self._index = {key: numpy.array(value) for key, value in self._index.items()}
        candidates = self._index.get((RAILS.index(net), layer))
        result = [[] for _ in range(len(xs))]
        if candidates is None:
            return result
        axis = self.wire_axis[candidates]
        half = self.wire_width[candidates] // 2
        lo, hi, across = self.wire_lo[candidates], self.wire_hi[candidates], self.wire_across[candidates]
        x1 = numpy.where(axis == 0, lo, across - half)
        x2 = numpy.where(axis == 0, hi, across + half)
        y1 = numpy.where(axis == 0, across - half, lo)
        y2 = numpy.where(axis == 0, across + half, hi)
        chunk = max(1, 20_000_000 // max(1, len(candidates)))
        for start in range(0, len(xs), chunk):
            x = xs[start:start + chunk, None]
            y = ys[start:start + chunk, None]
            inside = (x >= x1) & (x <= x2) & (y >= y1) & (y <= y2)
            for row, column in zip(*numpy.nonzero(inside)):
                result[start + row].append(int(candidates[column]))
        return result

    def along(self, wire, x, y):
        position = x if self.wire_axis[wire] == 0 else y
        return int(min(max(position, self.wire_lo[wire]), self.wire_hi[wire]))

    def point(self, wire, position):
        if self.wire_axis[wire] == 0:
            return int(position), int(self.wire_across[wire])
        return int(self.wire_across[wire]), int(position)

    def station(self, wire, position):
        return self.station_code((wire << STATION_BITS) | position)

    def station_code(self, code):
        index = int(numpy.searchsorted(self.codes, code))
        if index >= len(self.codes) or self.codes[index] != code:
            raise Failed(f"station {code} is not numbered")
        return index

    def rail_nodes(self, rail, xs, ys):
        """Return the nearest Metal1 station of the rail wire through each point, or -1."""
        net = RAILS.index(rail)
        chosen = numpy.nonzero((self.wire_net == net) & (self.wire_layer == "Metal1") & (self.wire_axis == 0))[0]
        result = numpy.full(len(xs), -1, dtype=numpy.int64)
        if not len(chosen):
            return result
        scale = 1 << 23
        starts = self.wire_across[chosen] * scale + self.wire_lo[chosen]
        order = numpy.argsort(starts)
        chosen, starts = chosen[order], starts[order]
        key = ys * scale + xs
        slot = numpy.searchsorted(starts, key, side="right") - 1
        valid = slot >= 0
        wire = chosen[numpy.maximum(slot, 0)]
        valid &= (self.wire_across[wire] == ys) & (self.wire_hi[wire] >= xs)
        code = (wire << STATION_BITS) | numpy.clip(xs, self.wire_lo[wire], self.wire_hi[wire])
        after = numpy.minimum(numpy.searchsorted(self.codes, code), len(self.codes) - 1)
        before = numpy.maximum(after - 1, 0)
        pick = numpy.where((self.codes[before] >> STATION_BITS == wire)
                           & (numpy.abs(self.codes[before] - code) < numpy.abs(self.codes[after] - code)), before, after)
        result[valid] = pick[valid]
        return result


def read_spef_loads(path, liberty):
    """Return {driver instance: node capacitance in pF}, with the clock nets and port-driven nets apart."""
    if not os.path.isfile(path):
        raise Failed(f"no SPEF file {path}")
    note(f"reading {path}")
    names = {}
    unit = None
    at_driver = collections.defaultdict(float)
    totals = {"nets": 0, "clock": 0.0, "ports": 0.0, "wires": 0.0, "pins": 0.0, "quiet": 0.0}
    net_cap = 0.0
    driver = None
    clock = False
    pins = 0.0
    unknown = set()

    def close():
        if driver is None and net_cap == 0.0:
            return
        value = net_cap + pins
        if clock:
            totals["clock"] += value
        elif driver is None:
            totals["ports"] += value
        else:
            at_driver[driver] += value
            totals["quiet"] += value
            totals["wires"] += net_cap
            totals["pins"] += pins

    with open(path, "rb") as spef:
        mapping = False
        for raw in spef:
            if raw.startswith(b"*D_NET"):
                close()
                fields = raw.split()
                net_cap = float(fields[2]) * unit
                driver, clock, pins = None, False, 0.0
                totals["nets"] += 1
                mapping = False
            elif raw.startswith(b"*I "):
                fields = raw.decode().split()
                inst, _, pin = fields[1].rpartition(":")
                inst = plain(names.get(inst, inst))
                cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                if fields[2] == "O":
                    driver = inst
                    continue
                master = liberty.get(cell)
                if master is None:
                    unknown.add(cell)
                    continue
                entry = master["pins"].get(pin) or master["pins"].get(re.sub(r"\[\d+\]$", "", pin))
                pins += entry[1] if entry else 0.0
                if pin in master["clock_pins"]:
                    clock = True
            elif mapping and raw.startswith(b"*") and raw[1:2].isdigit():
                key, name = raw.decode().split()[:2]
                names[key] = name
            elif raw.startswith(b"*NAME_MAP"):
                mapping = True
            elif raw.startswith(b"*C_UNIT"):
                value, name = raw.decode().split()[1:3]
                unit = float(value) * {"F": 1e12, "PF": 1.0, "FF": 1e-3, "NF": 1e3}[name.upper()]
            elif mapping and raw.strip() and not raw.startswith(b"*"):
                mapping = False
        close()
    if unit is None or not totals["nets"]:
        raise Failed(f"{path} has no *C_UNIT or no *D_NET")
    if unknown:
        raise Failed(f"{path} loads cells without Liberty: {', '.join(sorted(unknown)[:5])}")
    return at_driver, totals


def read_activity(path):
    if not os.path.isfile(path):
        raise Failed(f"no activity file {path}")
    try:
        data = numpy.load(path, allow_pickle=False)
        activity = {key: data[key] for key in ("names", "cycle_ns", "start_ns", "cycles", "inst", "cycle",
                                               "offset_ns", "width_ns", "charge_c", "leak_a", "marks", "meta")}
    except (OSError, ValueError, KeyError) as error:
        raise Failed(f"activity file {path} does not load: {error}")
    activity["names"] = [plain(str(name)) for name in activity["names"]]
    for key in ("cycle_ns", "start_ns"):
        activity[key] = float(activity[key])
    activity["cycles"] = int(activity["cycles"])
    activity["marks"] = json.loads(str(activity["marks"])) if str(activity["marks"]).strip() else {}
    activity["meta"] = json.loads(str(activity["meta"])) if str(activity["meta"]).strip() else {}
    count = len(activity["inst"])
    for key in ("cycle", "offset_ns", "width_ns", "charge_c"):
        if len(activity[key]) != count:
            raise Failed(f"{path}: {key} has {len(activity[key])} entries, inst has {count}")
    if len(activity["leak_a"]) != len(activity["names"]):
        raise Failed(f"{path}: leak_a has {len(activity['leak_a'])} entries for {len(activity['names'])} names")
    if count and (activity["inst"].min() < 0 or activity["inst"].max() >= len(activity["names"])):
        raise Failed(f"{path}: inst indexes past names")
    if count and (activity["cycle"].min() < 0 or activity["cycle"].max() >= activity["cycles"]):
        raise Failed(f"{path}: cycle outside 0 to {activity['cycles'] - 1}")
    if activity["cycle_ns"] <= 0 or activity["cycles"] <= 0:
        raise Failed(f"{path}: no cycles")
    if numpy.any(activity["charge_c"] < 0) or numpy.any(activity["width_ns"] < 0):
        raise Failed(f"{path}: negative charge or width")
    return activity


def triangle_share(position):
    """Share of a triangular pulse's charge delivered by a point of its width (0 to 1)."""
    position = numpy.clip(position, 0.0, 1.0)
    return numpy.where(position < 0.5, 2 * position ** 2, 1 - 2 * (1 - position) ** 2)


def step_currents(activity, instance_of, count, first_cycle, steps, step_ns):
    """Return a (steps x instances) matrix of the mean current in each step, A."""
    cycle_ns = activity["cycle_ns"]
    end_ns = steps * step_ns
    start = (activity["cycle"] - first_cycle) * cycle_ns + activity["offset_ns"].astype(float)
    width = numpy.maximum(activity["width_ns"].astype(float), step_ns / 10)
    chosen = (start + width > 0) & (start < end_ns) & (instance_of[activity["inst"]] >= 0)
    start, width = start[chosen], width[chosen]
    charge = activity["charge_c"][chosen]
    inst = instance_of[activity["inst"][chosen]]
    first = numpy.maximum(numpy.floor(start / step_ns).astype(numpy.int64) + 1, 1)
    last = numpy.minimum(numpy.ceil((start + width) / step_ns).astype(numpy.int64), steps)
    span = numpy.maximum(last - first + 1, 0)
    owner = numpy.repeat(numpy.arange(len(start)), span)
    offset = numpy.arange(len(owner)) - numpy.repeat(numpy.cumsum(span) - span, span)
    step = first[owner] + offset
    share = (triangle_share((step * step_ns - start[owner]) / width[owner])
             - triangle_share(((step - 1) * step_ns - start[owner]) / width[owner]))
    current = charge[owner] * share / (step_ns * 1e-9)
    return sparse.csr_matrix((current, (step - 1, inst[owner])), shape=(steps, count))


def classify(names, xs, ys, macro_mask):
    """Return {region: mask} over the probed instances."""
    regions = {}
    in_field = (xs >= FIELD_X[0]) & (xs < FIELD_X[1])
    for bin_index, (low, high) in enumerate(BANDS):
        regions[f"bin {bin_index} band"] = in_field & (ys >= low) & (ys < high)
    for bin_index, (low, high) in enumerate(CHANNELS):
        regions[f"bin {bin_index} engine channel"] = in_field & (ys >= low) & (ys < high) & ~macro_mask

    # A flattened cell takes the unit of the nearest named register
    unit = numpy.full(len(names), -1)
    for index, (_, pattern) in enumerate(UNITS):
        expression = re.compile(pattern)
        unit[[position for position, name in enumerate(names) if expression.match(name)]] = index
    named = numpy.array([not name.startswith("_") and "." in name for name in names]) & ~macro_mask
    if numpy.any(named):
        tree = cKDTree(numpy.column_stack([xs[named], ys[named]]))
        _, nearest = tree.query(numpy.column_stack([xs, ys]))
        carried = unit[named][nearest]
        flat = ~named & ~macro_mask
        unit[flat] = carried[flat]
    for index, (label, _) in enumerate(UNITS):
        regions[label] = unit == index
    return regions


def draw_dip_map(path, title, xs, ys, dip_mv, size_um, taps, columns=400, scale=3):
    width_um, height_um = size_um
    bin_um = width_um / columns
    rows = int(numpy.ceil(height_um / bin_um))
    column = numpy.clip((xs / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(((height_um - ys) / bin_um).astype(int), 0, rows - 1)
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, (row, column), dip_mv)
    top_mv = max(float(dip_mv.max()), 1e-6)
    field = ramp(worst / top_mv)
    field[worst < 0] = NO_DATA
    field = field.repeat(scale, axis=0).repeat(scale, axis=1)

    # Lay out title, map and scale bar
    margin, title_height, legend_width = 20, 60, 150
    map_height, map_width = field.shape[:2]
    image = numpy.full((title_height + map_height + 2 * margin, map_width + legend_width + 2 * margin, 3),
                       BACKGROUND, numpy.uint8)
    image[title_height + margin:title_height + margin + map_height, margin:margin + map_width] = field
    draw_text(image, title, margin, 10)
    draw_text(image, f"worst dip {top_mv:.1f} mV, {bin_um:.1f} um tiles, taps boxed", margin, 32)
    pixel_um = bin_um / scale
    for _, x1, y1, x2, y2 in taps:
        left = max(margin + int(x1 / pixel_um) - 4, margin)
        right = min(margin + int(x2 / pixel_um) + 4, margin + map_width - 1)
        top = max(title_height + margin + int((height_um - y2) / pixel_um) - 4, title_height + margin)
        bottom = min(title_height + margin + int((height_um - y1) / pixel_um) + 4, title_height + margin + map_height - 1)
        for edge in (image[top:top + 2, left:right + 1], image[bottom - 1:bottom + 1, left:right + 1],
                     image[top:bottom + 1, left:left + 2], image[top:bottom + 1, right - 1:right + 1]):
            edge[:] = (255, 255, 255)
    bar_left = margin + map_width + 20
    bar_top = title_height + margin
    steps = numpy.linspace(1.0, 0.0, map_height)[:, None].repeat(24, axis=1)
    image[bar_top:bar_top + map_height, bar_left:bar_left + 24] = ramp(steps)
    for share in (1.0, 0.75, 0.5, 0.25, 0.0):
        y = bar_top + int((1 - share) * (map_height - 1))
        image[y, bar_left + 24:bar_left + 30] = INK
        draw_text(image, f"{share * top_mv:.1f}", bar_left + 34, min(max(y - 7, bar_top), bar_top + map_height - 14))
    draw_text(image, "mV", bar_left, bar_top + map_height + 4)
    write_png(path, image)
    note(f"wrote {path}, {image.shape[1]} x {image.shape[0]} pixels")


def compare_taps(taps, dbu, csv_paths):
    """Check that the DEF's taps are the sources of sign-off's drop analysis."""
    for rail, csv_path in zip(RAILS, csv_paths):
        script = os.path.join(os.path.dirname(csv_path), f"{rail}.tcl")
        if not os.path.isfile(script):
            raise Failed(f"no sign-off drop script {script} beside {csv_path}, so its sources are unknown")
        found = None
        for line in open(script):
            if line.startswith("set ::so::sources"):
                found = sorted(tuple(int(value) for value in re.findall(r"-?\d+", box))
                               for box in re.findall(r"\[list \S+ \[list ([^\]]+)\]\]", line.replace('"', "")))
        if not found:
            raise Failed(f"{script} lists no sources")
        ours = sorted((x1, y1, x2, y2) for net, _, x1, y1, x2, y2 in taps if net == rail)
        if ours != found:
            raise Failed(f"the {len(ours)} taps of {rail} in the DEF differ from the {len(found)} sources of {script}")
        note(f"{rail}: {len(ours)} taps, the same as sign-off's sources")


def attach(grid, components, masters, dbu):
    """Place every instance on its rail nodes, and return the probes and the injection matrix."""
    count = len(components)
    names = [name for name, _, _, _, _ in components]
    master_of = [master for _, master, _, _, _ in components]
    x0 = numpy.array([x for _, _, x, _, _ in components], dtype=numpy.int64)
    y0 = numpy.array([y for _, _, _, y, _ in components], dtype=numpy.int64)
    width = numpy.array([round(masters[master]["size"][0] * dbu) for master in master_of], dtype=numpy.int64)
    height = numpy.array([round(masters[master]["size"][1] * dbu) for master in master_of], dtype=numpy.int64)
    flipped = numpy.array([orient in ("S", "FS") for _, _, _, _, orient in components])
    block = numpy.array([masters[master]["block"] for master in master_of])
    swapped = numpy.array([orient in ("E", "W", "FE", "FW") for _, _, _, _, orient in components])
    if numpy.any(swapped & ~block):
        raise Failed("a cell stands rotated by 90 degrees")
    middle = x0 + width // 2

    # Cells: VSS at the bottom edge unless flipped
    bottom = numpy.where(flipped, 0, 1)
    nodes = numpy.full((count, 2), -1, dtype=numpy.int64)
    for rail_index, rail in enumerate(RAILS):
        at_bottom = bottom == rail_index
        ys = numpy.where(at_bottom, y0, y0 + height)
        nodes[:, rail_index] = grid.rail_nodes(rail, middle, ys)
    cells = ~block
    missing = cells & ((nodes[:, 0] < 0) | (nodes[:, 1] < 0))
    if numpy.any(missing):
        sample = ", ".join(names[index] for index in numpy.nonzero(missing)[0][:5])
        raise Failed(f"{numpy.count_nonzero(missing)} cells stand on no Metal1 rail, among them {sample}")
    floating = cells & ~(grid.live[nodes[:, 0]] & grid.live[nodes[:, 1]])
    if numpy.any(floating):
        sample = ", ".join(names[index] for index in numpy.nonzero(floating)[0][:5])
        raise Failed(f"{numpy.count_nonzero(floating)} cells stand on rail pieces that reach no tap, among them {sample}")

    # SRAMs: every via on their supply pins
    station_count = len(grid.codes)
    macro_nodes = collections.defaultdict(lambda: ([], []))
    for net, layer, node, x, y in grid.via_nodes:
        if node >= station_count:
            continue
        owner = grid.wire_owner[grid.codes[node] >> STATION_BITS]
        if owner >= 0:
            macro_nodes[grid.macros[owner]][RAILS.index(net)].append(node)
    for index in grid.macros:
        vdd, vss = macro_nodes[index]
        if not vdd or not vss:
            raise Failed(f"SRAM {names[index]} has {len(vdd)} VDD and {len(vss)} VSS vias on its pins")
        if not numpy.all(grid.live[vdd + vss]):
            raise Failed(f"SRAM {names[index]} has pin vias that reach no tap")

    # Injection: each instance draws its current from VDD and returns it into VSS
    rows, columns, values = [], [], []
    probe_owner, probe_vdd, probe_vss = [], [], []
    listed = numpy.nonzero(cells)[0]
    for rail_index, sign in ((0, -1.0), (1, 1.0)):
        rows.append(listed)
        columns.append(grid.unknown[nodes[listed, rail_index]])
        values.append(numpy.full(len(listed), sign))
    for index in grid.macros:
        vdd, vss = (numpy.unique(group) for group in macro_nodes[index])
        for group, sign in ((vdd, -1.0), (vss, 1.0)):
            rows.append(numpy.full(len(group), index))
            columns.append(grid.unknown[group])
            values.append(numpy.full(len(group), sign / len(group)))
        # Pair each VDD via with the nearest VSS via of the same SRAM
        distance = (grid.node_x[vdd][:, None] - grid.node_x[vss][None, :]) ** 2 + \
                   (grid.node_y[vdd][:, None] - grid.node_y[vss][None, :]) ** 2
        partner = vss[numpy.argmin(distance, axis=1)]
        probe_owner.append(numpy.full(len(vdd), index))
        probe_vdd.append(grid.unknown[vdd])
        probe_vss.append(grid.unknown[partner])
    rows = numpy.concatenate(rows)
    columns = numpy.concatenate(columns)
    values = numpy.concatenate(values)
    inside = columns < grid.size
    injection = sparse.csr_matrix((values[inside], (rows[inside], columns[inside])), shape=(count, grid.size))

    # Probes: every cell but fill and decap, and the SRAM pairs
    kinds = numpy.array([master.startswith("sg13g2_fill") or master in DECAP_FF for master in master_of])
    probed = numpy.nonzero(cells & ~kinds)[0]
    probe_owner = numpy.concatenate([probed] + probe_owner)
    probe_vdd = numpy.concatenate([grid.unknown[nodes[probed, 0]]] + probe_vdd)
    probe_vss = numpy.concatenate([grid.unknown[nodes[probed, 1]]] + probe_vss)
    note(f"attached {numpy.count_nonzero(cells)} cells and {len(grid.macros)} SRAMs; "
         f"{len(probe_owner)} probes of VDD - VSS")
    return {"names": names, "masters": master_of, "index": {name: index for index, name in enumerate(names)},
            "x": middle / dbu, "y": (y0 + height // 2) / dbu, "area": width * height / dbu ** 2, "block": block,
            "nodes": nodes, "injection": injection,
            "probe_owner": probe_owner, "probe_vdd": probe_vdd, "probe_vss": probe_vss}


def stamp_capacitance(grid, load, at_driver, spef_totals, share, decap_scale=1.0):
    """Return the capacitance matrix between the rails, F, and its terms in nF."""
    count = len(load["names"])
    decap = numpy.array([DECAP_FF.get(master, 0.0) * 1e-15 * decap_scale for master in load["masters"]])
    well_cells = numpy.where(load["block"], 0.0,
                             load["area"] * (CELL_WELL[0] * WELL_AREA_AF + CELL_WELL[1] * WELL_EDGE_AF) * 1e-18)
    well_srams = numpy.where(load["block"],
                             load["area"] * (SRAM_WELL[0] * WELL_AREA_AF + SRAM_WELL[1] * WELL_EDGE_AF) * 1e-18, 0.0)
    quiet = numpy.zeros(count)
    unplaced = 0.0
    for inst, value in at_driver.items():
        index = load["index"].get(inst)
        if index is None:
            unplaced += value
            continue
        quiet[index] += value * 1e-12 * share
    if unplaced > 0.01 * spef_totals["quiet"]:
        raise Failed(f"{unplaced:.1f} pF of node capacitance is driven by instances that the DEF lacks")
    total = decap + well_cells + well_srams + quiet

    # Cells between their own rail nodes, SRAMs spread over their pin pairs
    cells = ~load["block"]
    a = list(grid.unknown[load["nodes"][cells, 0]])
    b = list(grid.unknown[load["nodes"][cells, 1]])
    c = list(total[cells])
    owner = load["probe_owner"]
    for index in grid.macros:
        pairs = numpy.nonzero(owner == index)[0]
        a += list(load["probe_vdd"][pairs])
        b += list(load["probe_vss"][pairs])
        c += [total[index] / len(pairs)] * len(pairs)
    a, b, c = numpy.array(a), numpy.array(b), numpy.array(c)
    rows = numpy.concatenate([a, b, a, b])
    columns = numpy.concatenate([a, b, b, a])
    values = numpy.concatenate([c, c, -c, -c])
    inside = (rows < grid.size) & (columns < grid.size)
    matrix = sparse.csc_matrix((values[inside], (rows[inside], columns[inside])), shape=(grid.size, grid.size))
    terms = {"decap cells": decap.sum() * 1e9, "quiescent nodes": quiet.sum() * 1e9,
             "n-well, cells": well_cells.sum() * 1e9, "n-well, SRAMs": well_srams.sum() * 1e9}
    terms["total"] = sum(terms.values())
    for label, value in terms.items():
        note(f"capacitance, {label}: {value:.3f} nF")
    return matrix, terms


def capacitance_lines(terms, spef_totals, share):
    lines = ["", "Capacitance between the rails, where it stands", "",
             f"{'term':28s} {'nF':>7s}  decap model, release 1.4"]
    model = {"decap cells": "1.255", "quiescent nodes": "1.037 to 2.073 (half to full)",
             "n-well, cells": "0.508", "n-well, SRAMs": "0.325", "total": "3.132 to 4.169"}
    for label, value in terms.items():
        lines.append(f"{label:28s} {value:7.3f}  {model.get(label, '')}")
    lines.append(f"Quiescent nodes: {share:.2f} of the pin and wire capacitance of every net that a cell drives, "
                 f"{spef_totals['pins'] / 1000:.3f} nF of pins and {spef_totals['wires'] / 1000:.3f} nF of wire, "
                 f"at the driver; clock nets ({spef_totals['clock'] / 1000:.3f} nF) and nets driven by ports "
                 f"({spef_totals['ports'] / 1000:.3f} nF) are left out.")
    return lines


def read_power(path):
    if not os.path.isfile(path):
        raise Failed(f"no power table {path}")
    watts = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            raise Failed(f"{path} has columns {header}, not instance ... total_w")
        column = header.index("total_w")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts[plain(fields[0])] = float(fields[column])
            except (IndexError, ValueError):
                raise Failed(f"{path} line {number} does not parse: {line.strip()}")
    if not watts:
        raise Failed(f"{path} holds no instances")
    return watts


def factor(matrix, label, ordering="MMD_AT_PLUS_A"):
    began = time.time()
    lu = splu(matrix.tocsc(), permc_spec=ordering, diag_pivot_thresh=0.0, options={"SymmetricMode": True})
    note(f"factored {label}: {matrix.shape[0]} unknowns, {lu.L.nnz + lu.U.nnz} nonzeros, {time.time() - began:.1f} s")
    return lu


def static_solve(grid, load, power_path):
    watts = read_power(power_path)
    current = numpy.zeros(len(load["names"]))
    missing = 0.0
    for name, value in watts.items():
        index = load["index"].get(name)
        if index is None:
            missing += value
            continue
        current[index] = value / SUPPLY
    if missing > 1e-4 * sum(watts.values()):
        raise Failed(f"{missing * 1e3:.3f} mW of {power_path} is on instances that the DEF lacks")
    if not hasattr(grid, "dc"):
        grid.dc = factor(grid.conductance, "the conductance")
    u = numpy.append(grid.dc.solve(load["injection"].T @ current), 0.0)
    owner = load["probe_owner"]
    drops = {}
    for rail, nodes, sign in (("VDD", load["probe_vdd"], -1.0), ("VSS", load["probe_vss"], 1.0)):
        drop = numpy.zeros(len(load["names"]))
        numpy.maximum.at(drop, owner, sign * u[nodes] * 1e3)
        drops[rail] = drop[numpy.unique(owner)]
    return {"watts": sum(watts.values()), "drop_mv": drops}


def report_static(static, csv_paths, tolerance, lines, summary, failures):
    quantiles = (50, 90, 99)
    lines += ["Static calibration at sign-off's power per instance", "",
              f"{'grid':28s} {'rail':4s} {'worst_mV':>9s} " + " ".join(f"{'p' + str(q) + '_mV':>8s}" for q in quantiles)
              + f" {'ratio':>6s}"]
    summary["static"] = {}
    full = list(static)[0]
    for rail, path in zip(RAILS, csv_paths):
        _, _, _, volts = read_voltages(path)
        drop = (SUPPLY - volts if rail == "VDD" else volts) * 1e3
        theirs = [drop.max()] + [numpy.percentile(drop, q) for q in quantiles]
        lines.append(f"{'sign-off':28s} {rail:4s} {theirs[0]:9.2f} " + " ".join(f"{value:8.2f}" for value in theirs[1:]))
        summary["static"][f"signoff {rail}"] = [round(float(value), 3) for value in theirs]
        for label, result in static.items():
            ours = result["drop_mv"][rail]
            figures = [ours.max()] + [numpy.percentile(ours, q) for q in quantiles]
            ratio = figures[0] / theirs[0]
            lines.append(f"{label:28s} {rail:4s} {figures[0]:9.2f} " + " ".join(f"{value:8.2f}" for value in figures[1:])
                         + f" {ratio:6.3f}")
            summary["static"][f"{label} {rail}"] = [round(float(value), 3) for value in figures]
            note(f"static {label} {rail}: worst {figures[0]:.2f} mV against sign-off's {theirs[0]:.2f} mV ({ratio:.3f})")
            if label == full:
                for name, mine, other in zip(["worst"] + [f"p{q}" for q in quantiles], figures, theirs):
                    if name in ("worst", "p99") and abs(mine / other - 1) > tolerance:
                        failures.append(f"static {rail} {name} drop {mine:.2f} mV is not within "
                                        f"{100 * tolerance:.0f}% of sign-off's {other:.2f} mV")
            elif ours.max() <= static[full]["drop_mv"][rail].max():
                failures.append(f"{label}: {rail} drop {ours.max():.2f} mV is not above the full grid's "
                                f"{static[full]['drop_mv'][rail].max():.2f} mV")
    lines.append(f"Power {list(static.values())[0]['watts'] * 1e3:.1f} mW at {SUPPLY} V; the check holds the worst "
                 f"and the 99th percentile of the full grid within {100 * tolerance:.0f}%.")
    lines.append("")


def check_mean(activities, mean_path, scenario, power_path, tolerance, lines, summary, failures):
    signoff_w = sum(read_power(power_path).values())
    rows = []
    if mean_path:
        try:
            data = numpy.load(mean_path, allow_pickle=False)
            # Sign-off's power adds a clock pin's energy table without a
            # condition to its conditional ones, so the calibration weighs the
            # activity the same way; the charge model's own sum is shown beside
            if "watts_stacked" in data:
                rows.append((f"mean file, sign-off's weighting", float(numpy.sum(data["watts_stacked"]))))
                rows.append((f"mean file, the charge model", float(numpy.sum(data["watts"])), False))
            else:
                rows.append((f"mean file {os.path.basename(mean_path)}", float(numpy.sum(data["watts"]))))
        except (OSError, ValueError, KeyError) as error:
            raise Failed(f"mean file {mean_path} does not load: {error}")
    for name, activity in activities if not mean_path else []:
        if name == scenario:
            window_s = activity["cycles"] * activity["cycle_ns"] * 1e-9
            amps = activity["charge_c"].sum() / window_s + activity["leak_a"].sum()
            rows.append((f"activity {name}", amps * SUPPLY))
    if not rows:
        raise Failed(f"no mean file and no activity named {scenario}, so the mean current is unchecked")
    lines += ["Mean current over the full-rate window", "",
              f"{'source':34s} {'mA':>8s} {'mW':>8s} {'ratio':>6s}",
              f"{'sign-off power / ' + str(SUPPLY) + ' V':34s} {signoff_w / SUPPLY * 1e3:8.2f} {signoff_w * 1e3:8.2f}"]
    summary["mean_mw"] = {"signoff": round(signoff_w * 1e3, 2)}
    for label, watts, *judged in rows:
        ratio = watts / signoff_w
        lines.append(f"{label:34s} {watts / SUPPLY * 1e3:8.2f} {watts * 1e3:8.2f} {ratio:6.3f}")
        summary["mean_mw"][label] = round(watts * 1e3, 2)
        note(f"mean current, {label}: {watts / SUPPLY * 1e3:.4g} mA against sign-off's {signoff_w / SUPPLY * 1e3:.4g} mA")
        if abs(ratio - 1) > tolerance and (not judged or judged[0]):
            failures.append(f"{label}: mean power {watts * 1e3:.1f} mW is not within {100 * tolerance:.0f}% "
                            f"of sign-off's {signoff_w * 1e3:.1f} mW")
    lines.append("")


def windows_of(name, activity, args):
    """Return the solved windows of a scenario: [label, first cycle, cycles]."""
    charge = numpy.bincount(activity["cycle"], weights=activity["charge_c"], minlength=activity["cycles"])
    marks = sorted(activity["marks"].items(), key=lambda item: item[1]) + [("most charge", int(numpy.argmax(charge)))]
    length = min(args.cycles_before + args.cycles_after, activity["cycles"])
    result = []
    for label, cycle in marks:
        if not 0 <= int(cycle) < activity["cycles"]:
            raise Failed(f"{name}: mark {label} at cycle {cycle} is outside the scenario")
        first = min(max(int(cycle) - args.cycles_before, 0), activity["cycles"] - length)
        near = [window for window in result if abs(window[1] - first) <= length // 2]
        if near:
            near[0][0] += f", {label}"
            continue
        result.append([label, first, length])
    return result


def dissect(matrix, xs, ys, leaf=32):
    """Return a nested dissection order, split at the median of the wider side."""
    pairs = sparse.triu(matrix, k=1).tocoo()
    side = numpy.full(matrix.shape[0], -1, dtype=numpy.int8)
    order = []
    stack = [(numpy.arange(matrix.shape[0]), pairs.row, pairs.col)]
    while stack:
        item = stack.pop()
        if len(item) == 1 or len(item[0]) <= leaf:
            order.append(item[0])
            continue
        nodes, one, other = item
        wide = numpy.ptp(xs[nodes]) >= numpy.ptp(ys[nodes])
        ranked = nodes[numpy.argsort(xs[nodes] if wide else ys[nodes], kind="stable")]
        half = len(ranked) // 2
        side[ranked[:half]] = 0
        side[ranked[half:]] = 1
        cross = side[one] != side[other]
        separator = numpy.unique(numpy.where(side[one[cross]] == 0, one[cross], other[cross]))
        side[separator] = 2
        left = ranked[:half][side[ranked[:half]] == 0]
        keep_left = (side[one] == 0) & (side[other] == 0)
        keep_right = (side[one] == 1) & (side[other] == 1)
        stack.append((separator,))
        stack.append((ranked[half:], one[keep_right], other[keep_right]))
        stack.append((left, one[keep_left], other[keep_left]))
        side[nodes] = -1
    return numpy.concatenate(order)


def renumber(grid, load, capacitance):
    """Put the unknowns in nested dissection order, which keeps the factor of G + C/dt small."""
    free = grid.live & ~grid.fixed
    order = dissect(grid.conductance + capacitance, grid.node_x[free], grid.node_y[free])
    rank = numpy.empty(grid.size + 1, dtype=numpy.int64)
    rank[order] = numpy.arange(grid.size)
    rank[grid.size] = grid.size
    grid.conductance = grid.conductance[order][:, order].tocsc()
    grid.unknown = rank[grid.unknown]
    grid.dc = factor(grid.conductance, "the conductance", "NATURAL")
    load["injection"] = load["injection"][:, order].tocsr()
    load["probe_vdd"] = rank[load["probe_vdd"]]
    load["probe_vss"] = rank[load["probe_vss"]]
    return capacitance[order][:, order].tocsc()


WORK = {}


def run_window(task):
    """Solve one window by backward Euler and return each probe's mean, lowest value and its step."""
    name, label, first, length = task
    began = time.time()
    activity, index = WORK["activities"][name]
    load, size, step_ns, per_cycle, settle = WORK["load"], WORK["size"], WORK["step_ns"], WORK["per_cycle"], WORK["settle"]
    steps = length * per_cycle
    count = len(load["names"])
    currents = step_currents(activity, index, count, first, steps, step_ns)
    leak = load["injection"].T @ numpy.bincount(index, weights=activity["leak_a"], minlength=count)
    nodal = (currents @ load["injection"]).tocsr()
    opening = max(settle, per_cycle)
    state = numpy.zeros(size + 1)
    state[:size] = WORK["dc"].solve(numpy.asarray(nodal[:opening].mean(axis=0)).ravel() + leak)
    amps = currents[:opening].sum() / opening + activity["leak_a"].sum()

    low = numpy.full(len(load["probe_vdd"]), numpy.inf)
    low_step = numpy.zeros(len(low), dtype=numpy.int32)
    total = numpy.zeros(len(low))
    lu, c_step = WORK["lu"], WORK["c_step"]
    for step in range(steps):
        rhs = c_step @ state[:size] + leak
        begin, end = nodal.indptr[step], nodal.indptr[step + 1]
        rhs[nodal.indices[begin:end]] += nodal.data[begin:end]
        state[:size] = lu.solve(rhs)
        if step >= settle:
            supply = state[load["probe_vdd"]] - state[load["probe_vss"]]
            total += supply
            lower = supply < low
            low[lower] = supply[lower]
            low_step[lower] = step
    note(f"{name}, window at {label}: cycles {first} to {first + length - 1}, {1e3 * amps:.1f} mA at the start, "
         f"{steps} steps in {time.time() - began:.0f} s")
    return {"name": name, "label": label, "first": first, "mean": total / (steps - settle), "low": low,
            "low_step": low_step, "step_ns": step_ns, "activity": activity}


def transient(grid, label, load, capacitance, activities, args, lines, summary, misses, die, dbu):
    owner = load["probe_owner"]
    lines += ["", f"Transient solve on the {label}", ""]
    cycle_ns = activities[0][1]["cycle_ns"]
    if any(abs(activity["cycle_ns"] - cycle_ns) > 1e-6 for _, activity in activities):
        raise Failed("the scenarios have different clock periods: " +
                     ", ".join(f"{name} {activity['cycle_ns']} ns" for name, activity in activities))
    per_cycle = max(1, round(cycle_ns * 1e3 / args.step_ps))
    step_ns = cycle_ns / per_cycle
    tasks = []
    WORK["activities"] = {}
    for name, activity in activities:
        index = numpy.array([load["index"].get(each, -1) for each in activity["names"]])
        if numpy.any(index < 0):
            # A fill cell that the decap swap took out draws nothing and may be
            # missing; any instance that draws charge or leaks must be found
            drawing = numpy.zeros(len(index), dtype=bool)
            drawing[activity["inst"]] = True
            drawing |= activity["leak_a"] > 0
            lost = [each for each, position, draws in zip(activity["names"], index, drawing) if position < 0 and draws]
            if lost:
                raise Failed(f"{name}: {len(lost)} instances of the activity are not in the DEF, among them {', '.join(lost[:3])}")
            note(f"{name}: {int(numpy.sum(index < 0))} instances of the activity that draw nothing are not in the DEF")
            index = numpy.where(index < 0, 0, index)
        WORK["activities"][name] = (activity, index)
        tasks += [(name, label, first, length) for label, first, length in windows_of(name, activity, args)]

    # One factor for every window, since all share the time step
    began = time.time()
    capacitance = renumber(grid, load, capacitance)
    WORK.update(load=load, size=grid.size, step_ns=step_ns, per_cycle=per_cycle,
                settle=min(args.settle, args.cycles_before + args.cycles_after - 1) * per_cycle, dc=grid.dc,
                lu=factor(grid.conductance + capacitance / (step_ns * 1e-9), f"G + C/dt at {step_ns * 1e3:.2f} ps", "NATURAL"),
                c_step=(capacitance / (step_ns * 1e-9)).tocsr())
    processes = max(1, min(args.threads, len(tasks)))
    note(f"solving {len(tasks)} windows of {args.cycles_before + args.cycles_after} cycles on {processes} processes")
    if processes == 1:
        solved = [run_window(task) for task in tasks]
    else:
        with multiprocessing.get_context("fork").Pool(processes) as pool:
            solved = pool.map(run_window, tasks, chunksize=1)
    note(f"transient solve took {time.time() - began:.0f} s")
    results = collections.defaultdict(list)
    for window in solved:
        results[window["name"]].append(window)

    # Per instance, the worst over the windows of each scenario
    probed = numpy.unique(owner)
    where = numpy.searchsorted(probed, owner)
    names = [load["names"][index] for index in probed]
    xs, ys = load["x"][probed], load["y"][probed]
    regions = classify(names, xs, ys, load["block"][probed])
    lines.append(f"The grid has a node every {args.pitch_um:g} um on Metal1 and every {4 * args.pitch_um:g} um on the "
                 f"other layers, besides one at every via, joint and tap. Each window is solved by backward Euler at "
                 f"{step_ns * 1e3:.2f} ps, so that every clock edge falls on a step, for {args.cycles_before} cycles "
                 f"before its mark and {args.cycles_after} from it. It starts from the DC solution at the mean current "
                 f"of its first cycles, and its first {args.settle} cycles are not measured. The cycle of most charge "
                 f"is marked in every scenario.")
    lines.append("Bands and engine channels are taken by place in the macro field (x 760.08 to 3021.36 um). Units are "
                 "taken by instance name, and a cell without a hierarchical name belongs to the unit of the nearest "
                 "named instance. Each SRAM is probed at every VDD via of its pins against the nearest VSS via.")
    lines.append(f"Limits: dip at most {LIMIT_DIP_MV:.0f} mV below the cell's own mean, supply at least "
                 f"{LIMIT_SUPPLY_V:.3f} V at every instant.")
    lines.append("")
    for name, windows in results.items():
        dip = numpy.zeros(len(probed))
        low = numpy.full(len(probed), numpy.inf)
        when = numpy.zeros(len(probed))
        for window in windows:
            probe_dip = (window["mean"] - window["low"]) * 1e3
            each = numpy.zeros(len(probed))
            numpy.maximum.at(each, where, probe_dip)
            each_low = numpy.full(len(probed), numpy.inf)
            numpy.minimum.at(each_low, where, window["low"])
            each_when = numpy.zeros(len(probed))
            times = window["first"] * window["activity"]["cycle_ns"] + (window["low_step"] + 1) * window["step_ns"]
            order = numpy.argsort(probe_dip)
            each_when[where[order]] = times[order]
            better = each > dip
            dip[better] = each[better]
            when[better] = each_when[better]
            low = numpy.minimum(low, each_low)
        supply = SUPPLY + low
        worst = int(numpy.argmax(dip))
        lowest = int(numpy.argmin(supply))
        verdict = dip[worst] <= LIMIT_DIP_MV and supply[lowest] >= LIMIT_SUPPLY_V
        lines.append(f"Scenario {name}: worst dip {dip[worst]:.1f} mV, lowest supply {supply[lowest]:.4f} V, "
                     f"{'meets' if verdict else 'misses'} the limits")
        if dip[worst] > LIMIT_DIP_MV:
            misses.append(f"{name}: dip {dip[worst]:.1f} mV over {LIMIT_DIP_MV:.0f} mV at {names[worst]}")
        if supply[lowest] < LIMIT_SUPPLY_V:
            misses.append(f"{name}: supply {supply[lowest]:.4f} V under {LIMIT_SUPPLY_V:.3f} V at {names[lowest]}")
        lines.append(f"  windows: " + ", ".join(f"{window['label']} (cycles {window['first']} to "
                                                 f"{window['first'] + args.cycles_before + args.cycles_after - 1})"
                                                 for window in windows))
        lines.append("")
        lines.append(f"  {'region':28s} {'instances':>9s} {'dip_mV':>7s} {'p99_mV':>7s} {'lowest_V':>9s}")
        table = {}
        for label, mask in [("all", numpy.ones(len(probed), dtype=bool))] + list(regions.items()):
            if not numpy.any(mask):
                lines.append(f"  {label:28s} {0:9d}")
                continue
            table[label] = {"instances": int(numpy.count_nonzero(mask)), "dip_mv": round(float(dip[mask].max()), 2),
                            "p99_mv": round(float(numpy.percentile(dip[mask], 99)), 2),
                            "lowest_v": round(float(supply[mask].min()), 4)}
            lines.append(f"  {label:28s} {table[label]['instances']:9d} {table[label]['dip_mv']:7.1f} "
                         f"{table[label]['p99_mv']:7.1f} {table[label]['lowest_v']:9.4f}")
        lines.append("")
        lines.append(f"  {'worst instances by dip':40s} {'master':24s} {'x_um':>8s} {'y_um':>8s} {'cycle':>5s} "
                     f"{'after_ns':>8s} {'dip_mV':>7s} {'lowest_V':>9s}")
        top = []
        cycle_ns = windows[0]["activity"]["cycle_ns"]
        for index in numpy.argsort(-dip)[:10]:
            master = load["masters"][probed[index]]
            cycle = int(when[index] // cycle_ns)
            after = when[index] - cycle * cycle_ns
            lines.append(f"  {names[index][:40]:40s} {master[:24]:24s} {xs[index]:8.2f} {ys[index]:8.2f} {cycle:5d} "
                         f"{after:8.2f} {dip[index]:7.1f} {supply[index]:9.4f}")
            top.append({"instance": names[index], "master": master, "x_um": round(float(xs[index]), 2),
                        "y_um": round(float(ys[index]), 2), "cycle": cycle, "after_edge_ns": round(float(after), 3),
                        "time_ns": round(float(windows[0]["activity"]["start_ns"] + when[index]), 3),
                        "dip_mv": round(float(dip[index]), 2), "lowest_v": round(float(supply[index]), 4)})
        lines.append("")
        summary["scenarios"][name] = {"dip_mv": round(float(dip[worst]), 2), "lowest_v": round(float(supply[lowest]), 4),
                                      "meets": bool(verdict), "regions": table, "worst": top,
                                      "windows": [[window["label"], window["first"]] for window in windows]}
        size = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
        draw_dip_map(os.path.join(args.out, f"{name}_dip.png"), f"{DESIGN} dynamic dip, {name}", xs, ys, dip, size,
                     grid.tap_boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and SRAM LEFs")
    parser.add_argument("--spef", required=True, help="nominal extraction of the same layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of the cells and SRAMs")
    parser.add_argument("--activity", nargs="+", required=True, help="one charge file (.npz) per scenario")
    parser.add_argument("--mean", help="mean power per instance over the full-rate window (.npz with names, watts)")
    parser.add_argument("--mean-scenario", default="full_rate", help="scenario whose mean current is calibrated without --mean")
    parser.add_argument("--signoff-power", required=True, help="sign-off's power per instance (instances.tsv)")
    parser.add_argument("--signoff-drop", nargs=2, required=True, metavar=("VDD_CSV", "VSS_CSV"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-taps", choices=["north", "south", "east", "west"])
    parser.add_argument("--pitch-um", type=float, default=5.0, help="node pitch on Metal1, four times that above")
    parser.add_argument("--step-ps", type=float, default=20.0)
    parser.add_argument("--cycles-before", type=int, default=2, help="cycles solved before each mark")
    parser.add_argument("--cycles-after", type=int, default=6, help="cycles solved from each mark on")
    parser.add_argument("--settle", type=int, default=1, help="first cycles of a window, taken for the start and not measured")
    parser.add_argument("--decap-scale", type=float, default=1.0,
                        help="factor on every decap cell's capacitance, for a study of more decap in the same places")
    parser.add_argument("--quiet-share", type=float, default=0.5, help="share of each quiescent node's capacitance that acts")
    parser.add_argument("--threads", type=int, default=8, help="windows solved at once, one process each")
    parser.add_argument("--pending", help="open items; a miss of the limits is reported, not failed, where it lists "
                        + PENDING_KEY)
    parser.add_argument("--tolerance", type=float, default=0.2, help="relative tolerance of the calibration")
    args = parser.parse_args()
    began = time.time()

    try:
        os.makedirs(args.out, exist_ok=True)
        for path in [args.def_file, args.spef, args.signoff_power, *args.lef, *args.liberty, *args.activity,
                     *args.signoff_drop] + [path for path in (args.mean, args.pending) if path]:
            if not os.path.isfile(path):
                raise Failed(f"missing input {path}")
        if not 10.0 <= args.step_ps <= 25.0:
            raise Failed(f"time step {args.step_ps} ps is outside 10 to 25 ps")
        activities = []
        for path in args.activity:
            note(f"reading {path}")
            activities.append((os.path.splitext(os.path.basename(path))[0], read_activity(path)))
        ohms = read_tech(args.lef[0])
        masters = read_cells(args.lef[1:])
        dbu, die, components, vias, taps, wires, placed_vias = read_def(args.def_file)
        if not wires:
            raise Failed(f"{args.def_file} holds no supply wiring of {' or '.join(RAILS)}")
        for rail in RAILS:
            if not any(wire[0] == rail for wire in wires):
                raise Failed(f"{args.def_file} holds no supply wiring of {rail}")
            if not any(tap[0] == rail for tap in taps):
                raise Failed(f"{args.def_file} has no block pin (tap) of {rail}")
        unknown = sorted({master for _, master, _, _, _ in components if master not in masters})
        if unknown:
            raise Failed(f"no LEF for {', '.join(unknown[:5])}")
        compare_taps(taps, dbu, args.signoff_drop)

        grids = {}
        for label, edge in [("full grid", None)] + ([(f"grid without the {args.drop_taps} taps", args.drop_taps)]
                                                      if args.drop_taps else []):
            note(f"building the {label}")
            grids[label] = Grid(dbu, die, wires, vias, placed_vias, taps, ohms, masters, components,
                                args.pitch_um, edge)
        grid = grids[list(grids)[-1]]

        # Attach cells and SRAMs
        load = attach(grid, components, masters, dbu)
        liberty = read_liberty(args.liberty)
        at_driver, spef_totals = read_spef_loads(args.spef, liberty)
        capacitance, terms = stamp_capacitance(grid, load, at_driver, spef_totals, args.quiet_share, args.decap_scale)

        # Static calibration on every grid
        lines = [f"Dynamic supply drop of {DESIGN} on its routed grid. This is the project's check, not sign-off.", ""]
        summary = {"design": DESIGN, "def": os.path.realpath(args.def_file), "step_ps": args.step_ps,
                   "pitch_um": args.pitch_um, "grid": list(grids)[-1], "capacitance_nf": terms,
                   "limits": {"dip_mv": LIMIT_DIP_MV, "lowest_v": round(LIMIT_SUPPLY_V, 4)}, "scenarios": {}}
        failures = []
        static = {}
        for label, each in grids.items():
            each_load = load if each is grid else attach(each, components, masters, dbu)
            static[label] = static_solve(each, each_load, args.signoff_power)
        report_static(static, args.signoff_drop, args.tolerance, lines, summary, failures)

        # Mean current of the activity against sign-off's power
        check_mean(activities, args.mean, args.mean_scenario, args.signoff_power, args.tolerance, lines, summary,
                   failures)

        # Transient solve
        lines += capacitance_lines(terms, spef_totals, args.quiet_share)
        misses = []
        transient(grid, list(grids)[-1], load, capacitance, activities, args, lines, summary, misses, die, dbu)
        pending = bool(args.pending) and listed(read_pending(args.pending), PENDING_KEY)
        if misses and pending:
            lines.append(f"The limits are missed, and {args.pending} lists {PENDING_KEY}.")
            misses = [f"{miss} (listed as pending)" for miss in misses]
        else:
            failures += misses

        lines.append("")
        lines.append("The package, the chip's decoupling and the grid's own capacitance (about 0.008 nF) are left "
                     "out. The capacitance of each cell stands directly between its rail nodes, without the "
                     "resistance of the transistors that hold it.")
        lines.append(f"Run time {time.time() - began:.0f} s.")
        summary["failures"] = failures
        summary["misses"] = misses
        with open(os.path.join(args.out, "dynamic_drop.txt"), "w") as out:
            out.write("\n".join(lines) + "\n")
        with open(os.path.join(args.out, "dynamic_drop.json"), "w") as out:
            json.dump(summary, out, indent=1)
        note(f"wrote {os.path.join(args.out, 'dynamic_drop.txt')} and dynamic_drop.json")
        for miss in misses if pending else []:
            note(f"miss {miss}")
        if failures:
            for failure in failures:
                note(f"FAIL {failure}")
            return 1
    except Failed as error:
        note(f"FAIL {error}")
        return 1
    note(f"PASS after {time.time() - began:.0f} s" + (", the limits missed and listed as pending" if misses else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
