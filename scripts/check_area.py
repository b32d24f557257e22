#!/usr/bin/env python3
"""Hold-buffer share of the cell area and core utilization of a layout."""

import argparse
import json
import re
import sys

from check_floorplan import read_def, read_lef_sizes

HOLD_SHARE_LIMIT_PCT = 2.0
# Target utilization of the specification: the final layout lands within half
# a point of it, neither over nor under
UTILIZATION_TARGET_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 0.5
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^sg13g2_dlygate")
FILL_MASTER = re.compile(r"^sg13g2_(fill|decap)_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", choices=["hold", "utilization"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="the floorplan stage's record of its settings")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    print(f"area: reading {args.def_file}")
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    settings = json.load(open(args.floorplan))
    if not design["components"]:
        print("area: FAIL the DEF has no components")
        return 1

    cell_area = macro_area = hold_area = 0.0
    hold_count = 0
    for component in design["components"]:
        master = component["master"]
        if master not in sizes:
            print(f"area: FAIL no LEF size for {master}")
            return 1
        area = sizes[master]["w"] * sizes[master]["h"]
        if sizes[master]["block"]:
            macro_area += area
        elif not FILL_MASTER.match(master):
            cell_area += area
            # a spare delay cell is no hold buffer until a fix uses it
            spare = component["name"].startswith("spare_")
            if not spare and (HOLD_NAME.match(component["name"]) or HOLD_MASTER.match(master)):
                hold_area += area
                hold_count += 1

    if args.check == "hold":
        share = 100.0 * hold_area / cell_area
        print(f"area: {hold_count} hold buffers, {hold_area:.0f} um2 of {cell_area:.0f} um2 of cells")
        print(f"FIGURE hold_buffer_share_pct {share:.3f}")
        if share > HOLD_SHARE_LIMIT_PCT:
            print(f"area: FAIL hold_buffer_share {share:.2f}% over {HOLD_SHARE_LIMIT_PCT}%")
            return 1
        print(f"area: PASS hold buffers {share:.2f}% of the cell area (limit {HOLD_SHARE_LIMIT_PCT}%)")
        return 0

    core_area = settings["core_width_um"] * settings["core_height_um"]
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"area: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2")
    print(f"FIGURE core_utilization_pct {utilization:.2f}")
    low = UTILIZATION_TARGET_PCT - UTILIZATION_TOLERANCE_PCT
    high = UTILIZATION_TARGET_PCT + UTILIZATION_TOLERANCE_PCT
    if utilization > high:
        print(f"area: FAIL core_utilization {utilization:.2f}% over {high}%")
        return 1
    if utilization < low:
        print(f"area: FAIL core_utilization {utilization:.2f}% under {low}%")
        return 1
    print(f"area: PASS core utilization {utilization:.2f}% (band {low}% to {high}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
