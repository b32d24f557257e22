#!/usr/bin/env python3
"""Pin table of a placed block."""

import argparse
import re
import sys

SIDES = ["west", "north", "east", "south"]
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
# Orientations as DEF names them, each a map of a pin shape's corner
ORIENTS = {"N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y),
           "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
           "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x)}


class Failed(Exception):
    pass


def read_header(path):
    print(f"pin table: reading {path}")
    lines = []
    try:
        with open(path) as layout:
            for line in layout:
                lines.append(line)
                if line.startswith("END PINS"):
                    break
    except OSError as error:
        raise Failed(f"can't read {path}: {error.strerror}")
    return "".join(lines)


def parse_pins(text, path):
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not design:
        raise Failed(f"{path} has no DESIGN statement")
    if not units:
        raise Failed(f"{path} has no UNITS DISTANCE MICRONS statement")
    if not die:
        raise Failed(f"{path} has no rectangular DIEAREA")
    if not section:
        raise Failed(f"{path} has no PINS section")

    # Read each pin statement into its ports, each port a placement and its shapes
    pins = []
    for statement in section.group(2).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise Failed(f"unparsed pin statement in {path}: {statement.strip()[:80]}")
        pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
        port = None
        at = 2
        while at < len(tokens):
            word = tokens[at]
            if word == "PORT" or (word in ("LAYER", "FIXED", "PLACED", "COVER") and port is None):
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
            if word == "DIRECTION":
                pin["direction"] = tokens[at + 1]
                at += 2
                continue
            if word == "USE":
                pin["use"] = tokens[at + 1]
                at += 2
                continue
            if word == "LAYER":
                opening = tokens.index("(", at) if "(" in tokens[at:] else len(tokens)
                if opening + 7 > len(tokens):
                    raise Failed(f"pin {pin['name']} in {path} has a LAYER without its rectangle")
                try:
                    numbers = [int(tokens[opening + 1]), int(tokens[opening + 2]),
                               int(tokens[opening + 5]), int(tokens[opening + 6])]
                except ValueError:
                    raise Failed(f"pin {pin['name']} in {path} has an unparsed rectangle")
                port["shapes"].append((tokens[at + 1], *numbers))
                at = opening + 7
                continue
            if word in ("FIXED", "PLACED", "COVER"):
                try:
                    port["at"] = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
                except (IndexError, ValueError):
                    raise Failed(f"pin {pin['name']} in {path} has an unparsed placement")
                at += 6
                continue
            if word in ("POLYGON", "VIA"):
                raise Failed(f"pin {pin['name']} in {path} has a {word}, which this script does not read")
            at += 1
        pins.append(pin)

    if not pins:
        raise Failed(f"{path} has a PINS section with no pins")
    if len(pins) != int(section.group(1)):
        raise Failed(f"{path} declares {section.group(1)} pins and lists {len(pins)}")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    return design.group(1), box, scale, pins


# Give each pin shape its side, its width along that side and its depth into the die
def place_shapes(box, scale, pins, path):
    west, south, east, north = box
    rows = []
    for pin in pins:
        if pin["direction"] not in DIRECTIONS:
            raise Failed(f"pin {pin['name']} in {path} has direction {pin['direction']}")
        if not pin["ports"]:
            raise Failed(f"pin {pin['name']} in {path} has no shape")
        for port in pin["ports"]:
            if port["at"] is None:
                raise Failed(f"pin {pin['name']} in {path} is not placed")
            if not port["shapes"]:
                raise Failed(f"pin {pin['name']} in {path} has a port without a shape")
            x, y, orient = port["at"]
            if orient not in ORIENTS:
                raise Failed(f"pin {pin['name']} in {path} has orientation {orient}")
            for layer, x1, y1, x2, y2 in port["shapes"]:
                corners = [ORIENTS[orient](x1, y1), ORIENTS[orient](x2, y2)]
                xs = sorted((x + corner[0]) / scale for corner in corners)
                ys = sorted((y + corner[1]) / scale for corner in corners)
                gaps = {"west": xs[0] - west, "east": east - xs[1], "south": ys[0] - south, "north": north - ys[1]}
                touching = [side for side in SIDES if abs(gaps[side]) < 0.5 / scale]
                if len(touching) != 1:
                    where = "no edge" if not touching else "the edges " + " and ".join(touching)
                    raise Failed(f"pin {pin['name']} in {path} touches {where} of the die")
                side = touching[0]
                across = xs[1] - xs[0]
                up = ys[1] - ys[0]
                rows.append({
                    "name": pin["name"],
                    "direction": DIRECTIONS[pin["direction"]],
                    "use": pin["use"].lower(),
                    "side": side,
                    "layer": layer,
                    "width": up if side in ("west", "east") else across,
                    "depth": across if side in ("west", "east") else up,
                    "x": (xs[0] + xs[1]) / 2.0,
                    "y": (ys[0] + ys[1]) / 2.0,
                })
    return rows


def table(header, body):
    widths = [max(len(cell) for cell in column) for column in zip(header, *body)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def along(row):
    return row["y"] if row["side"] in ("west", "east") else row["x"]


def side_summary(label, rows):
    layers = sorted({row["layer"] for row in rows})
    sizes = sorted({(round(row["width"], 3), round(row["depth"], 3)) for row in rows})
    return [
        label,
        str(len({row["name"] for row in rows})),
        str(len(rows)),
        ", ".join(layers),
        ", ".join(f"{width:.3f} x {depth:.3f}" for width, depth in sizes),
        f"{along(rows[0]):.3f}",
        f"{along(rows[-1]):.3f}",
    ]


def write_table(out_path, def_label, title, design, box, rows):
    rows = sorted(rows, key=lambda row: (SIDES.index(row["side"]), along(row), row["name"]))
    pins = len({row["name"] for row in rows})
    lines = [
        f".. Generated by scripts/pin_table.py from the routed DEF ({def_label}).",
        "   Run the script again after the layout changes instead of editing this file.",
        "",
        title,
        "=" * len(title),
        "",
        f"These are the pins of ``{design}`` as placed in its routed layout. The die spans",
        f"({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um. Each pin shape stands on one edge of the",
        "die. Its x and y are the centre of the shape, its width is its extent along the",
        "edge, and its depth is its extent into the die.",
        "",
        "Sides",
        "-----",
        "",
    ]

    # Summarize each side, signal pins and supply taps apart
    summary = []
    for side in SIDES:
        for supply in (False, True):
            on_side = [row for row in rows if row["side"] == side and (row["use"] != "signal") == supply]
            if on_side:
                summary.append(side_summary(side + (" (supply)" if supply else ""), on_side))
    lines += table(["Side", "Pins", "Shapes", "Layer", "Width x depth (um)", "First (um)", "Last (um)"], summary)
    lines += [
        "",
        "First and last give the centre of the outermost shapes along the edge, in y on",
        "the west and east edges and in x on the north and south edges.",
        "",
        "Pins",
        "----",
        "",
    ]

    body = []
    for row in rows:
        direction = row["direction"] if row["use"] == "signal" else f"{row['direction']}, {row['use']}"
        body.append([f"``{row['name']}``", direction, f"{row['width']:.3f}", row["side"], row["layer"],
                     f"{row['x']:.3f}", f"{row['y']:.3f}"])
    lines += table(["Pin", "Direction", "Width (um)", "Side", "Layer", "x (um)", "y (um)"], body)

    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pin table: {pins} pins, {len(rows)} shapes; "
          + ", ".join(f"{entry[0]} {entry[2]}" for entry in summary))
    print(f"pin table: wrote {out_path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    parser.add_argument("--title", help="document title (default: the DEF's design name)")
    args = parser.parse_args()

    try:
        design, box, scale, pins = parse_pins(read_header(args.def_file), args.def_file)
        rows = place_shapes(box, scale, pins, args.def_file)
        write_table(args.out, args.def_file, args.title or f"Pins of {design}", design, box, rows)
    except Failed as error:
        print(f"pin table: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
