#!/usr/bin/env python3
# =============================================================================
# gds_merge.py   Stream of the routed DEF with cell layouts
# =============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

VIA_LAYERS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
BOUNDARY   = (235, 4)

# Fill shapes go to the kit's fill layers, which the platform's map lacks
FILL_MAP = ["met1.FILL : 36/28", "met2.FILL : 41/28", "met3.FILL : 34/28",
            "met4.FILL : 51/28", "met5.FILL : 59/28"]

ROUTE_KEYWORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP", "SHAPE", "STYLE",
                  "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "TAPER", "TAPERRULE"}


# -----------------------------------------------------------------------------
# Run-time technology
# -----------------------------------------------------------------------------

def write_technology(template, output, lefs, def_folder):
    """The DEF reader looks for the LEF files from the DEF's own folder."""
    with open(template) as stream:
        text = stream.read()

    paths = [os.path.relpath(os.path.realpath(lef), os.path.realpath(def_folder)) for lef in lefs]
    text, count = re.subn(r"<lef-files>.*?</lef-files>",
                          "".join(f"<lef-files>{path}</lef-files>" for path in paths), text, flags=re.S)
    if count != 1:
        sys.exit(f"error: {template} holds {count} lef-files entries, not one")

    lefdef = re.search(r"<lefdef>.*?</lefdef>", text, flags=re.S)
    layer_map = re.search(r"<layer-map>layer_map\((.*?)\)</layer-map>", lefdef.group(0), flags=re.S)
    if layer_map is None:
        sys.exit(f"error: {template} has no layer map for LEF and DEF")
    entries = layer_map.group(1) + "".join(f";'{entry}'" for entry in FILL_MAP)
    start = lefdef.start() + layer_map.start(1)
    text = text[:start] + entries + text[lefdef.start() + layer_map.end(1):]

    with open(output, "w") as stream:
        stream.write(text)


# -----------------------------------------------------------------------------
# Merge
# -----------------------------------------------------------------------------

def merge(technology_file, def_file, gds_files, top_name):
    technology = db.Technology()
    technology.load(technology_file)
    layout = db.Layout()
    layout.read(def_file, technology.load_layout_options)

    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"error: {def_file} has no cell {top_name}")

    # The LEF abstracts make way for the real layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True

    # The SRAMs share the kit's bit cells, which are read once
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for gds in gds_files:
        layout.read(gds, options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)
    return merged


# Pins are streamed on datatype 16 alone, and the deck counts metal on 20
def copy_pins(layout, top):
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != 16:
            continue
        pins = db.Region(top.shapes(index))
        top.shapes(layout.layer(info.layer, 20)).insert(pins)
        copied += pins.count()
    return copied


# -----------------------------------------------------------------------------
# Checks of the written GDS
# -----------------------------------------------------------------------------

def def_figures(def_file):
    """Die box in microns and the number of vias placed by the routing."""
    die = None
    vias = 0
    section = None
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = [number / units for number in numbers]
            elif words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                vias += count_vias(words)
    return die, vias


def count_vias(words):
    """A via is a name after a point; DO x BY y places an array of them."""
    count = 0
    for position, word in enumerate(words[1:], 1):
        if words[position - 1] != ")" or word in ROUTE_KEYWORDS or not re.match(r"[A-Za-z_]", word):
            continue
        if position + 4 < len(words) and words[position + 1] == "DO" and words[position + 3] == "BY":
            count += int(words[position + 2]) * int(words[position + 4])
        else:
            count += 1
    return count


def check(gds_file, top_name, die, def_vias):
    layout = db.Layout()
    layout.read(gds_file)
    faults = []

    tops = [cell.name for cell in layout.top_cells()]
    print(f"top cells          {' '.join(tops)}")
    if tops != [top_name]:
        faults.append(f"top cells are {tops}, not [{top_name}]")
    top = layout.cell(top_name)
    if top is None:
        return faults

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() or cell.ghost_cell]
    print(f"cells              {layout.cells()}, {len(empty)} empty")
    faults += [f"cell {name} has no layout" for name in empty]

    # Routing vias are the VIA_ cells placed in the top cell
    placed = sum(instance.size() for instance in top.each_inst()
                 if layout.cell(instance.cell_index).name.startswith("VIA_"))
    print(f"vias placed        {placed} in the GDS, {def_vias} in the DEF")
    if placed != def_vias:
        faults.append(f"{placed} vias placed in the GDS against {def_vias} in the DEF")

    for name, (number, datatype) in VIA_LAYERS.items():
        index = layout.find_layer(number, datatype)
        total = count_routing_shapes(layout, top, index) if index is not None else 0
        print(f"{name:<6} {number}/{datatype} shapes in the routing  {total}")
        if name in ("via", "via2", "via3") and total == 0:
            faults.append(f"no {name} shapes in the routing")

    boundary = layout.find_layer(*BOUNDARY)
    outline = db.Region(top.shapes(boundary)).bbox() if boundary is not None else db.Box()
    box = [value * layout.dbu for value in (outline.left, outline.bottom, outline.right, outline.top)]
    extent = top.dbbox()
    print(f"die box            {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} um, "
          f"{box[2] - box[0]:.3f} x {box[3] - box[1]:.3f}")
    print(f"top cell extent    {extent.left:.3f} {extent.bottom:.3f} {extent.right:.3f} {extent.top:.3f} um")
    if any(abs(a - b) > 1e-6 for a, b in zip(box, die)):
        faults.append(f"die box {box} is not the DEF's {die}")
    if not extent.inside(db.DBox(*die)):
        faults.append(f"top cell extent {extent} lies outside the die")
    return faults


def count_routing_shapes(layout, top, index):
    """Shapes on a layer in the top cell and in the via cells it places."""
    total = top.shapes(index).size()
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.startswith("VIA_"):
            total += instance.size() * cell.shapes(index).size()
    return total


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF with the cells' and macros' GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--template", required=True, help="the platform's .lyt")
    parser.add_argument("--technology", required=True, help="run-time copy of the .lyt to write")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    write_technology(args.template, args.technology, args.lef, os.path.dirname(os.path.abspath(args.def_file)))

    layout = merge(args.technology, args.def_file, args.gds, args.top)
    top = layout.cell(args.top)
    print(f"pin shapes copied  {copy_pins(layout, top)} to datatype 20")
    layout.write(args.output)

    die, def_vias = def_figures(args.def_file)
    faults = check(args.output, args.top, die, def_vias)
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        sys.exit(1)
    print(f"{args.output} passed its checks")


if __name__ == "__main__":
    main()
