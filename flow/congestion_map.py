#!/usr/bin/env python3
# =============================================================================
# congestion_map.py   Picture of the global route's overflowing gcells
# =============================================================================

import argparse
import collections
import pathlib
import re
import struct
import zlib

SCALE         = 0.5         # pixels per um
CHANNEL_REACH = 70.0        # um beyond a macro row that still counts as its channel


def read_overflow(path):
    cells = []
    pattern = (r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s*"
               r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for match in re.finditer(pattern, pathlib.Path(path).read_text(), re.S):
        direction, capacity, usage, excess, x1, y1, x2, y2 = match.groups()
        cells.append((direction, int(capacity), int(usage), int(excess), float(x1), float(y1), float(x2), float(y2)))
    return cells


def read_macros(def_file, lef_files):
    text = pathlib.Path(def_file).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    sizes = {}
    for path in lef_files:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", pathlib.Path(path).read_text(), re.S):
            sizes[name] = (float(width), float(height))
    boxes = []
    for master, x, y, orientation in re.findall(r"^\s*-\s+\S+\s+(\S+)\s+\+\s+FIXED\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orientation in ("W", "E", "FW", "FE"):
                width, height = height, width
            boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return die, boxes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(png)


def fill(pixels, box, colour, height):
    x1, y1, x2, y2 = (int(value * SCALE) for value in box)
    for row in range(max(0, height - y2), min(height, height - y1)):
        for column in range(max(0, x1), min(len(pixels[row]) // 3, max(x2, x1 + 1))):
            pixels[row][3 * column:3 * column + 3] = bytes(colour)


def colour(ratio):
    if ratio <= 1.10:
        return (255, 230, 0)
    if ratio <= 1.30:
        return (255, 140, 0)
    return (255, 0, 0)


def region(macros, x, y):
    """Over macros, in the channels and gaps east of the macro columns' west edge, or in the logic band."""
    if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros):
        return "over macros"
    beside = [box[0] for box in macros if box[1] - CHANNEL_REACH <= y <= box[3] + CHANNEL_REACH]
    if beside and x >= min(beside):
        return "channels"
    return "logic band"


def main():
    parser = argparse.ArgumentParser(description="Draws the gcells that the global route leaves over capacity.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    die, macros = read_macros(arguments.def_file, arguments.lef)
    overflow = read_overflow(arguments.report)
    width, height = int(die[2] * SCALE), int(die[3] * SCALE)
    pixels = [bytearray([20, 20, 20] * width) for _ in range(height)]
    for box in macros:
        fill(pixels, box, (80, 80, 120), height)

    places = collections.Counter()
    tracks = collections.Counter()
    for direction, capacity, usage, excess, x1, y1, x2, y2 in overflow:
        ratio = usage / capacity if capacity else 9.9
        fill(pixels, (x1, y1, x2, y2), colour(ratio), height)
        place = region(macros, (x1 + x2) / 2, (y1 + y2) / 2)
        places[(place, direction)] += 1
        tracks[place] += excess
    write_png(arguments.output, pixels, width, height)

    lines = [f"{len(overflow)} overflowing gcell edges from {arguments.report}"]
    lines += [f"{place:<12} {direction:<11} {count:>7} edges" for (place, direction), count in sorted(places.items())]
    lines += [f"{place:<12} {'overflow':<11} {count:>7} tracks" for place, count in sorted(tracks.items())]
    pathlib.Path(arguments.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
