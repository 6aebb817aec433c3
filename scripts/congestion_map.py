#!/usr/bin/env python3
# Congestion map of a placed core

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict


def fail(text):
    print(f"congestion_map: FAIL {text}")
    sys.exit(1)


# Read the LEF sizes
def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# Read the DEF
def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    dbu = float(units.group(1))
    die = [int(value) / dbu for value in die.groups()]
    macros = {}
    cells = []
    pattern = r"- (\S+) (\S+)[^;]*?\+ (?:FIRM|FIXED|PLACED|LOCKED) \( (-?\d+) (-?\d+) \) (\w+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        box = (int(x) / dbu, int(y) / dbu, int(x) / dbu + width, int(y) / dbu + height)
        if width * height > 10000:
            macros[name.replace("\\", "")] = box
        else:
            cells.append(box)
    return die, macros, cells


# Read the overflowing edges
def read_report(path):
    edges = []
    text = open(path).read()
    blocks = [block for block in text.split("violation type:")[1:]]
    for block in blocks:
        match = re.match(r"\s*(\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block, re.S)
        if not match:
            fail(f"unparsed violation in {path}: {block.strip()[:80]}")
        direction, capacity, usage, over = match.group(1), *map(int, match.group(2, 3, 4))
        box = tuple(float(value) for value in match.group(5, 6, 7, 8))
        edges.append((direction, capacity, usage, over, box))
    return edges


# Name the floorplan regions
def regions(macros):
    banks = {int(re.search(r"u_bank(\d)", name).group(1)): box for name, box in macros.items() if "u_bank" in name}
    slices = {int(re.search(r"u_sb(\d)", name).group(1)): box for name, box in macros.items() if "u_sb" in name}
    if len(banks) != 8 or len(slices) != 2:
        fail(f"found {len(banks)} banks and {len(slices)} slice buffers in the DEF, expected 8 and 2")
    spine = (banks[0][2], min(box[1] for box in banks.values()), banks[1][0], max(box[3] for box in banks.values()))
    named = [
        ("spine", spine),
        ("channel A", (banks[0][0], banks[2][3], banks[1][2], banks[0][1])),
        ("channel B", (banks[6][0], banks[6][3], banks[7][2], banks[4][1])),
        ("channel S", (slices[1][0], slices[1][3], slices[1][2], slices[0][1])),
        ("logic band", (-1e9, slices[0][3], 1e9, spine[1])),
        ("bank array", (banks[0][0] - 20, spine[1] - 20, banks[1][2] + 20, spine[3] + 20)),
    ]
    return named


def region_of(box, named):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    for name, (x0, y0, x1, y1) in named:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return "core margin"


# Write a PNG
def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Congestion map and overflow by region of a placed core")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF views")
    parser.add_argument("--png", required=True)
    parser.add_argument("--size", type=int, default=400)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    die, macros, cells = read_def(args.def_file, sizes)
    if not cells:
        fail(f"no placed cell of the given LEF views in {args.def_file}")
    edges = read_report(args.report)
    named = regions(macros)
    print(f"congestion_map: {len(macros)} macros, {len(cells)} cells, {len(edges)} edges over the adjusted capacity")

    # Sum overflow by region
    by_region = defaultdict(lambda: [0, 0])
    for direction, capacity, usage, over, box in edges:
        region = region_of(box, named)
        by_region[(region, direction)][0] += 1
        by_region[(region, direction)][1] += over
    for (region, direction), (count, over) in sorted(by_region.items(), key=lambda item: -item[1][1]):
        print(f"congestion_map: {region:12s} {direction:10s} {count:4d} edges, {over:4d} tracks over")

    # Draw cells, macros and overflow
    scale = args.size / max(die[2] - die[0], die[3] - die[1])
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def paint(box, colour):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width - 1, int((box[2] - die[0]) * scale))
        y0 = max(0, int((box[1] - die[1]) * scale))
        y1 = min(height - 1, int((box[3] - die[1]) * scale))
        for y in range(y0, y1 + 1):
            row = height - 1 - y
            for x in range(x0, x1 + 1):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    # Shade bins by cell cover
    bin_size = 20.0
    columns = int((die[2] - die[0]) / bin_size) + 1
    rows = int((die[3] - die[1]) / bin_size) + 1
    covered = [0.0] * (columns * rows)
    for box in cells:
        column = int(((box[0] + box[2]) / 2 - die[0]) / bin_size)
        row = int(((box[1] + box[3]) / 2 - die[1]) / bin_size)
        covered[row * columns + column] += (box[2] - box[0]) * (box[3] - box[1]) / bin_size ** 2
    for row in range(rows):
        for column in range(columns):
            grey = int(255 - 200 * min(1.0, covered[row * columns + column]))
            x0 = die[0] + column * bin_size
            y0 = die[1] + row * bin_size
            paint((x0, y0, x0 + bin_size, y0 + bin_size), (grey, grey, grey))
    for box in macros.values():
        paint(box, (150, 180, 210))
    for direction, capacity, usage, over, box in edges:
        shade = max(0, 120 - 40 * over)
        paint(box, (255, shade, shade) if direction == "Vertical" else (shade, shade, 255))
    write_png(args.png, width, height, pixels)
    print(f"congestion_map: wrote {args.png}")


if __name__ == "__main__":
    main()
