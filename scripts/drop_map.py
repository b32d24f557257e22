#!/usr/bin/env python3
"""Static drop report and drop maps of the supply rails."""

import argparse
import os
import struct
import sys
import zlib

import numpy

from check_handoff import DESIGN, SUPPLY_PINS, Failed, block_macro

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
# Viridis-like ramp from no drop to the worst
RAMP = numpy.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], dtype=float)
NO_DATA = (48, 48, 48)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
# 5 x 7 glyphs, one hex byte a row, top row first
FONT = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "A": "0e1111111f1111", "B": "1e11111e11111e",
    "C": "0e11101010110e", "D": "1c12111111121c", "E": "1f10101e10101f", "F": "1f10101e101010",
    "G": "0e11101711110f", "H": "1111111f111111", "I": "0e04040404040e", "J": "0702020202120c",
    "K": "11121418141211", "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111",
    "O": "0e11111111110e", "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211",
    "S": "0f10100e01011e", "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04",
    "W": "1111111515150a", "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f",
    ".": "00000000000c0c", ",": "000000000c0408", "%": "18190204081303", "(": "02040808080402",
    ")": "08040202020408", "-": "0000001f000000", ":": "000c0c000c0c00", "/": "00010204081000",
    "_": "0000000000001f", " ": "00000000000000",
}


def read_voltages(path):
    print(f"drop map: reading {path}")
    names, xs, ys, volts = [], [], [], []
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split(",")
            if header != COLUMNS:
                raise Failed(f"{path} has columns {header}, not {COLUMNS}")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split(",")
                if len(fields) < len(COLUMNS):
                    raise Failed(f"{path} line {number} has {len(fields)} fields")
                try:
                    xs.append(float(fields[-3]))
                    ys.append(float(fields[-2]))
                    volts.append(float(fields[-1]))
                except ValueError:
                    raise Failed(f"{path} line {number} does not parse: {line.strip()}")
                names.append(",".join(fields[:-5]))
    except OSError as error:
        raise Failed(f"no drop file {path}: {error.strerror}")
    if not volts:
        raise Failed(f"{path} holds no voltages")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def ramp(values):
    position = numpy.clip(values, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.minimum(position.astype(int), len(RAMP) - 2)
    share = (position - low)[..., None]
    return (RAMP[low] * (1 - share) + RAMP[low + 1] * share).astype(numpy.uint8)


def draw_text(image, text, left, top, size=2):
    for index, char in enumerate(text.upper()):
        rows = bytes.fromhex(FONT.get(char, FONT[" "]))
        for row, bits in enumerate(rows):
            for column in range(5):
                if bits & (0x10 >> column):
                    y = top + row * size
                    x = left + (index * 6 + column) * size
                    image[y:y + size, x:x + size] = INK


def write_png(path, image):
    height, width, _ = image.shape
    rows = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), image.reshape(height, width * 3)], axis=1)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        out.write(chunk(b"IEND", b""))


def draw_map(path, rail, drop_mv, xs, ys, size_um, taps, supply, columns, scale):
    width_um, height_um = size_um
    bin_um = width_um / columns
    rows = int(numpy.ceil(height_um / bin_um))
    column = numpy.clip((xs / bin_um).astype(int), 0, columns - 1)
    row = numpy.clip(((height_um - ys) / bin_um).astype(int), 0, rows - 1)

    # Take the worst drop in each bin
    worst = numpy.full((rows, columns), -1.0)
    numpy.maximum.at(worst, (row, column), drop_mv)

    # Fill a lone empty bin among cells from its neighbours; macros stay empty
    padded = numpy.pad(worst, 1, constant_values=-1.0)
    neighbours = numpy.stack([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                              for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dy or dx])
    lone = (worst < 0) & ((neighbours >= 0).sum(axis=0) >= 5)
    worst[lone] = neighbours.max(axis=0)[lone]
    top_mv = max(float(drop_mv.max()), 1e-6)
    field = ramp(worst / top_mv)
    field[worst < 0] = NO_DATA
    field = field.repeat(scale, axis=0).repeat(scale, axis=1)

    # Lay out title, map and scale bar
    margin, title_height, legend_width = 20, 60, 150
    map_height, map_width = field.shape[:2]
    image = numpy.full((title_height + map_height + 2 * margin, map_width + legend_width + 2 * margin, 3),
                       BACKGROUND, numpy.uint8)
    image[title_height + margin:title_height + margin + map_height, margin:margin + map_width] = field
    draw_text(image, f"{DESIGN} {rail} static drop", margin, 10)
    draw_text(image, f"worst {top_mv:.1f} mV, {100 * top_mv / 1000 / supply:.2f} % of {supply:.2f} V, "
                     f"{bin_um:.1f} um bins, taps boxed", margin, 32)

    # Box each tap of the rail
    pixel_um = bin_um / scale
    for x1, y1, x2, y2 in taps:
        left = margin + int(x1 / pixel_um) - 4
        right = margin + int(x2 / pixel_um) + 4
        top = title_height + margin + int((height_um - y2) / pixel_um) - 4
        bottom = title_height + margin + int((height_um - y1) / pixel_um) + 4
        top, bottom = max(top, title_height + margin), min(bottom, title_height + margin + map_height - 1)
        left, right = max(left, margin), min(right, margin + map_width - 1)
        for edge in (image[top:top + 2, left:right + 1], image[bottom - 1:bottom + 1, left:right + 1],
                     image[top:bottom + 1, left:left + 2], image[top:bottom + 1, right - 1:right + 1]):
            edge[:] = (255, 255, 255)

    # Scale bar in mV, worst at the top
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
    print(f"drop map: wrote {path}, {image.shape[1]} x {image.shape[0]} pixels")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder of the sign-off drop run's NET.voltage.csv files")
    parser.add_argument("--lef", required=True, help="the block's abstract, for its outline and taps")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage, V")
    parser.add_argument("--out", required=True)
    parser.add_argument("--columns", type=int, default=400, help="bins across the die")
    parser.add_argument("--scale", type=int, default=3, help="pixels a bin")
    args = parser.parse_args()

    try:
        macro = block_macro(args.lef)
        if not macro["size"]:
            raise Failed(f"{args.lef} gives no size")
        os.makedirs(args.out, exist_ok=True)
        lines = [f"Static drop of {DESIGN}, from {os.path.realpath(args.ir)}, supply {args.supply:.2f} V", "",
                 f"{'rail':5} {'points':>8} {'worst_mV':>9} {'worst_%':>8} {'mean_mV':>8} {'p99_mV':>8}  worst at"]
        for rail, use in SUPPLY_PINS.items():
            names, xs, ys, volts = read_voltages(os.path.join(args.ir, f"{rail}.voltage.csv"))
            drop_v = args.supply - volts if use == "POWER" else volts
            if drop_v.min() < -1e-6:
                raise Failed(f"{rail} stands {-drop_v.min():.4f} V beyond its supply: "
                             f"is the supply {args.supply} V right?")
            drop_mv = 1000.0 * drop_v
            worst = int(drop_mv.argmax())
            lines.append(f"{rail:5} {len(drop_mv):8d} {drop_mv[worst]:9.2f} {100 * drop_v[worst] / args.supply:8.3f} "
                         f"{drop_mv.mean():8.2f} {numpy.percentile(drop_mv, 99):8.2f}  "
                         f"{names[worst]} ({xs[worst]:.2f}, {ys[worst]:.2f}) um")
            print(f"drop map: {rail} worst {drop_mv[worst]:.2f} mV ({100 * drop_v[worst] / args.supply:.3f}%) "
                  f"at {names[worst]}")
            taps = [shape[1:] for port in macro["pins"][rail]["ports"] for shape in port]
            draw_map(os.path.join(args.out, f"{rail}_drop.png"), rail, drop_mv, xs, ys, macro["size"], taps,
                     args.supply, args.columns, args.scale)
        report = os.path.join(args.out, "drop_report.txt")
        with open(report, "w") as out:
            out.write("\n".join(lines) + "\n")
        print(f"drop map: wrote {report}")
    except Failed as error:
        print(f"drop map: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
