#!/usr/bin/env python3
"""Decap swap on a routed layout"""

import argparse
import collections
import math
import re
import sys
import time

# Metal1 space kept between a new decap shape and any shape of another net.
# The kit's rules are M1.b 0.18 um, M1.e 0.22 um where one line is wider than
# 0.3 um over a run of 1 um, and M1.f 0.60 um where one is wider than 10 um.
# The decap's own shapes reach 0.935 um wide, so 0.22 um is kept everywhere,
# measured corner to corner, and 0.60 um to shapes wider than 10 um.
SPACE_UM = 0.22
WIDE_SPACE_UM = 0.60
WIDE_UM = 10.0

# Capacitance in fF at 1.2 V and 25 C (the specification's decoupling figures)
DECAP_FF = {"sg13g2_decap_8": 35.5, "sg13g2_decap_4": 17.9}

# Each fill cell and the ways to replace it, in order: the cells with their
# offsets in sites. Where a wire blocks part of a fill_8, one or two decap_4
# may still clear.
SWAPS = {
    "sg13g2_fill_8": [
        [("sg13g2_decap_8", 0), ("sg13g2_fill_1", 7)],
        [("sg13g2_decap_8", 1), ("sg13g2_fill_1", 0)],
        [("sg13g2_decap_4", 0), ("sg13g2_decap_4", 4)],
        [("sg13g2_decap_4", 0), ("sg13g2_fill_4", 4)],
        [("sg13g2_fill_4", 0), ("sg13g2_decap_4", 4)],
    ],
    "sg13g2_fill_4": [[("sg13g2_decap_4", 0)]],
}
FILL = re.compile(r"^sg13g2_fill_\d+$")
SPACER = re.compile(r"^sg13g2_(fill|decap)_\d+$")
REASONS = ["wire", "via", "pin access", "neighbour pin", "other rail", "new decap"]
REGIONS = ["engine channels", "macro field", "west", "east", "core"]
BUCKET_X = 4000
BUCKET_Y = 3780

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")
TOKEN = re.compile(r"\(\s*[^)]*\)|\S+")
WIRING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)(?=\+\s*(?:USE|NONDEFAULTRULE|SOURCE|WEIGHT|PROPERTY|"
                    r"SHIELDNET|VPIN|SUBNET|XTALK|FREQUENCY|ORIGINAL|PATTERN|ESTCAP)\b|;\s*$)", re.S)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def fail(message):
    print(f"decap swap: FAIL {message}")
    sys.exit(1)


# LEF reading

def statement_end(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index


def skip_section(tokens, index, name):
    index += 1
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        index += 1
    return index + 2


def read_geometry(tokens, index, net, shapes, units, origin, where):
    layer = None
    while tokens[index] != "END":
        word = tokens[index].upper()
        end = statement_end(tokens, index)
        if word == "LAYER":
            layer = tokens[index + 1]
        elif word == "RECT" and layer == "Metal1":
            values = [v for v in tokens[index + 1:end] if v.upper() != "MASK"]
            if tokens[index + 1].upper() == "MASK":
                values = values[1:]
            x0, y0, x1, y1 = (round(float(v) * units) for v in values)
            shapes.append((net, min(x0, x1) - origin[0], min(y0, y1) - origin[1],
                           max(x0, x1) - origin[0], max(y0, y1) - origin[1]))
        elif word in ("POLYGON", "PATH", "VIA") and layer == "Metal1":
            fail(f"{word} on Metal1 in {where} is not read")
        index = end + 1
    return index + 1


def read_macro(tokens, index, macros, units):
    name = tokens[index + 1]
    index += 2
    macro = {"size": (0, 0), "class": "", "shapes": []}
    origin = (0, 0)
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        word = tokens[index].upper()
        if word == "PIN":
            pin = tokens[index + 1]
            index += 2
            use = "SIGNAL"
            while not (tokens[index] == "END" and tokens[index + 1] == pin):
                if tokens[index].upper() == "PORT":
                    net = {"POWER": "VDD", "GROUND": "VSS"}.get(use, "signal")
                    index = read_geometry(tokens, index + 1, net, macro["shapes"], units, origin, f"{name}/{pin}")
                    continue
                if tokens[index].upper() == "USE":
                    use = tokens[index + 1].upper()
                index = statement_end(tokens, index) + 1
            index += 2
            continue
        if word == "OBS":
            index = read_geometry(tokens, index + 1, "obs", macro["shapes"], units, origin, name)
            continue
        end = statement_end(tokens, index)
        if word == "SIZE":
            macro["size"] = (round(float(tokens[index + 1]) * units), round(float(tokens[index + 3]) * units))
        elif word == "CLASS":
            macro["class"] = tokens[index + 1].upper()
        elif word == "ORIGIN":
            origin = (-round(float(tokens[index + 1]) * units), -round(float(tokens[index + 2]) * units))
        index = end + 1
    macros[name] = macro
    return index + 2


def read_via(tokens, index, vias, units):
    name = tokens[index + 1]
    index += 2
    if tokens[index].upper() in ("DEFAULT", "GENERATE"):
        index += 1
    layers = []
    rects = []
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        word = tokens[index].upper()
        end = statement_end(tokens, index)
        if word == "LAYER":
            layers.append(tokens[index + 1])
        elif word == "RECT" and layers and layers[-1] == "Metal1":
            x0, y0, x1, y1 = (round(float(v) * units) for v in tokens[end - 4:end])
            rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif word == "POLYGON" and layers and layers[-1] == "Metal1":
            fail(f"POLYGON on Metal1 in via {name} is not read")
        index = end + 1
    vias[name] = {"layers": layers, "rects": rects}
    return index + 2


def read_lef(paths, units):
    macros, vias, widths = {}, {}, {}
    sections = {"LAYER", "SITE", "VIARULE", "NONDEFAULTRULE"}
    blocks = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
    for path in paths:
        tokens = re.sub(r"#[^\n]*", "", open(path).read()).split()
        index = 0
        while index < len(tokens):
            word = tokens[index].upper()
            if word == "MACRO":
                index = read_macro(tokens, index, macros, units)
            elif word == "VIA":
                index = read_via(tokens, index, vias, units)
            elif word == "LAYER":
                name = tokens[index + 1]
                end = skip_section(tokens, index, name)
                for at in range(index + 2, end):
                    if tokens[at].upper() == "WIDTH" and tokens[at + 2] == ";" and name not in widths:
                        widths[name] = round(float(tokens[at + 1]) * units)
                index = end
            elif word in sections:
                index = skip_section(tokens, index, tokens[index + 1])
            elif word in blocks:
                index = skip_section(tokens, index, tokens[index])
            elif word == "END":
                index += 2
            else:
                index = statement_end(tokens, index) + 1
    return macros, vias, widths


def read_leakage(path):
    unit = None
    leakage = {}
    cell = None
    for line in open(path):
        match = re.match(r'\s*leakage_power_unit\s*:\s*"?(\d+)(\w+)"?', line)
        if match:
            scale = {"mW": 1e9, "uW": 1e6, "nW": 1e3, "pW": 1.0, "fW": 1e-3}.get(match.group(2))
            if scale is None:
                fail(f"unread leakage unit {match.group(2)} in {path}")
            unit = int(match.group(1)) * scale
            continue
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*cell_leakage_power\s*:\s*([-\d.eE+]+)", line)
        if match and cell and cell not in leakage:
            leakage[cell] = float(match.group(1))
    if unit is None:
        fail(f"no leakage_power_unit in {path}")
    return {cell: value * unit for cell, value in leakage.items()}


# Geometry

def place_shapes(shapes, size, x, y, orient):
    width, height = size
    placed = []
    for net, x0, y0, x1, y1 in shapes:
        if orient == "N":
            box = (x0, y0, x1, y1)
        elif orient == "FS":
            box = (x0, height - y1, x1, height - y0)
        elif orient == "S":
            box = (width - x1, height - y1, width - x0, height - y0)
        elif orient == "FN":
            box = (width - x1, y0, width - x0, y1)
        else:
            fail(f"orientation {orient} is not read")
        placed.append((net, x + box[0], y + box[1], x + box[2], y + box[3]))
    return placed


class Index:
    """Metal1 shapes in buckets, kept only where a candidate lies."""

    def __init__(self, reach):
        self.reach = reach
        self.wanted = set()
        self.buckets = {}

    def keys(self, x0, y0, x1, y1, grow):
        for bx in range((x0 - grow) // BUCKET_X, (x1 + grow) // BUCKET_X + 1):
            for by in range((y0 - grow) // BUCKET_Y, (y1 + grow) // BUCKET_Y + 1):
                yield bx, by

    def want(self, x0, y0, x1, y1):
        self.wanted.update(self.keys(x0, y0, x1, y1, 0))

    def add(self, net, reason, x0, y0, x1, y1, space=0):
        for key in self.keys(x0, y0, x1, y1, max(self.reach, space)):
            if key in self.wanted:
                self.buckets.setdefault(key, []).append((x0, y0, x1, y1, net, reason, space))

    def near(self, x0, y0, x1, y1):
        seen = set()
        for key in self.keys(x0, y0, x1, y1, 0):
            for shape in self.buckets.get(key, ()):
                if id(shape) not in seen:
                    seen.add(id(shape))
                    yield shape


def conflicts(index, shapes, space, wide_space, wide):
    """Reasons for which the shapes would break the Metal1 space to another net, with the closest gap."""
    found = {}
    for net, x0, y0, x1, y1 in shapes:
        for a0, b0, a1, b1, other, reason, own_space in index.near(x0, y0, x1, y1):
            if other == net:
                continue
            limit = max(wide_space if min(a1 - a0, b1 - b0) > wide else space, own_space)
            dx = max(a0 - x1, x0 - a1, 0)
            dy = max(b0 - y1, y0 - b1, 0)
            if dx * dx + dy * dy < limit * limit:
                found[reason] = min(found.get(reason, limit), math.sqrt(dx * dx + dy * dy))
    return found


# DEF reading

def read_def_vias(statements, vias, units):
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        rule = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
        if rule:
            layers = list(rule.groups())
            rects = []
            if layers[0] == "Metal1":
                numbers = {}
                for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2),
                                   ("ORIGIN", 2), ("OFFSET", 4)):
                    match = re.search(r"\+\s*" + key + r"\s+" + r"\s+".join([r"(-?\d+)"] * count), statement)
                    if match:
                        numbers[key] = [int(v) for v in match.groups()]
                for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
                    if key not in numbers:
                        fail(f"via {name} has no {key}")
                cut_x, cut_y = numbers["CUTSIZE"]
                space_x, space_y = numbers["CUTSPACING"]
                enclosure_x, enclosure_y = numbers["ENCLOSURE"][:2]
                rows, columns = numbers["ROWCOL"]
                half_x = (columns * cut_x + (columns - 1) * space_x) // 2 + enclosure_x
                half_y = (rows * cut_y + (rows - 1) * space_y) // 2 + enclosure_y
                shift_x, shift_y = numbers.get("ORIGIN", [0, 0])
                offset = numbers.get("OFFSET", [0, 0, 0, 0])
                shift_x += offset[0]
                shift_y += offset[1]
                rects.append((shift_x - half_x, shift_y - half_y, shift_x + half_x, shift_y + half_y))
            vias[name] = {"layers": layers, "rects": rects}
            continue
        layers = []
        rects = []
        for match in re.finditer(r"\+\s*(RECT|POLYGON)\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", statement):
            layer = match.group(2)
            if layer not in layers:
                layers.append(layer)
            if layer == "Metal1":
                if match.group(1) == "POLYGON":
                    fail(f"POLYGON on Metal1 in via {name} is not read")
                values = [int(v) for v in re.findall(r"-?\d+", match.group(3))]
                rects.append((min(values[0], values[2]), min(values[1], values[3]),
                              max(values[0], values[2]), max(values[1], values[3])))
        if not layers:
            fail(f"unread via {name}")
        vias[name] = {"layers": layers, "rects": rects}


def wiring_shapes(statement, vias, metal1_vias, width, default_width, special):
    """Metal1 shapes of a net's wiring: (reason, x0, y0, x1, y1)."""
    shapes = []
    for routed in WIRING.finditer(statement):
        for path in re.split(r"\bNEW\b", routed.group(1)):
            tokens = TOKEN.findall(path)
            if not tokens:
                continue
            if "Metal1" not in tokens and not metal1_vias.intersection(tokens):
                continue
            layer = tokens[0]
            index = 1
            if special:
                width = int(tokens[1])
                index = 2
            half = width // 2
            last = None
            last_extension = None
            while index < len(tokens):
                token = tokens[index]
                index += 1
                if token == "TAPER":
                    half = default_width // 2
                    continue
                if token == "TAPERRULE":
                    fail(f"TAPERRULE is not read: {statement[:80]}")
                if token == "+":
                    keyword = tokens[index]
                    index += 2 if keyword in ("SHAPE", "STYLE", "MASK") else 1
                    continue
                if token == "MASK":
                    index += 1
                    continue
                if token.startswith("("):
                    match = POINT.match(token)
                    if not match:
                        fail(f"unread point {token} in {statement[:80]}")
                    x = last[0] if match.group(1) == "*" else int(match.group(1))
                    y = last[1] if match.group(2) == "*" else int(match.group(2))
                    extension = int(match.group(3)) if match.group(3) not in (None, "*") else None
                    if last is not None and layer == "Metal1":
                        end_default = 0 if special else half
                        start = end_default if last_extension is None else last_extension
                        stop = end_default if extension is None else extension
                        if last[0] != x and last[1] != y:
                            fail(f"diagonal wire in {statement[:80]}")
                        if last[0] == x:
                            low, high = sorted((last[1], y))
                            low -= start if last[1] <= y else stop
                            high += stop if last[1] <= y else start
                            shapes.append(("wire", x - half, low, x + half, high))
                        else:
                            low, high = sorted((last[0], x))
                            low -= start if last[0] <= x else stop
                            high += stop if last[0] <= x else start
                            shapes.append(("wire", low, y - half, high, y + half))
                    last = (x, y)
                    last_extension = extension
                elif token == "RECT":
                    values = [int(v) for v in re.findall(r"-?\d+", tokens[index])]
                    index += 1
                    if last is None or len(values) != 4:
                        fail(f"unread patch in {statement[:80]}")
                    if layer == "Metal1":
                        shapes.append(("pin access", last[0] + values[0], last[1] + values[1],
                                       last[0] + values[2], last[1] + values[3]))
                elif token in vias:
                    if last is None:
                        fail(f"via {token} without a point in {statement[:80]}")
                    for x0, y0, x1, y1 in vias[token]["rects"]:
                        shapes.append(("via", last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
                    layers = vias[token]["layers"]
                    if layer == layers[0]:
                        layer = layers[-1]
                    elif layer == layers[-1]:
                        layer = layers[0]
                    else:
                        fail(f"via {token} on layer {layer} in {statement[:80]}")
                elif re.match(r"^(N|S|E|W|FN|FS|FE|FW)$", token) and index > 2:
                    if token != "N":
                        fail(f"rotated via in {statement[:80]}")
                elif re.match(r"^-?\d+$", token) and not special:
                    fail(f"unread number {token} in {statement[:80]}")
                else:
                    fail(f"unread token {token} in {statement[:80]}")
    return shapes


def statements(lines):
    """Join a section's lines into statements ending at a semicolon."""
    part = []
    for line in lines:
        part.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(part)
            part = []
    if "".join(part).strip():
        fail(f"unended statement: {''.join(part)[:80]}")


def section_lines(handle, end):
    for line in handle:
        if line.startswith(end):
            return
        yield line
    fail(f"no {end.strip()} in the DEF")


# Swap

def regions_of(macro_boxes):
    """The macro field's x range and its engine channels' y ranges."""
    if not macro_boxes:
        return None, []
    west = min(box[0] for box in macro_boxes)
    east = max(box[2] for box in macro_boxes)
    spans = sorted((box[1], box[3]) for box in macro_boxes)
    merged = [list(spans[0])]
    for low, high in spans[1:]:
        if low <= merged[-1][1] + 5000:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    channels = [(a[1], b[0]) for a, b in zip(merged, merged[1:]) if b[0] - a[1] > 50000]
    return (west, east), channels


def region_of(x, y, field, channels):
    if field is None:
        return "core"
    if x < field[0]:
        return "west"
    if x >= field[1]:
        return "east"
    if any(low <= y < high for low, high in channels):
        return "engine channels"
    return "macro field"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--liberty", required=True, help="typical Liberty of the cells, for leakage")
    parser.add_argument("--out", help="DEF with the swaps")
    parser.add_argument("--dry-run", action="store_true", help="count only, write no DEF")
    parser.add_argument("--region", action="append", choices=REGIONS,
                        help="swap only here; the default is every region, engine channels first")
    parser.add_argument("--max-pf", type=float, help="stop once this much capacitance is added")
    parser.add_argument("--keep-every", type=int, default=0, help="leave every Nth candidate of a row as fill")
    parser.add_argument("--keep-sites", type=int, default=0, help="leave the last N sites of each fill run free")
    parser.add_argument("--list", action="store_true", help="print the outcome of every candidate")
    parser.add_argument("--expect-swaps", type=int, help="exit 1 unless exactly this many cells are swapped")
    args = parser.parse_args()
    if not args.out and not args.dry_run:
        fail("give --out or --dry-run")
    started = time.time()

    # Read the LEFs and the Liberty leakage
    units = 1000
    macros, vias, layer_widths = read_lef(args.lef, units)
    if "Metal1" not in layer_widths:
        fail("no Metal1 width in the LEFs")
    for master in list(DECAP_FF) + ["sg13g2_fill_1", "sg13g2_fill_4", "sg13g2_fill_8"]:
        if master not in macros:
            fail(f"no LEF macro {master}")
    leakage = read_leakage(args.liberty)
    for master in DECAP_FF:
        if master not in leakage:
            fail(f"no leakage of {master} in {args.liberty}")
    space = round(SPACE_UM * units)
    wide_space = round(WIDE_SPACE_UM * units)
    wide = round(WIDE_UM * units)
    index = Index(wide_space)
    print(f"decap swap: reading {args.def_file}, Metal1 space {SPACE_UM} um ({WIDE_SPACE_UM} um to shapes over {WIDE_UM} um)")

    # Read the DEF up to its wiring: rows, vias, components
    handle = open(args.def_file)
    rules = {}
    components = []
    names = set()
    rows = {}
    site = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            if int(words[3]) != units:
                fail(f"DEF units {words[3]}, not {units}")
        elif words[0] == "ROW":
            rows[int(words[4])] = words[5]
            site = int(words[11]) if site is None else site
        elif words[0] == "VIAS":
            read_def_vias(list(statements(section_lines(handle, "END VIAS"))), vias, units)
        elif words[0] == "NONDEFAULTRULES":
            for statement in statements(section_lines(handle, "END NONDEFAULTRULES")):
                match = re.search(r"^\s*-\s+(\S+)", statement)
                metal1 = re.search(r"\+\s*LAYER\s+Metal1\s+WIDTH\s+(\d+)(?:\s+SPACING\s+(\d+))?", statement)
                if match:
                    rules[match.group(1)] = (int(metal1.group(1)) if metal1 else layer_widths["Metal1"],
                                             int(metal1.group(2)) if metal1 and metal1.group(2) else 0)
        elif words[0] == "COMPONENTS":
            for line in section_lines(handle, "END COMPONENTS"):
                if not line.strip():
                    continue
                match = COMPONENT.match(line)
                if not line.rstrip().endswith(";"):
                    fail(f"unread component line: {line.strip()[:80]}")
                name = line.split()[1]
                names.add(name)
                if match:
                    if match.group(2) not in macros:
                        fail(f"no LEF macro {match.group(2)}")
                    components.append((name, match.group(2), int(match.group(4)), int(match.group(5)), match.group(6)))
            break
        elif words[0] == "PINS":
            for statement in statements(section_lines(handle, "END PINS")):
                if re.search(r"\+\s*LAYER\s+Metal1\b", statement):
                    fail("block pins on Metal1 are not read")
        elif words[0] == "BLOCKAGES":
            fail("BLOCKAGES before COMPONENTS are not read")
    if not components:
        fail("no placed components in the DEF")
    if site is None:
        fail("no rows in the DEF")
    print(f"decap swap: {len(components)} components, {len(rows)} rows ({time.time() - started:.0f} s)")

    # Choose the candidates
    macro_boxes = []
    for name, master, x, y, orient in components:
        if macros[master]["class"] == "BLOCK":
            width, height = macros[master]["size"]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            macro_boxes.append((x, y, x + width, y + height))
    field, channels = regions_of(macro_boxes)
    by_row = {}
    for item in components:
        if SPACER.match(item[1]):
            by_row.setdefault(item[3], []).append(item)
    candidates = []
    skipped = {"orientation": 0, "kept by --keep-every": 0, "kept by --keep-sites": 0, "outside --region": 0}
    for y, cells in sorted(by_row.items()):
        cells.sort(key=lambda item: item[2])
        runs = []
        for item in cells:
            end = item[2] + macros[item[1]]["size"][0]
            if runs and runs[-1][1] == item[2]:
                runs[-1][1] = end
                runs[-1][2].append(item)
            else:
                runs.append([item[2], end, [item]])
        count = 0
        for start, end, run in runs:
            for name, master, x, y, orient in run:
                if master not in SWAPS:
                    continue
                width, height = macros[master]["size"]
                if orient not in ("N", "FS") or orient != rows.get(y, orient):
                    skipped["orientation"] += 1
                    continue
                if x + width > end - args.keep_sites * site:
                    skipped["kept by --keep-sites"] += 1
                    continue
                count += 1
                if args.keep_every and count % args.keep_every == 0:
                    skipped["kept by --keep-every"] += 1
                    continue
                region = region_of(x + width // 2, y + height // 2, field, channels)
                if args.region and region not in args.region:
                    skipped["outside --region"] += 1
                    continue
                candidates.append((name, master, x, y, orient, region))
                index.want(x, y, x + width, y + height)
    rail_half = max(y1 for net, x0, y0, x1, y1 in macros["sg13g2_fill_1"]["shapes"] if net == "VSS")
    candidates.sort(key=lambda c: (REGIONS.index(c[5]), c[3], c[2]))
    kinds = {}
    for candidate in candidates:
        kinds[candidate[1]] = kinds.get(candidate[1], 0) + 1
    print(f"decap swap: {len(candidates)} candidates: "
          + (", ".join(f"{count} {master}" for master, count in sorted(kinds.items())) or "none"))
    for reason, count in skipped.items():
        if count:
            print(f"decap swap: {count} fill cells left: {reason}")

    # Index the Metal1 shapes of the cells around the candidates
    for name, master, x, y, orient in components:
        if FILL.match(master):
            continue
        width, height = macros[master]["size"]
        if not any(key in index.wanted for key in index.keys(x, y, x + width, y + height, wide_space)):
            continue
        for net, x0, y0, x1, y1 in place_shapes(macros[master]["shapes"], (width, height), x, y, orient):
            reason = "other rail" if net in ("VDD", "VSS") else "neighbour pin"
            index.add(net, reason, x0, y0, x1, y1)
    print(f"decap swap: cell shapes indexed ({time.time() - started:.0f} s)")

    # Index the special and signal wiring on Metal1
    metal1_vias = {name for name, via in vias.items() if "Metal1" in via["layers"]}
    wires = 0
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "BLOCKAGES":
            for statement in statements(section_lines(handle, "END BLOCKAGES")):
                if re.search(r"-\s*LAYER\s+Metal1\b", statement):
                    fail("Metal1 routing blockages are not read")
        elif words[0] == "SPECIALNETS":
            for statement in statements(section_lines(handle, "END SPECIALNETS")):
                match = re.match(r"\s*-\s+(\S+)", statement)
                if not match:
                    fail(f"unread special net {statement[:80]}")
                net = match.group(1)
                if re.search(r"\+\s*(RECT|POLYGON)\s+Metal1\b", statement):
                    fail(f"RECT or POLYGON on Metal1 in special net {net} is not read")
                for reason, x0, y0, x1, y1 in wiring_shapes(statement, vias, metal1_vias, 0, 0, True):
                    index.add(net, "other rail", x0, y0, x1, y1)
        elif words[0] == "NETS":
            for statement in statements(section_lines(handle, "END NETS")):
                match = re.match(r"\s*-\s+(\S+)", statement)
                if not match:
                    fail(f"unread net {statement[:80]}")
                if "ROUTED" not in statement and "FIXED" not in statement and "COVER" not in statement:
                    continue
                # Keep a nondefault rule's spacing as well (0.52 um on the clock
                # nets' Metal1), since the router held it to every other wire
                rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
                width = layer_widths["Metal1"]
                rule_space = 0
                if rule:
                    if rule.group(1) not in rules:
                        fail(f"no nondefault rule {rule.group(1)}")
                    width, rule_space = rules[rule.group(1)]
                shapes = wiring_shapes(statement, vias, metal1_vias, width, layer_widths["Metal1"], False)
                for reason, x0, y0, x1, y1 in shapes:
                    index.add(match.group(1), reason, x0, y0, x1, y1, rule_space)
                    wires += 1
    handle.close()
    print(f"decap swap: {wires} Metal1 shapes of signal nets read ({time.time() - started:.0f} s)")

    # Try each candidate in order of region
    swaps = {}
    refused = {}
    reasons = {}
    added_ff = 0.0
    serial = 0
    new_lines = []
    limit_ff = args.max_pf * 1000 if args.max_pf is not None else math.inf
    for name, master, x, y, orient, region in candidates:
        counts = refused.setdefault(region, {})
        done = swaps.setdefault(region, {})
        for decap in DECAP_FF:
            done.setdefault(decap, 0)
        found = {}
        chosen = None
        tried = 0
        for option in SWAPS[master]:
            option_ff = sum(DECAP_FF.get(cell, 0.0) for cell, _ in option)
            if added_ff + option_ff > limit_ff:
                continue
            tried += 1
            placed = []
            blocked = False
            for cell, offset in option:
                if cell not in DECAP_FF:
                    continue
                size = macros[cell]["size"]
                # Take the rails out of the decap's shapes: the fill cell's own rails
                # stand there already, and the router kept its space to them
                shapes = []
                for net, x0, y0, x1, y1 in macros[cell]["shapes"]:
                    y0, y1 = max(y0, rail_half), min(y1, size[1] - rail_half)
                    if y0 < y1:
                        shapes.append((net, x0, y0, x1, y1))
                shapes = place_shapes(shapes, size, x + offset * site, y, orient)
                hits = conflicts(index, shapes, space, wide_space, wide)
                for reason, gap in hits.items():
                    found[reason] = min(found.get(reason, gap), gap)
                if hits:
                    blocked = True
                    break
                placed.extend(shapes)
            if not blocked:
                chosen = (option, placed)
                break
        if args.list:
            if not tried:
                print(f"decap swap: {name} {master} ({x / units:.2f} {y / units:.2f}) {region}: left, over --max-pf")
            elif chosen:
                cells = ", ".join(f"{cell} at site {offset}" for cell, offset in chosen[0] if cell in DECAP_FF)
                print(f"decap swap: {name} {master} ({x / units:.2f} {y / units:.2f}) {region}: {cells}")
            else:
                why = ", ".join(f"{reason} at {gap / units:.3f} um" for reason, gap in sorted(found.items()))
                print(f"decap swap: {name} {master} ({x / units:.2f} {y / units:.2f}) {region}: refused, {why}")
        if not tried:
            counts["over --max-pf"] = counts.get("over --max-pf", 0) + 1
            continue
        if chosen is None:
            counts["refused"] = counts.get("refused", 0) + 1
            for reason in found:
                reasons[reason] = reasons.get(reason, 0) + 1
                counts[reason] = counts.get(reason, 0) + 1
            continue
        option, shapes = chosen
        for net, x0, y0, x1, y1 in shapes:
            index.add(net, "new decap", x0, y0, x1, y1)
        for cell, offset in option:
            serial += 1
            prefix = "decap_swap" if cell in DECAP_FF else "fill_swap"
            while f"decap_swap_{serial}" in names or f"fill_swap_{serial}" in names:
                serial += 1
            new_lines.append((name, f"{prefix}_{serial}", cell, x + offset * site))
            if cell in DECAP_FF:
                done[cell] += 1
                added_ff += DECAP_FF[cell]

    # Report by region
    print(f"decap swap: {'region':<16} {'candidates':>10} {'decap_8':>8} {'decap_4':>8} {'pF':>8} {'refused':>8}  reasons")
    total = {decap: 0 for decap in DECAP_FF}
    for region in REGIONS:
        if region not in swaps:
            continue
        counts = refused[region]
        tried = sum(1 for c in candidates if c[5] == region)
        why = ", ".join(f"{counts[r]} {r}" for r in REASONS + ["over --max-pf"] if counts.get(r))
        picofarads = sum(swaps[region][decap] * DECAP_FF[decap] for decap in DECAP_FF) / 1000
        print(f"decap swap: {region:<16} {tried:>10} {swaps[region]['sg13g2_decap_8']:>8} "
              f"{swaps[region]['sg13g2_decap_4']:>8} {picofarads:>8.1f} {counts.get('refused', 0):>8}  {why}")
        for decap in DECAP_FF:
            total[decap] += swaps[region][decap]
    swapped = sum(total.values())
    refusals = sum(refused[r].get("refused", 0) for r in refused)
    print(f"decap swap: {swapped} swapped, {refusals} refused; a refused cell counts once under each reason found "
          f"in any of its places: " + ", ".join(f"{reasons.get(r, 0)} {r}" for r in REASONS))
    watts = 0.0
    for decap, count in total.items():
        print(f"decap swap: added {count} {decap}: {count * DECAP_FF[decap] / 1000:.3f} pF, "
              f"{count * leakage[decap] * 1e-6:.3f} uW leakage")
        watts += count * leakage[decap]
    fills = collections.Counter(line[2] for line in new_lines if line[2] not in DECAP_FF)
    print(f"decap swap: added {', '.join(f'{count} {cell}' for cell, count in sorted(fills.items()))}; "
          f"{len({line[0] for line in new_lines})} fill cells replaced; in all {added_ff / 1000:.3f} pF and "
          f"{watts * 1e-6:.3f} uW leakage at typical ({time.time() - started:.0f} s)")

    # Write the DEF with the swaps
    if not args.dry_run:
        removed = {line[0] for line in new_lines}
        replacements = {}
        for old, new, master, x in new_lines:
            replacements.setdefault(old, []).append((new, master, x))
        added = len(new_lines)
        with open(args.def_file) as source, open(args.out, "w") as out:
            in_components = False
            for line in source:
                if not in_components:
                    if line.startswith("COMPONENTS "):
                        count = int(line.split()[1]) - len(removed) + added
                        out.write(f"COMPONENTS {count} ;\n")
                        in_components = True
                        continue
                    out.write(line)
                    continue
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    out.write(line)
                    continue
                words = line.split(None, 2)
                if len(words) > 1 and words[1] in removed:
                    for new, master, x in replacements[words[1]]:
                        match = COMPONENT.match(line)
                        text = line.replace(f"- {words[1]} {words[2].split()[0]} ", f"- {new} {master} ", 1)
                        text = text.replace(f"( {match.group(4)} {match.group(5)} )", f"( {x} {match.group(5)} )", 1)
                        out.write(text)
                    continue
                out.write(line)
        print(f"decap swap: wrote {args.out} ({time.time() - started:.0f} s)")

    if args.expect_swaps is not None and swapped != args.expect_swaps:
        print(f"decap swap: FAIL {swapped} cells swapped, {args.expect_swaps} expected")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
