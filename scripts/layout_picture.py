#!/usr/bin/env python3
"""Draw a placed DEF as a small PNG: die, memories, standard cells and slice regions."""

import argparse
import os
import re
import struct
import zlib

import numpy as np

BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
CELL = (120, 150, 200)
MEMORY = (214, 178, 120)
REGION = (40, 80, 190)
MARKED = (210, 30, 30)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file with the cells; default CELL_LEF and SRAM_LEF")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--mark", help="cells whose instance names match this pattern are drawn in red, "
                        "three pixels wide")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef or [os.environ[name] for name in ("CELL_LEF", "SRAM_LEF")])
    with open(args.def_file) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    corners = [int(value) for value in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    die = list(zip(corners[0::2], corners[1::2]))
    die_width = max(x for x, _ in die)
    die_height = max(y for _, y in die)

    scale = args.width / die_width
    height = max(1, round(die_height * scale))
    image = np.full((height, args.width, 3), BACKGROUND, dtype=np.uint8)

    def span(x0, y0, x1, y1):
        return (slice(max(0, int(height - y1 * scale)), min(height, int(height - y0 * scale) + 1)),
                slice(max(0, int(x0 * scale)), min(args.width, int(x1 * scale) + 1)))

    # die, a row of pixels at a time between the crossings of its upright edges
    if len(die) == 2:
        die = [die[0], (die[1][0], die[0][1]), die[1], (die[0][0], die[1][1])]
    edges = [(die[i], die[(i + 1) % len(die)]) for i in range(len(die))]
    for row in range(height):
        y = (height - row - 0.5) / scale
        crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) <= y < max(a[1], b[1]))
        for x0, x1 in zip(crossings[0::2], crossings[1::2]):
            image[row, int(x0 * scale):int(x1 * scale)] = CORE

    # cells, memories last so that they stay on top
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                        components)
    memories = []
    marked = []
    for name, master, x, y, orient in placed:
        if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, length = (size * units for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, length = length, width
        box = (int(x), int(y), int(x) + width, int(y) + length)
        if width > 100 * units:
            memories.append(box)
        else:
            image[span(*box)] = CELL
        if args.mark and re.search(args.mark, name):
            marked.append(box)
    for box in memories:
        image[span(*box)] = MEMORY
    for x0, y0, x1, y1 in marked:
        rows, columns = span(x0, y0, x1, y1)
        image[max(0, rows.start - 1):rows.stop + 1, max(0, columns.start - 1):columns.stop + 1] = MARKED

    # slice regions as frames
    if "\nREGIONS" in text:
        regions = text[text.index("\nREGIONS"):text.index("END REGIONS")]
        for x0, y0, x1, y1 in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", regions):
            rows, columns = span(int(x0), int(y0), int(x1), int(y1))
            image[rows, columns.start] = REGION
            image[rows, columns.stop - 1] = REGION
            image[rows.start, columns] = REGION
            image[rows.stop - 1, columns] = REGION

    write_png(args.png_file, image)


if __name__ == "__main__":
    main()
