#!/usr/bin/env python3
# Static IR drop map of one rail, from sign-off's ir/NET.voltage.csv
#   python3 tools/ir_map.py runs/ir_vdd.png [BEFORE/ir/VDD.voltage.csv] OUT/ir/VDD.voltage.csv \
#     --net VDD --def OUT/layout/final.def --config signoff/csum.toml
# Colour runs from blue (no drop) to red at the worst drop or the limit,
# whichever is larger, and the limit is marked on the bar.

import argparse
import csv
import os
import re
import struct
import tomllib
import zlib

GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    "V": "101101101101010", "D": "110101101101110", "S": "111100111001111",
    "m": "000000111111101", " ": "000000000000000",
}


def ramp(share):
    """Blue, cyan, green, yellow, red over 0 to 1."""
    share = min(max(share, 0), 1)
    stops = [(0, 0, 160), (0, 200, 220), (0, 190, 0), (240, 220, 0), (220, 0, 0)]
    place = share * (len(stops) - 1)
    low = min(int(place), len(stops) - 2)
    part = place - low
    return tuple(round(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y] for value in pixel) for y in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def text(pixels, x, y, words, scale=2, colour=(0, 0, 0)):
    for character in words:
        glyph = GLYPHS[character]
        for index, bit in enumerate(glyph):
            if bit == "1":
                for dy in range(scale):
                    for dx in range(scale):
                        row, column = y + (index // 3) * scale + dy, x + (index % 3) * scale + dx
                        if 0 <= row < len(pixels) and 0 <= column < len(pixels[0]):
                            pixels[row][column] = colour
        x += 4 * scale


def macros_of(def_path):
    """Die box and placed macro boxes, in um, from a DEF and the kit's macro LEFs."""
    body = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", body)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body).groups()]
    boxes = []
    lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    for name, master, x, y, orient in re.findall(r"- (\S+) (fake\S+)\s+\+ \w+ \( (\S+) (\S+) \) (\w+)", body):
        size = re.search(r"SIZE (\S+) BY (\S+)", open(os.path.join(lef_folder, master + ".lef")).read())
        width, height = float(size[1]), float(size[2])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))
    return die, boxes


def panel(voltages, options, die, boxes, label, config):
    """Pixel rows of one map with its colour bar and caption."""
    ground = options.net != "VDD"
    drops = []
    with open(voltages) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = volts if ground else options.supply - volts
            drops.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    if die is None:
        die = [0, 0, max(d[1] for d in drops), max(d[2] for d in drops)]
    limit = options.limit / 100 * options.supply

    # Drop per square of one um, the worst in each; empty squares take their neighbours' worst.
    scale = options.scale
    columns, rows = int(die[2] - die[0]) + 1, int(die[3] - die[1]) + 1
    worst = {}
    for name, x, y, drop in drops:
        key = (int(y - die[1]), int(x - die[0]))
        worst[key] = max(worst.get(key, 0), drop)
    for _ in range(3):
        found = {}
        for row in range(rows):
            for column in range(columns):
                if (row, column) not in worst:
                    near = [worst[(row + dy, column + dx)] for dy in (-1, 0, 1) for dx in (-1, 0, 1) if (row + dy, column + dx) in worst]
                    if near:
                        found[(row, column)] = max(near)
        worst |= found
    peak = max(drop for _, _, _, drop in drops)
    full = max(limit, peak)
    width, height = columns * scale, rows * scale
    bar = 90
    pixels = [[(255, 255, 255)] * (width + bar) for _ in range(height + 30)]
    for (row, column), drop in worst.items():
        for dy in range(scale):
            for dx in range(scale):
                pixels[height - 1 - row * scale - dy][column * scale + dx] = ramp(drop / full)

    # Macros take their one reported voltage, framed in black.
    by_name = {name.replace("\\", ""): drop for name, _, _, drop in drops}
    for name, x0, y0, x1, y1 in boxes:
        drop = by_name.get(name.replace("\\", ""), 0)
        columns = range(int((x0 - die[0]) * scale), int((x1 - die[0]) * scale))
        rows = range(height - int((y1 - die[1]) * scale), height - int((y0 - die[1]) * scale))
        for row in rows:
            for column in columns:
                edge = row in (rows[0], rows[-1]) or column in (columns[0], columns[-1])
                pixels[row][column] = (0, 0, 0) if edge else ramp(drop / full)

    # Feed points as black squares with a white centre.
    if config:
        with open(config, "rb") as stream:
            points = tomllib.load(stream).get("power", {}).get("sources", {}).get(options.net, [])
        for _, x, y in points:
            column, row = int((x - die[0]) * scale), height - 1 - int((y - die[1]) * scale)
            for dy in range(-3, 4):
                for dx in range(-3, 4):
                    if 0 <= row + dy < height and 0 <= column + dx < width:
                        pixels[row + dy][column + dx] = (255, 255, 255) if max(abs(dx), abs(dy)) < 2 else (0, 0, 0)

    # Colour bar from 0 to the limit or the worst drop, with the limit marked.
    top, bottom = 20, height - 20
    for row in range(top, bottom):
        colour = ramp((bottom - row) / (bottom - top))
        for column in range(width + 10, width + 30):
            pixels[row][column] = colour
    top_pct = 100 * full / options.supply
    for share in (0, 0.25, 0.5, 0.75, 1):
        row = bottom - round(share * (bottom - top))
        text(pixels, width + 34, row - 5, f"{share * top_pct:.1f}")
    row = bottom - round(limit / full * (bottom - top))
    for column in range(width + 6, width + 34):
        pixels[row][column] = (0, 0, 0)
    text(pixels, width + 34, top - 18, "%")
    text(pixels, 4, height + 8, f"{label}{options.net} {100 * peak / options.supply:.2f}% {1000 * peak:.1f}mV")
    return pixels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("picture")
    parser.add_argument("voltages", nargs="+", help="one map each, side by side")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=2.4, help="drop limit, % of the supply")
    parser.add_argument("--def", dest="def_path", help="layout whose die and macros are drawn")
    parser.add_argument("--config", help="sign-off configuration whose power.sources are marked on the last map")
    parser.add_argument("--scale", type=int, default=2, help="pixels per um")
    options = parser.parse_args()

    die, boxes = macros_of(options.def_path) if options.def_path else (None, [])
    panels = []
    for index, voltages in enumerate(options.voltages):
        label = f"{index + 1} " if len(options.voltages) > 1 else ""
        last = index == len(options.voltages) - 1
        panels.append(panel(voltages, options, die, boxes, label, options.config if last else None))
    height = max(len(rows) for rows in panels)
    joined = [sum((rows[y] if y < len(rows) else [(255, 255, 255)] * len(rows[0]) for rows in panels), []) for y in range(height)]
    write_png(options.picture, joined, len(joined[0]), height)


if __name__ == "__main__":
    main()
