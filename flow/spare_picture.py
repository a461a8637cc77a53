#!/usr/bin/env python3
# =============================================================================
# spare_picture.py   Picture of the spare islands and B1's changed nets
# =============================================================================
#
# Draws the macros, every spare island of a DEF, the islands whose spares a
# metal-only change connected, those spares, and the nets that reach them,
# each as straight lines between its cells.

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from congestion_map import read_macros, write_png  # noqa: E402
from tree_picture import canvas, dot, line  # noqa: E402

BACKGROUND  = (16, 16, 24)
MACRO       = (70, 70, 84)
ISLAND      = (80, 140, 255)
USED_ISLAND = (255, 80, 80)
USED_SPARE  = (255, 220, 60)
NET         = (255, 150, 60)

SPARE = re.compile(r"^spare_(\d+)_")


def read_spares(def_file):
    """Returns the places of all cells, the spares by island and the nets
    that join a spare pin to anything but its island's tie net."""
    text = pathlib.Path(def_file).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    places = {}
    for name, x, y in re.findall(r"^\s*-\s+(\S+)\s+\S+\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 text, re.M):
        places[name] = (int(x) / units, int(y) / units)
    islands = {}
    for name in places:
        match = SPARE.match(name)
        if match:
            islands.setdefault(match.group(1), []).append(name)
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    used_nets = {}
    for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section, re.M | re.S):
        if re.fullmatch(r"spare_\d+_low", net):
            continue
        cells = [cell for cell in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", body.split("+")[0]) if cell != "PIN"]
        if any(SPARE.match(cell) for cell in cells):
            used_nets[net] = cells
    return places, islands, used_nets


def main():
    parser = argparse.ArgumentParser(description="Draw the spare islands and the nets that reach used spares.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    die, boxes = read_macros(arguments.def_file, arguments.lef)
    places, islands, used_nets = read_spares(arguments.def_file)
    if not islands:
        sys.exit("spare_picture: no spare cell found in the DEF")

    used = {cell for cells in used_nets.values() for cell in cells if SPARE.match(cell)}
    used_islands = {SPARE.match(cell).group(1) for cell in used}

    pixels, width, height = canvas(die, boxes, BACKGROUND, MACRO)

    for cells in used_nets.values():
        placed = [places[cell] for cell in cells if cell in places]
        for start in placed[:1]:
            for end in placed[1:]:
                line(pixels, start, end, NET, width, height)

    for island, cells in islands.items():
        x = sum(places[cell][0] for cell in cells) / len(cells)
        y = sum(places[cell][1] for cell in cells) / len(cells)
        dot(pixels, x, y, 3, USED_ISLAND if island in used_islands else ISLAND, width, height)
    for cell in used:
        dot(pixels, *places[cell], 1, USED_SPARE, width, height)

    write_png(arguments.output, pixels, width, height)
    print(f"spare_picture: {len(islands)} islands, {len(used_islands)} with used spares, "
          f"{len(used)} spares used, {len(used_nets)} nets drawn")


if __name__ == "__main__":
    main()
