#!/usr/bin/env python3
"""Cells of a layout by the step that added them."""

import argparse
import collections
import re
import sys

from check_floorplan import read_lef_sizes

KINDS = [
    ("fill", re.compile(r"^(FILLER_|FILL_|PHY_)"), re.compile(r"^sg13g2_(fill|decap)_")),
    ("antenna diodes", re.compile(r"^ANTENNA"), re.compile(r"^sg13g2_antenna")),
    ("tie cells", None, re.compile(r"^sg13g2_tie(hi|lo)$")),
    ("lockup latches", re.compile(r"^scan_lockup_\d+_\d+$"), None),
    ("scan output gates", re.compile(r"^scan_out_gate_"), None),
    ("hold buffers", re.compile(r"^hold\d+$"), None),
    ("clock tree", re.compile(r"^(clkbuf_|clkload|delaybuf_|clk_reg_balance|tck_balance|sram_clock_root|cts)"), None),
    ("port buffers", re.compile(r"^(input\d+|output\d+|port_buffer)"), None),
    ("repair buffers", re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew|fanout|gate_\d|sizeup)"), None),
]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth-cells", type=int, required=True, help="cells of the synthesized netlist, macros left out")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the area of each kind")
    args = parser.parse_args()

    print(f"cells: reading {args.def_file}")
    sizes = read_lef_sizes(args.lef)
    counts = collections.Counter()
    areas = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    inside = False
    with open(args.def_file) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master = match.group(1), match.group(2)
            if master.startswith("RM_IHPSG13"):
                continue
            kind = "synthesis and scan"
            for label, name_pattern, master_pattern in KINDS:
                if (name_pattern and name_pattern.match(name)) or (master_pattern and master_pattern.match(master)):
                    kind = label
                    break
            if master not in sizes:
                print(f"cells: FAIL no LEF size for {master}")
                return 1
            counts[kind] += 1
            areas[kind] += sizes[master]["w"] * sizes[master]["h"]
            masters[kind][master] += 1
    if not counts:
        print("cells: FAIL the DEF has no components")
        return 1

    placed = sum(count for kind, count in counts.items() if kind != "fill")
    added = placed - args.synth_cells
    print(f"cells: {args.synth_cells} at synthesis, {placed} in the layout without fill, {added:+d}")
    placed_area = sum(area for kind, area in areas.items() if kind != "fill")
    print(f"{'kind':<20} {'cells':>8} {'area_um2':>11}  most used")
    for kind, count in counts.most_common():
        top = ", ".join(f"{master} {number}" for master, number in masters[kind].most_common(3))
        print(f"{kind:<20} {count:>8} {areas[kind]:>11.0f}  {top}")
    print(f"FIGURE layout_cells {placed}")
    print(f"FIGURE layout_cell_area_um2 {placed_area:.0f}")
    print(f"FIGURE layout_added_cells {added}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
