#!/usr/bin/env python3
"""Draw the ECO layout's cells and macros with the changed instances marked, as a PNG."""
import argparse
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_report  # noqa: E402

SCALE = 0.4          # pixels per micrometre
BACKGROUND = (0, 0, 0)
OUTLINE = (150, 150, 150)
CELL = (90, 90, 90)
MACRO = (200, 120, 130)
MARK = (255, 230, 0)


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changed", required=True, help="changed instances, one a line")
    parser.add_argument("--lef", action="append", required=True, help="macro LEF")
    parser.add_argument("eco_def")
    parser.add_argument("png")
    arguments = parser.parse_args()

    design = eco_report.read_def(arguments.eco_def)
    units = design["units"]
    (die_x0, die_y0), (die_x1, die_y1) = design["die"]
    width = int((die_x1 - die_x0) / units * SCALE) + 1
    height = int((die_y1 - die_y0) / units * SCALE) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def plot(x, y, color):
        if 0 <= x < width and 0 <= y < height:
            index = ((height - 1 - y) * width + x) * 3
            pixels[index:index + 3] = bytes(color)

    def to_pixel(x, y):
        return int((x - die_x0) / units * SCALE), int((y - die_y0) / units * SCALE)

    sizes = macro_sizes(arguments.lef)
    changed = [line.strip() for line in open(arguments.changed) if line.strip()]
    for name, component in design["components"].items():
        kind = eco_report.cell_class(name, component)
        if component.x is None or kind in ("fill", "tap", "decap"):
            continue
        x, y = to_pixel(component.x, component.y)
        if kind == "macro":
            if component.master not in sizes:
                sys.exit(f"no LEF size for {component.master}")
            macro_width, macro_height = sizes[component.master]
            for column in range(x, x + int(macro_width * SCALE)):
                for row in range(y, y + int(macro_height * SCALE)):
                    plot(column, row, MACRO)
        else:
            plot(x, y, CELL)
    for column in range(width):
        plot(column, 0, OUTLINE)
        plot(column, height - 1, OUTLINE)
    for row in range(height):
        plot(0, row, OUTLINE)
        plot(width - 1, row, OUTLINE)

    missing = [name for name in changed if name not in design["components"]]
    if missing:
        sys.exit(f"{len(missing)} changed instances are not in {arguments.eco_def}: {missing[:5]}")
    for name in changed:
        component = design["components"][name]
        x, y = to_pixel(component.x, component.y)
        for step in range(-6, 7):
            for thickness in (0, 1):
                plot(x + step + thickness, y + step, MARK)
                plot(x + step + thickness, y - step, MARK)
    write_png(arguments.png, width, height, pixels)
    print(f"{arguments.png}: {width} x {height} pixels, {len(changed)} changed instances marked")


if __name__ == "__main__":
    main()
