#!/usr/bin/env python3
"""Picture of a placed or routed layout: macros, and cells coloured by unit."""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def, read_lef_sizes  # noqa: E402

# Units by instance name, first match wins, with the colour of each
UNITS = [
    ("engines and tables", re.compile(r"^g_bin"), 0xd62728),
    ("front ends and event builder", re.compile(r"^(g_chan|u_evt_build|u_adc_rx)"), 0x2ca02c),
    ("formatter", re.compile(r"^u_evt_fmt"), 0x17becf),
    ("search, settings and test", re.compile(r"^(u_pos_seq|u_csr|u_reg_|u_jtag|u_mbist|u_core_reset|u_datapath)"), 0xbcbd22),
]
OTHER_COLOUR = 0xc8c8c8
DECAP_COLOUR = 0x7f7f7f
MACRO_COLOUR = 0xff7f0e
SKIP = re.compile(r"^sg13g2_fill_")
DECAP = re.compile(r"^sg13g2_decap_")
SPARE = re.compile(r"^spare_")
SPARE_COLOUR = 0x000000
# Spare cells are drawn this much larger on each side, so that their groups
# show at the picture's scale
SPARE_PAD_UM = 6.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    print(f"picture: reading {args.def_file}", flush=True)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    units = design["units"]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {}
    colours = {}
    for index, (name, colour) in enumerate([("die", 0x404040), ("other cells", OTHER_COLOUR), ("decap", DECAP_COLOUR)]
                                           + [(unit, colour) for unit, _, colour in UNITS]
                                           + [("macros", MACRO_COLOUR), ("spare cells", SPARE_COLOUR)]):
        layers[name] = layout.layer(index + 1, 0)
        colours[name] = colour

    x0, y0, x1, y1 = (round(value * units) for value in design["die"])
    top.shapes(layers["die"]).insert(db.Box(x0, y0, x1, y1))
    counts = {}
    for component in design["components"]:
        master = component["master"]
        if SKIP.match(master) or not component["placed"]:
            continue
        if master not in sizes:
            print(f"picture: no LEF size for {master}", file=sys.stderr)
            return 1
        width = round(sizes[master]["w"] * units)
        height = round(sizes[master]["h"] * units)
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        pad = 0
        if sizes[master]["block"]:
            group = "macros"
        elif SPARE.match(component["name"]):
            group = "spare cells"
            pad = round(SPARE_PAD_UM * units)
        elif DECAP.match(master):
            group = "decap"
        else:
            name = component["name"].replace("\\", "")
            group = next((unit for unit, pattern, _ in UNITS if pattern.match(name)), "other cells")
        counts[group] = counts.get(group, 0) + 1
        top.shapes(layers[group]).insert(db.Box(component["x"] - pad, component["y"] - pad,
                                                component["x"] + width + pad, component["y"] + height + pad))
    for group, count in sorted(counts.items()):
        print(f"picture: {count} {group}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name in ["die", "other cells", "decap"] + [unit for unit, _, _ in UNITS] + ["macros", "spare cells"]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = round(args.width * (y1 - y0) / (x1 - x0))
    view.save_image(args.out, args.width, height)
    print(f"picture: wrote {args.out}, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
