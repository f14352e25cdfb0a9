#!/usr/bin/env python3
"""Layout picture of a placed block, cells coloured by unit."""

import re
import struct
import sys
import zlib

SCALE = 3.0
UNIT_COLOURS = {
    "u_ingress": (220, 60, 60),
    "u_scheduler": (60, 160, 60),
    "u_packer": (60, 60, 220),
    "u_decline": (200, 140, 0),
    "u_regs": (150, 0, 150),
    "u_line_buffer": (0, 150, 150),
}
OTHER_CELL = (170, 170, 170)
MACRO_FILL = (120, 120, 200)
MACRO_EDGE = (0, 0, 80)
PIN = (255, 0, 0)
MARKER_TILE = 2.0
MARKER_BOX = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\)")


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def marker_tiles(report_path):
    tiles = {}
    for line in open(report_path):
        found = MARKER_BOX.search(line)
        if found:
            x0, y0, x1, y1 = map(float, found.groups())
            key = (int((x0 + x1) / 2 / MARKER_TILE), int((y0 + y1) / 2 / MARKER_TILE))
            tiles[key] = tiles.get(key, 0) + 1
    if not tiles:
        sys.exit(f"{report_path} holds no violation boxes")
    return tiles


def main(dump_path, png_path, report_path=None):
    rows = [line.split() for line in open(dump_path) if line.strip()]
    die = next(row for row in rows if row[0] == "die")
    width = int(float(die[3]) * SCALE) + 1
    height = int(float(die[4]) * SCALE) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, colour, edge_only=False):
        left, right = max(0, int(x0 * SCALE)), min(width - 1, int(x1 * SCALE))
        bottom, top = max(0, int(y0 * SCALE)), min(height - 1, int(y1 * SCALE))
        for y in range(bottom, top + 1):
            row = pixels[height - 1 - y]
            for x in range(left, right + 1):
                if not edge_only or x in (left, right) or y in (bottom, top):
                    row[x] = colour

    # Draw the core outline and blockages
    for row in rows:
        if row[0] == "core":
            fill(*map(float, row[1:5]), (0, 0, 0), edge_only=True)
        elif row[0] == "blockage":
            fill(*map(float, row[1:5]), (255, 240, 150))

    # Draw standard cells by unit, or pale under routing violations
    for row in rows:
        if row[0] != "cell":
            continue
        colour = OTHER_CELL
        for prefix, unit_colour in UNIT_COLOURS.items():
            if row[5].startswith(prefix):
                colour = unit_colour
        if report_path:
            colour = tuple(255 - (255 - value) // 4 for value in colour)
        fill(*map(float, row[1:5]), colour)

    # Shade each tile by its violation count, yellow to dark red
    if report_path:
        tiles = marker_tiles(report_path)
        worst = max(tiles.values())
        for (column, line), count in tiles.items():
            share = count / worst
            colour = (255 - int(140 * share), int(220 * (1 - share)), 0)
            x0, y0 = column * MARKER_TILE, line * MARKER_TILE
            fill(x0, y0, x0 + MARKER_TILE, y0 + MARKER_TILE, colour)
        print(f"{sum(tiles.values())} violations in {len(tiles)} tiles of {MARKER_TILE} um, at most {worst} in one")

    # Draw macros with their pin edge, and the block pins
    for row in rows:
        if row[0] == "macro":
            x0, y0, x1, y1 = map(float, row[1:5])
            fill(x0, y0, x1, y1, MACRO_FILL)
            fill(x0, y0, x1, y1, MACRO_EDGE, edge_only=True)
            pin_x = x0 if row[-1] in ("R0", "MX") else x1
            fill(pin_x - 0.4, y0, pin_x + 0.4, y1, PIN)
        elif row[0] == "pin":
            x0, y0, x1, y1 = map(float, row[1:5])
            fill(x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3, PIN)

    write_png(png_path, pixels, width, height)
    print(f"Wrote {png_path} ({width} x {height})")


if __name__ == "__main__":
    main(*sys.argv[1:4])
