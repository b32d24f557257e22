#!/usr/bin/env python3
"""Spare groups of a layout: kinds, counts and reach."""

import argparse
import re
import sys

import numpy

from check_flow import listed, read_pending
from check_floorplan import read_def, read_lef_sizes

# Cells of every group, and the half perimeter in um within which every
# logic cell must have a group
GROUP_KINDS = {"inv_1": 2, "nand2_1": 2, "nor2_1": 2, "a21oi_1": 1, "o21ai_1": 1, "mux2_1": 1,
               "xor2_1": 1, "buf_2": 1, "dlygate4sd3_1": 1, "slgcp_1": 1, "sdfrbpq_1": 1}
REACH_UM = 250.0
# Key of signoff/pending under which a reach miss is reported, not failed
PENDING_KEY = "spare_reach"
SPARE_NAME = re.compile(r"^spare_(\d+)_(?:(tie)_(\d+|high)|(.+)_\d+)$")
NOT_LOGIC = re.compile(r"^sg13g2_(fill|decap)_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--west-um", type=float, default=760.08, help="x where the macro field starts")
    parser.add_argument("--east-um", type=float, default=3002.88, help="x where the macro field ends")
    parser.add_argument("--pending", help="open items; a reach miss is reported, not failed, where it lists "
                        + PENDING_KEY)
    args = parser.parse_args()

    print(f"spares: reading {args.def_file}")
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    groups = {}
    logic = []
    failures = 0
    for component in design["components"]:
        master = component["master"]
        if master not in sizes:
            print(f"spares: FAIL no LEF size for {master}")
            return 1
        if not component["placed"]:
            print(f"spares: FAIL {component['name']} is not placed")
            return 1
        size = sizes[master]
        centre = (component["x"] / units + size["w"] / 2, component["y"] / units + size["h"] / 2)
        match = SPARE_NAME.match(component["name"])
        if match:
            group = groups.setdefault(int(match.group(1)), {"cells": [], "kinds": {}, "area": 0.0})
            kind = match.group(4) or ("tiehi" if match.group(3) == "high" else "tielo")
            if master != f"sg13g2_{kind}":
                print(f"spares: FAIL {component['name']} is a {master}")
                failures += 1
            group["cells"].append(centre)
            group["kinds"][kind] = group["kinds"].get(kind, 0) + 1
            group["area"] += size["w"] * size["h"]
        elif not size["block"] and not NOT_LOGIC.match(master):
            logic.append(centre)

    if not groups:
        print("spares: FAIL the layout has no spare groups")
        return 1
    if not logic:
        print("spares: FAIL the layout has no logic cells")
        return 1

    # Check each group's kinds
    area = 0.0
    regions = {"west": 0, "macro field": 0, "east": 0}
    centres = []
    for number, group in sorted(groups.items()):
        for kind, count in GROUP_KINDS.items():
            if group["kinds"].get(kind, 0) != count:
                print(f"spares: FAIL group {number} holds {group['kinds'].get(kind, 0)} {kind}, not {count}")
                failures += 1
        extra = set(group["kinds"]) - set(GROUP_KINDS) - {"tielo", "tiehi"}
        if extra:
            print(f"spares: FAIL group {number} holds cells of no spare kind: {' '.join(sorted(extra))}")
            failures += 1
        if not group["kinds"].get("tielo") or group["kinds"].get("tiehi") != 1:
            print(f"spares: FAIL group {number} lacks its tie cells")
            failures += 1
        x = sum(cell[0] for cell in group["cells"]) / len(group["cells"])
        y = sum(cell[1] for cell in group["cells"]) / len(group["cells"])
        spread = max(abs(cell[0] - x) + abs(cell[1] - y) for cell in group["cells"])
        if spread > 80.0:
            print(f"spares: FAIL group {number} is spread over {spread:.0f} um")
            failures += 1
        centres.append((x, y))
        area += group["area"]
        regions["west" if x < args.west_um else "east" if x > args.east_um else "macro field"] += 1

    # Find each logic cell's nearest group
    cells = numpy.array(logic)
    points = numpy.array(centres)
    nearest = numpy.full(len(cells), numpy.inf)
    for x, y in points:
        nearest = numpy.minimum(nearest, numpy.abs(cells[:, 0] - x) + numpy.abs(cells[:, 1] - y))
    worst = int(numpy.argmax(nearest))
    beyond = int(numpy.count_nonzero(nearest > REACH_UM))

    print(f"spares: {len(groups)} groups, {area:.0f} um2; west {regions['west']}, "
          f"macro field {regions['macro field']}, east {regions['east']}")
    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_area_um2 {area:.0f}")
    print(f"FIGURE spare_reach_um {nearest[worst]:.1f}")
    print(f"spares: farthest logic cell {nearest[worst]:.1f} um from a group, at "
          f"({cells[worst][0]:.1f}, {cells[worst][1]:.1f}) um; {len(cells)} logic cells")
    reach_open = False
    if beyond:
        try:
            reach_open = bool(args.pending) and listed(read_pending(args.pending), PENDING_KEY)
        except OSError as error:
            print(f"spares: FAIL {error}")
            return 1
        if reach_open:
            print(f"spares: OPEN {beyond} logic cells stand over {REACH_UM:.0f} um from every group "
                  f"(listed as pending, {args.pending})")
        else:
            print(f"spares: FAIL {beyond} logic cells stand over {REACH_UM:.0f} um from every group")
            failures += 1
    if failures:
        print(f"spares: FAIL {failures} faults")
        return 1
    if reach_open:
        print("spares: PASS every group complete; the reach is open, as listed")
        return 0
    print(f"spares: PASS every group complete, every logic cell within {REACH_UM:.0f} um of one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
