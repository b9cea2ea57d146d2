#!/usr/bin/env python3
"""Draws a level's outline, macros and spare cells from its spare list into a PNG."""

import argparse
import csv
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402
import check_targets as targets  # noqa: E402

BACKGROUND = (24, 24, 24)
CORE = (70, 70, 70)
MACRO = (150, 170, 120)
REGULAR = (80, 160, 255)
DENSE = (255, 90, 60)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[y] for value in pixel) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True, help="spare list of the spare check")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    library = targets.read_library([os.path.join(platform, name) for name in targets.PLATFORM_LEFS] + args.lef)
    sizes = {name: macro["size"] for name, macro in library["macros"].items() if "size" in macro}
    design = floorplan.read_def(args.def_file)
    x0, y0, x1, y1 = design["die"]
    scale = args.width / (x1 - x0)
    width, height = args.width, max(1, round((y1 - y0) * scale))
    pixels = [[CORE for _ in range(width)] for _ in range(height)]

    def fill(box, colour, grow=0):
        left = max(0, int((box[0] - x0) * scale) - grow)
        right = min(width - 1, int((box[2] - x0) * scale) + grow)
        top = max(0, int((y1 - box[3]) * scale) - grow)
        bottom = min(height - 1, int((y1 - box[1]) * scale) + grow)
        for y in range(top, bottom + 1):
            row = pixels[y]
            for x in range(left, right + 1):
                row[x] = colour

    for name, component in design["components"].items():
        cell_class = library["macros"].get(component[0], {}).get("class", "")
        if cell_class.startswith("BLOCK"):
            fill(floorplan.placed_box(component, sizes), MACRO)
    with open(args.spares) as stream:
        for record in csv.DictReader(stream, delimiter="\t"):
            x, y = float(record["x_um"]), float(record["y_um"])
            colour = DENSE if record["cluster"].startswith("d") else REGULAR
            fill((x, y, x + 0.5, y + 0.27), colour, grow=1)
    for y in (0, height - 1):
        pixels[y] = [BACKGROUND] * width
    for row in pixels:
        row[0] = row[-1] = BACKGROUND
    write_png(args.out, width, height, pixels)
    print(f"spare_picture: {args.out}, {width} x {height}")


if __name__ == "__main__":
    main()
