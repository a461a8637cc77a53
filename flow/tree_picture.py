#!/usr/bin/env python3
# =============================================================================
# tree_picture.py   Picture of the clk_core trunk over the floorplan
# =============================================================================

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from congestion_map import read_macros, write_png  # noqa: E402

SCALE = 0.30

BACKGROUND = (16, 16, 24)
MACRO      = (70, 70, 84)
TREE_CELL  = (90, 120, 90)
COLOURS    = {"root": (255, 255, 255), "hub": (255, 80, 80), "tap": (80, 200, 255),
              "channel": (255, 200, 60), "macro": (200, 120, 255), "gate": (120, 255, 120),
              "delay": (255, 140, 0)}
LINES      = {"trunk": (255, 120, 120), "hub": (110, 170, 230)}


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def read_layout(def_file):
    text = pathlib.Path(def_file).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    places = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+sky130_fd_sc_hd__(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(\d+)\s+(\d+)\s*\)",
                                         text, re.M):
        places[name] = (int(x) / units, int(y) / units)
        if master.startswith("sdlclkp"):
            GATES.add(name)
    nets = {}
    section = text[text.index("\nNETS "):]
    for name, body in re.findall(r"^\s*-\s+(clknet_(?:trunk|hub)_\S+)(.*?);", section, re.M | re.S):
        nets[name] = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", body.split("+")[0])
    return places, nets


GATES = set()


def kind_of(name):
    if name in GATES:
        return "gate"
    for pattern, kind in ((r"^clock_root_", "root"), (r"^clock_hub_", "hub"), (r"^clock_macro_tap_", "macro"),
                          (r"^clock_delay_", "delay"), (r"^clock_tap_", "tap")):
        if re.match(pattern, name):
            return kind
    return None


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

def dot(pixels, x, y, radius, colour, width, height):
    column, row = int(x * SCALE), height - 1 - int(y * SCALE)
    for dy in range(-radius, radius + 1):
        for dx in range(-radius, radius + 1):
            if 0 <= row + dy < height and 0 <= column + dx < width:
                pixels[row + dy][3 * (column + dx):3 * (column + dx) + 3] = bytes(colour)


def canvas(die, boxes, background, macro):
    """Rows of pixels over the die, with the macros drawn."""
    width, height = int(die[2] * SCALE) + 1, int(die[3] * SCALE) + 1
    pixels = [bytearray(background * width) for _ in range(height)]
    for x1, y1, x2, y2 in boxes:
        for row in range(max(0, height - 1 - int(y2 * SCALE)), min(height, height - int(y1 * SCALE))):
            pixels[row][3 * int(x1 * SCALE):3 * int(x2 * SCALE)] = bytes(macro * (int(x2 * SCALE) - int(x1 * SCALE)))
    return pixels, width, height


def line(pixels, start, end, colour, width, height):
    (x1, y1), (x2, y2) = start, end
    steps = int(max(abs(x2 - x1), abs(y2 - y1)) * SCALE) + 1
    for step in range(steps + 1):
        t = step / steps
        dot(pixels, x1 + (x2 - x1) * t, y1 + (y2 - y1) * t, 0, colour, width, height)


def main():
    parser = argparse.ArgumentParser(description="Draw the clk_core roots, hub drivers and taps over the macros.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    die, boxes = read_macros(arguments.def_file, arguments.lef)
    places, nets = read_layout(arguments.def_file)
    if not nets or not any(kind_of(name) == "root" for name in places):
        sys.exit("tree_picture: no clk_core trunk found in the DEF")

    pixels, width, height = canvas(die, boxes, BACKGROUND, MACRO)

    for name, (x, y) in places.items():
        if name.startswith("clkbuf_") and "clk_cfg" not in name:
            dot(pixels, x, y, 0, TREE_CELL, width, height)

    # Each net is drawn as straight lines from its driver to its loads
    for name, pins in nets.items():
        colour = LINES["trunk" if name.startswith("clknet_trunk_") else "hub"]
        cells = [pin for pin in pins if pin in places]
        drivers = [cell for cell in cells if kind_of(cell) in ("root", "hub")]
        for driver in drivers:
            for load in cells:
                if load != driver:
                    line(pixels, places[driver], places[load], colour, width, height)

    for name, (x, y) in places.items():
        kind = kind_of(name)
        if kind:
            dot(pixels, x, y, 3 if kind in ("root", "hub") else 2, COLOURS[kind], width, height)

    write_png(arguments.output, pixels, width, height)
    counts = {}
    for name in places:
        kind = kind_of(name)
        if kind:
            counts[kind] = counts.get(kind, 0) + 1
    print("tree_picture: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
