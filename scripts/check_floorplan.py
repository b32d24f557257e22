#!/usr/bin/env python3
"""Floorplan check of a placed Irkutskel-DPP layout."""

import argparse
import json
import re
import sys

TARGET_UTILIZATION = 62.0
PLANNED_TOLERANCE = 1.0
DIE_LIMIT_UM2 = 6.625e6
ASPECT = 1.6
ASPECT_TOLERANCE = 0.005
MIN_MACRO_GAP = 1.0
MAX_LOCAL_DENSITY = 65.0
DENSITY_BIN_UM = 100.0
MANUFACTURING_GRID = 0.005
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
MACRO_ORIENTS = {"N": "R0", "FS": "MX"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    sizes[name] = {"block": False}
                elif name and words[0] == "CLASS":
                    sizes[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "SIZE":
                    sizes[name]["w"] = float(words[1])
                    sizes[name]["h"] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def sections(text):
    """Yield (section name, list of statements) for the DEF's list sections."""
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END\s+\1",
                             text, re.S | re.M):
        yield match.group(1), [s.strip() for s in match.group(2).split(";") if s.strip()]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                             text, re.M):
        rows.append([int(v) for v in match.groups()])
    design = {"units": units, "die": die, "rows": rows, "components": [], "pins": [], "net_layers": set(),
              "special_layers": set()}
    for name, statements in sections(text):
        for statement in statements:
            if not statement.startswith("-"):
                continue
            if name == "COMPONENTS":
                words = statement.split()
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
                design["components"].append({
                    "name": words[1], "master": words[2], "placed": place is not None,
                    "x": int(place.group(2)) if place else 0, "y": int(place.group(3)) if place else 0,
                    "orient": place.group(4) if place else None})
            elif name == "PINS":
                pin = {"name": statement.split()[1], "use": "SIGNAL", "ports": []}
                use = re.search(r"\+\s+USE\s+(\S+)", statement)
                if use:
                    pin["use"] = use.group(1)
                for port in re.split(r"\+\s+PORT", statement)[1:] or [statement]:
                    layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                        port)
                    place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
                    if not layers or not place:
                        raise SystemExit(f"FAIL: pin {pin['name']} has no layer or place in the DEF")
                    if place.group(4) != "N":
                        raise SystemExit(f"FAIL: pin {pin['name']} is turned ({place.group(4)}), which this check does not read")
                    x, y = int(place.group(2)), int(place.group(3))
                    for layer in layers:
                        box = [int(v) for v in layer[1:]]
                        pin["ports"].append({"layer": layer[0],
                                             "box": [(x + box[0]) / units, (y + box[1]) / units,
                                                     (x + box[2]) / units, (y + box[3]) / units]})
                design["pins"].append(pin)
            elif name == "NETS":
                design["net_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
            elif name == "SPECIALNETS":
                design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="the floorplan stage's record of its settings")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    print(f"reading {args.def_file}")
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    settings = json.load(open(args.floorplan))
    units = design["units"]
    checker = Checker()

    # Die and core
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0
    die_area = die_width * die_height
    if not design["rows"]:
        raise SystemExit("FAIL: the DEF has no rows")
    margin_x = settings["margin_x_um"]
    margin_y = settings["margin_y_um"]
    core = [die_x0 + margin_x, die_y0 + margin_y, die_x1 - margin_x, die_y1 - margin_y]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    checker.check(die_area <= DIE_LIMIT_UM2, f"die {die_width:.2f} x {die_height:.2f} um = {die_area:.0f} um2, "
                  f"limit {DIE_LIMIT_UM2:.0f} um2")
    aspect = die_width / die_height
    checker.check(abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE,
                  f"die aspect {aspect:.4f}:1, target {ASPECT}:1 within {100 * ASPECT_TOLERANCE:.1f}%")

    # Cells and macros
    macros = []
    cell_area = 0.0
    cells = []
    for component in design["components"]:
        master = sizes.get(component["master"])
        if master is None:
            raise SystemExit(f"FAIL: no LEF size for {component['master']}")
        if not component["placed"]:
            checker.check(False, f"{component['name']} is not placed")
            continue
        x, y = component["x"] / units, component["y"] / units
        if component["orient"] in ("N", "S", "FN", "FS"):
            width, height = master["w"], master["h"]
        else:
            width, height = master["h"], master["w"]
        box = [x, y, x + width, y + height]
        if master["block"]:
            macros.append({"name": component["name"], "box": box, "orient": component["orient"],
                           "raw": (component["x"], component["y"])})
        else:
            cell_area += width * height
            cells.append(box)
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    checker.check(len(macros) == 21, f"{len(macros)} macros, 21 expected")

    # Utilization: planned from the first synthesis, and as placed
    checker.check(float(settings["core_utilization_pct"]) == TARGET_UTILIZATION,
                  f"flow's target utilization {settings['core_utilization_pct']}%, specification {TARGET_UTILIZATION}%")
    planned = 100.0 * settings["frozen_area_um2"] / core_area
    checker.check(abs(planned - TARGET_UTILIZATION) <= PLANNED_TOLERANCE,
                  f"utilization at the frozen design's area {planned:.2f}% "
                  f"({settings['frozen_area_um2'] / 1e6:.3f} mm2 of cells and macros), "
                  f"{TARGET_UTILIZATION}% within {PLANNED_TOLERANCE} point")
    placed = 100.0 * (cell_area + macro_area) / core_area
    checker.check(placed <= TARGET_UTILIZATION + PLANNED_TOLERANCE,
                  f"placed utilization {placed:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2), "
                  f"at most {TARGET_UTILIZATION + PLANNED_TOLERANCE}% before the tree and later repairs")
    growth = cell_area / settings["synth_cell_area_um2"]
    print(f"INFO cell area grew {100 * (growth - 1):.1f}% from the first synthesis to placement")

    # Macros: orientation, grid, keep-outs
    grid = round(MANUFACTURING_GRID * units)
    for macro in macros:
        checker.check(macro["orient"] in MACRO_ORIENTS,
                      f"{macro['name']} orientation {MACRO_ORIENTS.get(macro['orient'], macro['orient'])}")
        on_grid = macro["raw"][0] % grid == 0 and macro["raw"][1] % grid == 0
        inside = (macro["box"][0] >= core[0] - 1e-6 and macro["box"][1] >= core[1] - 1e-6
                  and macro["box"][2] <= core[2] + 1e-6 and macro["box"][3] <= core[3] + 1e-6)
        checker.check(on_grid and inside, f"{macro['name']} on the {MANUFACTURING_GRID} um grid inside the core")
    least_gap = None
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            dx = max(b["box"][0] - a["box"][2], a["box"][0] - b["box"][2], 0.0)
            dy = max(b["box"][1] - a["box"][3], a["box"][1] - b["box"][3], 0.0)
            gap = (dx * dx + dy * dy) ** 0.5
            if least_gap is None or gap < least_gap[0]:
                least_gap = (gap, a["name"], b["name"])
            if gap < MIN_MACRO_GAP:
                checker.check(False, f"{a['name']} and {b['name']} are {gap:.3f} um apart, "
                              f"at least {MIN_MACRO_GAP} um needed")
    if least_gap:
        checker.check(least_gap[0] >= MIN_MACRO_GAP,
                      f"least gap between macros {least_gap[0]:.3f} um ({least_gap[1]}, {least_gap[2]})")

    # Pins by side
    def side(box):
        edges = {"west": box[0] - die_x0, "east": die_x1 - box[2], "south": box[1] - die_y0, "north": die_y1 - box[3]}
        edge = min(edges, key=edges.get)
        return edge if edges[edge] < 1e-3 else "inside"

    wrong = []
    adc_order = []
    supply = {}
    for pin in design["pins"]:
        name = pin["name"]
        for port in pin["ports"]:
            where = side(port["box"])
            if pin["use"] in ("POWER", "GROUND"):
                supply.setdefault(name, []).append((where, port["layer"], port["box"]))
                if where not in ("north", "south") or port["layer"] != SUPPLY_PIN_LAYER:
                    wrong.append(f"{name} {where} {port['layer']}")
                continue
            if name.startswith("adc_"):
                expected = "west"
            elif name.startswith("evt_"):
                expected = "east"
            else:
                expected = "north"
            if where != expected or port["layer"] not in SIGNAL_LAYERS:
                wrong.append(f"{name} {where} {port['layer']}, {expected} expected")
            match = re.fullmatch(r"adc_data\[(\d+)\]", name)
            if match:
                adc_order.append((int(match.group(1)), (port["box"][1] + port["box"][3]) / 2))
    for text in wrong[:20]:
        print(f"  wrong side or layer: {text}")
    checker.check(not wrong, f"{sum(len(p['ports']) for p in design['pins'])} pin shapes on their sides "
                  f"({len(wrong)} misplaced)")
    adc_order.sort()
    rising = all(a[1] < b[1] for a, b in zip(adc_order, adc_order[1:]))
    checker.check(len(adc_order) == 192 and rising, f"{len(adc_order)} ADC bits in channel order, channel 0 south")
    for name in ("VDD", "VSS"):
        taps = supply.get(name, [])
        north = sum(1 for t in taps if t[0] == "north")
        south = sum(1 for t in taps if t[0] == "south")
        checker.check(north == 3 and south == 3, f"{name}: {north} taps north and {south} south on {SUPPLY_PIN_LAYER}")

    # Routing layers
    checker.check(settings["signal_layers"] == SIGNAL_LAYERS, f"flow's signal layers {settings['signal_layers']}")
    stray = sorted(design["net_layers"] - set(SIGNAL_LAYERS))
    checker.check(not stray, f"signal wires on {sorted(design['net_layers']) or 'no layer yet'}")
    checker.check("TopMetal2" not in design["special_layers"],
                  f"supply wires on {sorted(design['special_layers'])}, TopMetal2 left to the chip")

    # Local density in the engine channels: between the lower and upper macro row of each bin
    rows_by_y = {}
    for macro in macros:
        rows_by_y.setdefault(round(macro["box"][1], 3), []).append(macro)
    row_ys = sorted(rows_by_y)
    channels = []
    for lower, upper in zip(row_ys, row_ys[1:]):
        low_row, up_row = rows_by_y[lower], rows_by_y[upper]
        if all(m["orient"] == "FS" for m in low_row) and all(m["orient"] == "N" for m in up_row):
            top_of_lower = max(m["box"][3] for m in low_row)
            west = min(m["box"][0] for m in low_row + up_row)
            east = max(m["box"][2] for m in low_row + up_row)
            channels.append([west, top_of_lower, east, upper])
    checker.check(len(channels) == 4, f"{len(channels)} engine channels found between facing macro rows, 4 expected")
    halo = settings["macro_halo_um"]
    blocked = [[m["box"][0] - halo, m["box"][1] - halo, m["box"][2] + halo, m["box"][3] + halo] for m in macros]

    def overlap(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

    print(f"INFO density bins of {DENSITY_BIN_UM:.0f} x {DENSITY_BIN_UM:.0f} um (the channel's last bin takes the rest), "
          f"cell area over area free of macros and halos")
    for index, channel in enumerate(channels):
        xs = [channel[0] + DENSITY_BIN_UM * k for k in range(int((channel[2] - channel[0]) // DENSITY_BIN_UM))] + [channel[2]]
        ys = [channel[1] + DENSITY_BIN_UM * k for k in range(int((channel[3] - channel[1]) // DENSITY_BIN_UM))] + [channel[3]]
        if len(xs) > 2 and xs[-1] - xs[-2] < DENSITY_BIN_UM / 2:
            xs.pop(-2)
        if len(ys) > 2 and ys[-1] - ys[-2] < DENSITY_BIN_UM / 2:
            ys.pop(-2)
        worst = (0.0, None)
        total_cells = total_free = 0.0
        for x0, x1 in zip(xs, xs[1:]):
            for y0, y1 in zip(ys, ys[1:]):
                bin_box = [x0, y0, x1, y1]
                free = (x1 - x0) * (y1 - y0) - sum(overlap(bin_box, b) for b in blocked)
                used = sum(overlap(bin_box, c) for c in cells
                           if c[2] > x0 and c[0] < x1 and c[3] > y0 and c[1] < y1)
                total_cells += used
                total_free += max(free, 0.0)
                if free > 0.25 * (x1 - x0) * (y1 - y0):
                    density = 100.0 * used / free
                    if density > worst[0]:
                        worst = (density, (x0, y0))
        mean = 100.0 * total_cells / total_free if total_free else 0.0
        where = f" at ({worst[1][0]:.0f}, {worst[1][1]:.0f})" if worst[1] else ""
        checker.check(worst[0] <= MAX_LOCAL_DENSITY,
                      f"bin {index} channel {channel[1]:.0f} to {channel[3]:.0f} um: mean {mean:.1f}%, "
                      f"densest bin {worst[0]:.1f}%{where}, at most {MAX_LOCAL_DENSITY}%")

    if checker.failures:
        print(f"FLOORPLAN CHECK FAILED: {checker.failures} failures")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
