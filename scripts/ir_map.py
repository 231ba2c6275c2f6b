#!/usr/bin/env python3
"""Static IR drop map of both rails, from the sign-off's ir/VDD.voltage.csv and ir/VSS.voltage.csv, with the bump
landings, the macros and a marked square. Prints each rail's worst point and the square's worst and mean drop.

usage: ir_map.py [--def DEF --lef LEF ...] [--square X,Y,SIDE] [--scale MV] IR_DIR POWER_SOURCES_TOML OUT_PNG
"""

import argparse
import csv
import re
import struct
import sys
import zlib

SUPPLY_V = 0.70
BIN_UM = 1.0
ZOOM = 4
GAP = 24
BAR = 16

# 3x5 glyphs, one string of rows per character
FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010", " ": "000000000000000",
    "m": "000000111111101", "V": "101101101101010", "D": "110101101101110",
    "S": "111100111001111",
}


def drop_mv(net, volts):
    return (SUPPLY_V - volts) * 1000.0 if net == "VDD" else volts * 1000.0


def read_rail(ir_dir, net):
    points = []
    with open(f"{ir_dir}/{net}.voltage.csv") as file:
        for row in csv.DictReader(file):
            points.append((float(row["X location"]), float(row["Y location"]),
                           drop_mv(net, float(row["Voltage"])), row["Instance"]))
    return points


def read_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", match[2])
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]))
    with open(def_path) as file:
        text = file.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    macros = []
    pattern = r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, text, re.M):
        if match[2] in sizes:
            width, height = sizes[match[2]]
            if match[5] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match[3]) / scale, int(match[4]) / scale
            macros.append((match[1], x, y, x + width, y + height))
    return macros


def read_bumps(toml):
    pattern = re.compile(r"# (VDD|VSS) bump at ([0-9.]+) ([0-9.]+) um")
    with open(toml) as file:
        return [(m[1], float(m[2]), float(m[3])) for m in pattern.finditer(file.read())]


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 200, 220), (0, 190, 0), (240, 220, 0), (220, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = min(int(fraction), len(stops) - 2)
    part = fraction - low
    return tuple(int(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(self, x0, y0, x1, y1, rgb):
        for y in range(max(y0, 0), min(y1, self.height)):
            start = (y * self.width + max(x0, 0)) * 3
            count = min(x1, self.width) - max(x0, 0)
            if count > 0:
                self.pixels[start:start + count * 3] = bytes(rgb) * count

    def outline(self, x0, y0, x1, y1, rgb):
        self.fill(x0, y0, x1, y0 + 1, rgb)
        self.fill(x0, y1 - 1, x1, y1, rgb)
        self.fill(x0, y0, x0 + 1, y1, rgb)
        self.fill(x1 - 1, y0, x1, y1, rgb)

    def text(self, x, y, string, scale=3):
        for character in string:
            glyph = FONT[character]
            for index, bit in enumerate(glyph):
                if bit == "1":
                    column, row = index % 3, index // 3
                    self.fill(x + column * scale, y + row * scale,
                              x + (column + 1) * scale, y + (row + 1) * scale, (0, 0, 0))
            x += 4 * scale

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                        for y in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as file:
            file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                       + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip().splitlines()[-1].replace("usage: ", ""))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--square")
    parser.add_argument("--scale", type=float)
    parser.add_argument("ir_dir")
    parser.add_argument("toml")
    parser.add_argument("out_png")
    args = parser.parse_args()

    rails = {net: read_rail(args.ir_dir, net) for net in ("VDD", "VSS")}
    bumps = read_bumps(args.toml)
    if not bumps:
        sys.exit(f"ir_map: no bump lines in {args.toml}")
    for net, points in rails.items():
        if not points:
            sys.exit(f"ir_map: {args.ir_dir}/{net}.voltage.csv has no points")
    macros = read_macros(args.def_path, args.lef) if args.def_path else []
    if args.def_path and not macros:
        sys.exit(f"ir_map: no macro of the LEFs is placed in {args.def_path}")

    worst = {net: max(points, key=lambda p: p[2]) for net, points in rails.items()}
    full_scale = args.scale or max(p[2] for p in worst.values())
    width_um = max(max(p[0] for p in points) for points in rails.values()) + 2.0
    height_um = max(max(p[1] for p in points) for points in rails.values()) + 2.0
    columns = int(width_um / BIN_UM) + 1
    rows = int(height_um / BIN_UM) + 1
    panel_width = columns * ZOOM
    panel_height = rows * ZOOM
    top = 40
    canvas = Canvas(2 * panel_width + 3 * GAP + BAR + 80, panel_height + top + GAP)

    def box(left, x0, y0, x1, y1, rgb):
        canvas.outline(left + int(x0 * ZOOM / BIN_UM), top + int((rows - y1 / BIN_UM) * ZOOM),
                       left + int(x1 * ZOOM / BIN_UM), top + int((rows - y0 / BIN_UM) * ZOOM), rgb)

    square = None
    if args.square:
        x, y, side = (float(value) for value in args.square.split(","))
        square = (x - side / 2, y - side / 2, x + side / 2, y + side / 2)

    for panel, net in enumerate(("VDD", "VSS")):
        left = GAP + panel * (panel_width + GAP)
        worst_bin = {}
        for x, y, drop, _ in rails[net]:
            key = (int(x / BIN_UM), int(y / BIN_UM))
            worst_bin[key] = max(worst_bin.get(key, 0.0), drop)
        canvas.fill(left, top, left + panel_width, top + panel_height, (200, 200, 200))
        for (column, row), drop in worst_bin.items():
            # a register file is reported as one point at its centre, so draw a lone bin larger
            lone = not any((column + dx, row + dy) in worst_bin
                           for dx in (-1, 0, 1) for dy in (-1, 0, 1) if dx or dy)
            size = 2 if lone else 0
            x0 = left + (column - size) * ZOOM
            y0 = top + (rows - 1 - row - size) * ZOOM
            extent = (2 * size + 1) * ZOOM
            canvas.fill(x0, y0, x0 + extent, y0 + extent, colour(drop / full_scale))
        for bump_net, x, y in bumps:
            if bump_net == net:
                box(left, x - 10.0, y - 10.0, x + 10.0, y + 10.0, (0, 0, 0))
        for _, x0, y0, x1, y1 in macros:
            box(left, x0, y0, x1, y1, (255, 255, 255))
        if square:
            box(left, *square, (255, 0, 255))
        canvas.text(left, 12, f"{net} {worst[net][2]:.1f} mV")

    # colour bar, zero at the bottom
    bar_left = 2 * panel_width + 3 * GAP
    for step in range(panel_height):
        canvas.fill(bar_left, top + step, bar_left + BAR, top + step + 1,
                    colour(1.0 - step / max(panel_height - 1, 1)))
    canvas.text(bar_left + BAR + 6, top, f"{full_scale:.1f}", 2)
    canvas.text(bar_left + BAR + 6, top + panel_height // 2 - 5, f"{full_scale / 2:.1f}", 2)
    canvas.text(bar_left + BAR + 6, top + panel_height - 10, "0 mV", 2)
    canvas.write(args.out_png)

    for net, (x, y, drop, instance) in worst.items():
        print(f"ir_map: {net} worst {drop:.2f} mV ({100 * drop / 1000 / SUPPLY_V:.2f}%) at {x:.2f} {y:.2f} um, {instance}")
    if square:
        for net, points in rails.items():
            inside = [p[2] for p in points if square[0] <= p[0] <= square[2] and square[1] <= p[1] <= square[3]]
            if not inside:
                sys.exit(f"ir_map: no {net} point inside the square {args.square}")
            print(f"ir_map: {net} square {args.square}: worst {max(inside):.2f} mV, mean {sum(inside) / len(inside):.2f} mV,"
                  f" {len(inside)} points")
    print(f"ir_map: full scale {full_scale:.1f} mV, {len(macros)} macros marked")


if __name__ == "__main__":
    main()
