#!/usr/bin/env python3
"""Layer densities of a layout against the kit's density rules."""

import argparse
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

KIT_RULES = "libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
DEFAULT_RULES = "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"

# Layer, its keys in the kit's rules (global minimum and maximum, window
# minimum and maximum) and the deck's rule names for the same four
LAYERS = [
    ("Activ", ("AFil_g", "AFil_g1", "AFil_g2", "AFil_g3"), ("AFil.g", "AFil.g1", "AFil.g2", "AFil.g3")),
    ("GatPoly", ("GFil_g", None, None, None), ("GFil.g", None, None, None)),
    ("Metal1", ("M1_j", "M1_k", "MFil_h", "MFil_k"), ("M1.j", "M1.k", "M1Fil.h", "M1Fil.k")),
    *[(f"Metal{n}", ("Mn_j", "Mn_k", "MFil_h", "MFil_k"), (f"M{n}.j", f"M{n}.k", f"M{n}Fil.h", f"M{n}Fil.k"))
      for n in range(2, 6)],
    ("TopMetal1", ("TM1_c", "TM1_d", None, None), ("TM1.c", "TM1.d", None, None)),
    ("TopMetal2", ("TM2_c", "TM2_d", None, None), ("TM2.c", "TM2.d", None, None)),
]
WINDOW_MINIMUMS = ("AFil_g2", "MFil_h")


def fail(message):
    print(f"density: FAIL {message}")
    sys.exit(1)


def kit_rules(kit):
    """The kit's rule values as its deck merges them: the technology's over the defaults."""
    rules = {}
    for name in (DEFAULT_RULES, KIT_RULES):
        path = os.path.join(kit, name)
        if not os.path.isfile(path):
            fail(f"no rule values {path}")
        rules.update(json.load(open(path)).get("drc_rules", {}))
    return rules


def write_rules(args):
    """Write the kit's rule values with every window minimum at 100%, so that the deck reports each window."""
    rules = kit_rules(args.kit)
    for key in WINDOW_MINIMUMS:
        if key not in rules:
            fail(f"the kit's rules have no {key}")
        rules[key] = 1.0
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        json.dump({"drc_rules": rules}, out, indent=1)
    print(f"density: wrote {args.out} with {', '.join(WINDOW_MINIMUMS)} at 100%")
    return 0


def read_log(path):
    """Return (chip area in um2, {layer: (density %, [limits from the log])})."""
    if not os.path.isfile(path):
        fail(f"no deck log {path}")
    text = open(path, encoding="utf-8", errors="replace").read()
    if not re.search(r"density table completed", text):
        fail(f"{path} does not reach the end of the density deck")
    area = re.search(r"Total Area\s*=\s*([\d.]+)", text)
    if not area:
        fail(f"{path} gives no total area")
    densities = {}
    for layer, percent, limits in re.findall(r":\s*(\w+)\s+Density %\s*=\s*([\d.]+)%\s*(\[[^\]]*\])?", text):
        densities[layer] = (float(percent), [float(value) for value in re.findall(r"([\d.]+)%", limits or "")])
    return float(area.group(1)), densities


def read_report(path, top):
    """Return {rule: [(ratio %, limit %, (x1, y1, x2, y2))]}; a global marker has no window."""
    if not os.path.isfile(path):
        fail(f"no deck report {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"{path} cannot be read: {error}")
    if root.findtext("top-cell") != top or root.find("items") is None:
        fail(f"{path} is no report on {top}")
    found = {}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        texts = " ".join(value.text or "" for value in item.iterfind("values/value"))
        ratio = re.search(r"ratio_percent\s*:\s*([\d.]+)", texts)
        limit = re.search(r"limit_percent\s*:\s*([\d.]+)", texts)
        box = re.search(r"window_bbox_um\s*:\s*\(([-\d.]+),([-\d.]+)\)\s*-\s*\(([-\d.]+),([-\d.]+)\)", texts)
        found.setdefault(rule, []).append((float(ratio.group(1)) if ratio else None,
                                           float(limit.group(1)) if limit else None,
                                           tuple(float(value) for value in box.groups()) if box else None))
    return found


def percent(value):
    return "" if value is None else f"{100 * value:.0f}"


def corner(window):
    return f"{window[2][0]:.0f},{window[2][1]:.0f}" if window else ""


def table(args):
    rules = kit_rules(args.kit)
    chip_area, densities = read_log(args.log)
    report = read_report(args.report, args.top)
    print(f"density: {args.log}, block area {chip_area:.0f} um2")

    rows = []
    short = []
    for layer, keys, names in LAYERS:
        if layer not in densities:
            fail(f"{args.log} gives no density for {layer}")
        density, logged = densities[layer]
        limits = [rules.get(key) if key else None for key in keys]
        if any(key and key not in rules for key in keys):
            fail(f"the kit's rules lack a limit of {layer}")
        expected = [100 * value for value in limits[:2] if value is not None]
        if [round(value, 2) for value in logged] != [round(value, 2) for value in expected]:
            fail(f"{args.log} checked {layer} against {logged}, not the kit's {expected}")

        # Every window, from the report of a run with the window minimum at 100%
        worst_low = worst_high = None
        if names[2]:
            windows = [entry for entry in report.get(names[2], []) if entry[2]]
            if not windows or any(entry[1] != 100.0 for entry in windows):
                fail(f"{args.report} does not list every {layer} window (run the deck on the rules that 'rules' writes)")
            worst_low = min(windows)
            worst_high = max(windows)

        low, high, window_low, window_high = limits
        verdict = []
        window_short = None
        if worst_low and worst_low[0] < 100 * window_low:
            window_short = (100 * window_low - worst_low[0], worst_low)
        if density < 100 * low or window_short:
            short.append((layer, max(0.0, (low - density / 100) * chip_area), max(0.0, 100 * low - density), window_short))
        if density < 100 * low:
            verdict.append(f"{names[0]} under by {100 * low - density:.2f} points")
        if high is not None and density > 100 * high:
            verdict.append(f"{names[1]} over by {density - 100 * high:.2f} points")
        if worst_low and worst_low[0] < 100 * window_low:
            below = sum(1 for entry in report[names[2]] if entry[2] and entry[0] < 100 * window_low)
            verdict.append(f"{names[2]} {below} windows under")
        if worst_high and worst_high[0] > 100 * window_high:
            above = sum(1 for entry in report[names[2]] if entry[2] and entry[0] > 100 * window_high)
            verdict.append(f"{names[3]} {above} windows over")
        rows.append((layer, density, f"{percent(low)} to {percent(high)}" if high is not None else f"{percent(low)} min",
                     worst_low, worst_high,
                     f"{percent(window_low)} to {percent(window_high)}" if window_low is not None else "",
                     "; ".join(verdict) or "met"))

    print(f"density: {'layer':10s} {'block %':>8s} {'rule %':>10s} {'window low %':>13s} {'from (um)':>14s} "
          f"{'window high %':>13s} {'from (um)':>14s} {'rule %':>9s}  verdict")
    for layer, density, rule, worst_low, worst_high, window_rule, verdict in rows:
        print(f"density: {layer:10s} {density:8.2f} {rule:>10s} "
              f"{(f'{worst_low[0]:.2f}' if worst_low else ''):>13s} {corner(worst_low):>14s} "
              f"{(f'{worst_high[0]:.2f}' if worst_high else ''):>13s} {corner(worst_high):>14s} {window_rule:>9s}  {verdict}")

    for layer, area, points, window_short in short:
        text = f"density: fill must add {area:.0f} um2 of {layer} ({points:.2f} points of the block area)"
        if window_short:
            text += f", and {window_short[0]:.2f} points in its worst window from {corner(window_short[1])} um"
        print(text)
    if not short:
        print("density: every layer meets its minimums")
    for layer, density, *_ in rows:
        print(f"FIGURE density_{layer.lower()}_pct {density:.2f}")
    return 0


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2")
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=kit, help="the kit's folder")
    steps = parser.add_subparsers(dest="step", required=True)
    rules = steps.add_parser("rules", help="write the rule values of a run that reports every window")
    rules.add_argument("--out", required=True)
    report = steps.add_parser("table", help="the density table of a run")
    report.add_argument("--log", required=True, help="the density deck's log")
    report.add_argument("--report", required=True, help="the density deck's marker database")
    report.add_argument("--top", default="irkutskel_dpp")
    args = parser.parse_args()
    return write_rules(args) if args.step == "rules" else table(args)


if __name__ == "__main__":
    sys.exit(main())
