#!/usr/bin/env python3
# =============================================================================
# floorplan.py   Outline, macro and pin places from the data flow
# =============================================================================

import argparse
import math
import pathlib
import re
import sys

# -----------------------------------------------------------------------------
# Outline and margins (um)
# -----------------------------------------------------------------------------

DIE_WIDTH   = 2110.0
DIE_HEIGHT  = 2955.0
CORE_MARGIN = 10.0
KEEP_OUT    = 10.0
CHANNEL     = 60.0
STRIP       = 45.0

# Gaps between macros of a row and beside the east edge, each two keep-outs
# wide and more: the bucket and next macros share their read address nets,
# which run north and south in these gaps to the pins on the macros' sides.
COLUMN_GAP    = 40.0
EAST_GAP      = 20.0
ROW_HEIGHT  = 2.72
SITE_WIDTH  = 0.46

# The core's corner lies on the site grid, and its height is whole rows
CORE_WEST  = math.ceil(CORE_MARGIN / SITE_WIDTH) * SITE_WIDTH
CORE_SOUTH = math.ceil(CORE_MARGIN / ROW_HEIGHT) * ROW_HEIGHT
CORE_ROWS  = math.floor((DIE_HEIGHT - CORE_MARGIN - CORE_SOUTH) / ROW_HEIGHT)

# Macro rows from north to south, each as its west and east column
ROWS = [
    (["u_profile"],  ["u_flow"]),
    (["u_link"],     ["u_next_0", "u_next_1"]),
    (["u_desc_0"],   ["u_desc_1"]),
    (["u_bucket_0"], ["u_bucket_1"]),
    (["u_bucket_2"], ["u_bucket_3"]),
    (["u_bucket_4"], ["u_bucket_5"]),
]

# Macros mirrored about the x axis. u_profile turns its write and register
# read pins (din0, dout0) to the strip above row 1, towards the register
# block, and its sampler read pins (dout1) to the channel below, which
# otherwise carries more nets at its west end than it has tracks.
MIRRORED = {"u_profile"}

# The channels and strips take no cells in global placement beyond the
# capture registers placed beside the pins, so that their tracks stay with
# the macro nets and the logic that joins several macros stays in the band
CHANNEL_DENSITY = 0

# The band just west of each channel mouth keeps room for the nets that fan
# out there
MOUTH_DENSITY = 30
EMPTY_SLOT_DENSITY = 0
MOUTH_WIDTH   = 60.0
MOUTH_MARGIN  = 20.0

# West edge groups from north to south, and the north edge from west to east
WEST_PITCH  = 4.0
NORTH_PITCH = 5.0
WEST_LAYER  = "met3"
NORTH_LAYER = "met2"


def bus(name, width, descending=True):
    bits = range(width - 1, -1, -1) if descending else range(width)
    return [f"{name}[{bit}]" for bit in bits]


DESCRIPTOR_PINS = ["desc_in_valid", "desc_in_ready"] + bus("desc_in_data", 80)
RELEASE_PINS    = ["rel_out_valid", "rel_out_ready"] + bus("rel_out_data", 40)
TIME_PINS       = bus("tod", 32)
NORTH_PINS      = (["cfg_req", "cfg_write"] + bus("cfg_addr", 12) + bus("cfg_wdata", 32)
                   + ["cfg_ack"] + bus("cfg_rdata", 32)
                   + ["clk_cfg", "rst_cfg_n", "clk_core", "rst_core_n", "test_mode", "scan_en"]
                   + bus("scan_in", 9, descending=False) + bus("scan_out", 9, descending=False))


# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = pathlib.Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def sram_instances(netlist, sizes):
    found = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    for master, instance in pattern.findall(pathlib.Path(netlist).read_text()):
        if master in sizes:
            found[instance.lstrip("\\")] = master
    return found


def find_macro(instances, wrapper):
    """The SRAM of a wrapper, or None for a bucket macro that NUM_LINKS leaves out."""
    matches = [name for name in instances if re.search(rf"(^|\.){wrapper}\.u_macro$", name)]
    if not matches and wrapper.startswith("u_bucket_"):
        return None
    if len(matches) != 1:
        sys.exit(f"floorplan: {len(matches)} SRAM instances match {wrapper}.u_macro")
    return matches[0]


def slot_size(instances, sizes, wrapper, name):
    """A missing bucket macro keeps its slot, at the size of the others."""
    if name is None:
        buckets = [other for other in instances if re.search(r"u_bucket_\d+\.u_macro$", other)]
        return sizes[instances[buckets[0]]]
    return sizes[instances[name]]


def snap(value, grid, origin):
    return origin + round((value - origin) / grid) * grid


# -----------------------------------------------------------------------------
# Macro places
# -----------------------------------------------------------------------------

def place_macros(instances, sizes):
    """Slots of every wrapper as (wrapper, instance or None, x, y, width, height)."""
    core_bottom = CORE_SOUTH
    core_top    = CORE_SOUTH + CORE_ROWS * ROW_HEIGHT
    core_east   = DIE_WIDTH - CORE_MARGIN
    rows = []
    for west, east in ROWS:
        rows.append([(wrapper, find_macro(instances, wrapper)) for wrapper in west + east])
    heights = [max(slot_size(instances, sizes, wrapper, name)[1] for wrapper, name in row) for row in rows]
    stack = sum(heights) + CHANNEL * (len(rows) - 1)
    spare = core_top - core_bottom - stack - 2 * STRIP
    if spare < 0:
        sys.exit(f"floorplan: the macro stack is {-spare:.2f} um taller than the core allows")

    slots = []
    top = core_top - STRIP
    for row in rows:
        edge = core_east - EAST_GAP
        placed = []
        for wrapper, name in reversed(row):
            width, height = slot_size(instances, sizes, wrapper, name)
            x = snap(edge - width, SITE_WIDTH, CORE_WEST)
            if x + width > edge + 1e-6:
                x -= SITE_WIDTH
            y = snap(top - height, ROW_HEIGHT, core_bottom)
            if y + height > top + 1e-6:
                y -= ROW_HEIGHT
            placed.append((wrapper, name, round(x, 3), round(y, 3), width, height))
            edge = x - COLUMN_GAP
        slots += reversed(placed)
        top = min(slot[3] for slot in placed) - CHANNEL
    if top + CHANNEL - STRIP < core_bottom - 1e-6:
        sys.exit("floorplan: the strip below the last row is narrower than its target")
    return slots


# -----------------------------------------------------------------------------
# Channel blockages
# -----------------------------------------------------------------------------

def channel_blockages(slots):
    box = {wrapper: (x, y, x + width, y + height) for wrapper, _, x, y, width, height in slots}
    rows = [[box[wrapper] for wrapper in west + east] for west, east in ROWS]
    core_east = DIE_WIDTH - CORE_MARGIN
    core_top = CORE_SOUTH + CORE_ROWS * ROW_HEIGHT
    # A channel reaches from the westmost edge of its two rows, and from the
    # lowest top of the row below to the highest bottom of the row above, so
    # that it also covers the step where u_link stands out west of its
    # neighbours; the parts over macros hold no rows and cost nothing
    spans = [(rows[0][0][0], min(b[3] for b in rows[0]), core_top)]
    for upper, lower in zip(rows, rows[1:]):
        spans.append((min(upper[0][0], lower[0][0]), min(b[3] for b in lower), max(b[1] for b in upper)))
    spans.append((rows[-1][0][0], CORE_SOUTH, max(b[1] for b in rows[-1])))

    regions = []
    for mouth, bottom, top in spans:
        regions.append(((mouth, bottom, core_east, top), CHANNEL_DENSITY))
        mouth_bottom = max(CORE_SOUTH, bottom - MOUTH_MARGIN)
        mouth_top = min(core_top, top + MOUTH_MARGIN)
        regions.append(((mouth - KEEP_OUT - MOUTH_WIDTH, mouth_bottom, mouth - KEEP_OUT, mouth_top), MOUTH_DENSITY))

    # An empty bucket slot lies behind the macros, away from the band, so it
    # takes no cells at all, and neither does the gap beside it, whose rows
    # stand only on the slot's side
    for _, name, x, y, width, height in slots:
        if name is None:
            regions.append(((x - COLUMN_GAP, y - KEEP_OUT, x + width + KEEP_OUT, y + height + KEEP_OUT), EMPTY_SLOT_DENSITY))
    return [(tuple(round(value, 3) for value in region), density) for region, density in regions]


# -----------------------------------------------------------------------------
# Pin places
# -----------------------------------------------------------------------------

def column(pins, centre, pitch):
    start = centre + pitch * (len(pins) - 1) / 2
    return [(pin, start - index * pitch) for index, pin in enumerate(pins)]


def place_pins(slots):
    bottoms = {wrapper: y for wrapper, _, _, y, _, _ in slots}
    tops = {wrapper: y + height for wrapper, _, _, y, _, height in slots}
    first_channel = (min(bottoms[wrapper] for wrapper in sum(ROWS[0], []))
                     + max(tops[wrapper] for wrapper in sum(ROWS[1], []))) / 2
    third_row = (min(bottoms[wrapper] for wrapper in sum(ROWS[2], []))
                 + max(tops[wrapper] for wrapper in sum(ROWS[2], []))) / 2

    west = column(DESCRIPTOR_PINS, first_channel, WEST_PITCH)
    west += column(RELEASE_PINS, third_row, WEST_PITCH)
    time_top = west[-1][1] - 10 * WEST_PITCH
    west += [(pin, time_top - index * WEST_PITCH) for index, pin in enumerate(TIME_PINS)]

    band_east = min(slot[2] for slot in slots) - KEEP_OUT
    band_centre = (CORE_MARGIN + band_east) / 2
    north = column(NORTH_PINS, band_centre, -NORTH_PITCH)
    if north[0][1] < CORE_MARGIN or north[-1][1] > band_east:
        sys.exit("floorplan: the north pins do not fit over the logic band")
    return west, north


# -----------------------------------------------------------------------------
# Tcl
# -----------------------------------------------------------------------------

def write_tcl(path, slots, blockages, west, north):
    core = (CORE_WEST, CORE_SOUTH, DIE_WIDTH - CORE_MARGIN, CORE_SOUTH + CORE_ROWS * ROW_HEIGHT)
    lines = [
        "# Generated by flow/floorplan.py from the netlist and the macro abstracts",
        "",
        f"set die_area  {{0 0 {DIE_WIDTH} {DIE_HEIGHT}}}",
        f"set core_area {{{core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}}}",
        f"set keep_out  {KEEP_OUT}",
        "",
        "proc place_macros {} {",
    ]
    for wrapper, name, x, y, _, _ in slots:
        if name is not None:
            orientation = "MX" if wrapper in MIRRORED else "R0"
            lines.append(f"    place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact")
    lines += ["}", "", "proc place_blockages {} {", "    set blockages {}"]
    for (x1, y1, x2, y2), density in blockages:
        lines.append(f"    lappend blockages [create_blockage -region {{{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}}} -max_density {density}]")
    lines += ["    return $blockages", "}", "", "proc place_ports {} {"]
    for pin, y in west:
        lines.append(f"    place_pin -pin_name {{{pin}}} -layer {WEST_LAYER} -location {{0 {y:.3f}}} -force_to_die_boundary")
    for pin, x in north:
        lines.append(f"    place_pin -pin_name {{{pin}}} -layer {NORTH_LAYER} -location {{{x:.3f} {DIE_HEIGHT}}} -force_to_die_boundary")
    lines += ["}", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Writes the floorplan places of yurt_dls as Tcl.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    instances = sram_instances(arguments.netlist, sizes)
    slots = place_macros(instances, sizes)
    placed = {name for _, name, _, _, _, _ in slots if name is not None}
    if placed != set(instances):
        sys.exit(f"floorplan: SRAM instances with no place: {sorted(set(instances) - placed)}")
    west, north = place_pins(slots)
    write_tcl(arguments.output, slots, channel_blockages(slots), west, north)

if __name__ == "__main__":
    main()
