#!/usr/bin/env python3
# =============================================================================
# mcon_overlap.py   Routed mcon cuts that partly cover a cell's own mcon
# =============================================================================

# A router via whose cut lies partly over a cut inside a standard cell merges
# with it into one mcon longer than 0.17 um, which breaks rule ct.1_b. The
# cells' LEF views carry no mcon, so the router's own check cannot see it.

import argparse
import bisect
import collections
import pathlib
import re
import sys

import klayout.db as kdb

MCON_LAYER = (67, 44)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ROUTED_VIA = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+(\w+)")


# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

def read_cell_cuts(gds_path, prefix):
    """mcon boxes of every cell in the library, in database units of the cell."""
    layout = kdb.Layout()
    layout.read(gds_path)
    layer = layout.layer(*MCON_LAYER)
    cuts = {}
    for cell in layout.each_cell():
        if not cell.name.startswith(prefix):
            continue
        boxes = []
        shapes = cell.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            shapes.next()
        cuts[cell.name] = boxes
    if not cuts:
        raise ValueError(f"{gds_path}: no cell named {prefix}*")
    return cuts


def read_lef(paths):
    """Cell sizes and the mcon cut of every via, in nanometres."""
    sizes, via_cuts = {}, {}
    for path in paths:
        macro = via = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "VIA" and len(words) > 1:
                via, layer = words[1], None
            elif words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
            elif words[0] == "SIZE" and macro is not None:
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "LAYER" and via is not None:
                layer = words[1]
            elif words[0] == "RECT" and via is not None and layer == "mcon":
                via_cuts[via] = tuple(round(float(value) * 1000) for value in words[1:5])
    return sizes, via_cuts


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def read_def(path, cuts, via_cuts):
    """Rows of placed library cells, and every routed via that has an mcon cut."""
    rows = collections.defaultdict(list)
    vias = []
    section = net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match and match.group(2) in cuts:
                    name, master, x, y, orient = match.groups()
                    rows[int(y)].append((int(x), name, master, orient))
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                for x, y, via in ROUTED_VIA.findall(line):
                    if via in via_cuts:
                        vias.append((net, int(x), int(y), via))
    for row in rows.values():
        row.sort()
    return rows, vias


def placed_box(box, size, orient):
    left, bottom, right, top = box
    width, height = size
    if orient in ("FS", "S"):
        bottom, top = height - top, height - bottom
    if orient in ("FN", "S"):
        left, right = width - right, width - left
    if orient not in ("N", "FS", "S", "FN"):
        raise ValueError(f"cell orientation {orient} is not read")
    return left, bottom, right, top


def overlaps(rows, vias, cuts, sizes, via_cuts):
    found = []
    row_ys = sorted(rows)
    for net, x, y, via in vias:
        offset = via_cuts[via]
        cut = (x + offset[0], y + offset[1], x + offset[2], y + offset[3])
        first = bisect.bisect_left(row_ys, y - 2720)
        for row_y in row_ys[first:bisect.bisect_right(row_ys, y)]:
            row = rows[row_y]
            index = bisect.bisect_right(row, (x, "\uffff"))
            for cell_x, name, master, orient in row[max(index - 2, 0):index]:
                width, height = sizes[master]
                if not cell_x <= x <= cell_x + width:
                    continue
                for box in cuts[master]:
                    left, bottom, right, top = placed_box(box, (width, height), orient)
                    inner = (cell_x + left, row_y + bottom, cell_x + right, row_y + top)
                    touch = min(inner[2], cut[2]) > max(inner[0], cut[0]) and min(inner[3], cut[3]) > max(inner[1], cut[1])
                    if touch and inner != cut:
                        found.append((net, x, y, via, name, master))
    return found


def main():
    parser = argparse.ArgumentParser(description="List routed vias whose mcon cut partly covers a cell's own mcon.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--cell-gds", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEF")
    parser.add_argument("--prefix", default="sky130_fd_sc_hd__")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        cuts = read_cell_cuts(arguments.cell_gds, arguments.prefix)
        sizes, via_cuts = read_lef(arguments.lef)
        if not via_cuts:
            raise ValueError("no via with an mcon cut in the LEF files")
        rows, vias = read_def(arguments.def_path, cuts, via_cuts)
        if not rows or not vias:
            raise ValueError(f"{arguments.def_path}: no placed cells or no mcon vias")
        found = overlaps(rows, vias, cuts, sizes, via_cuts)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)

    lines = [f"{net} {x} {y} {via} {name} {master}" for net, x, y, via, name, master in found]
    pathlib.Path(arguments.output).write_text("".join(line + "\n" for line in lines))
    print(f"mcon_overlap: {len(vias)} routed mcon vias, {len(found)} partly over a cell's own mcon")
    for line in lines:
        print(f"  {line}")


if __name__ == "__main__":
    main()
