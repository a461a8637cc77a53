#!/usr/bin/env python3
# =============================================================================
# concept_floorplan.py   Macro arrangements at 5.30 mm2
# =============================================================================

import argparse
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import floorplan as band

ROW_HEIGHT = 2.72
SITE_WIDTH = 0.46
KEEP_OUT   = 10.0
MARGIN     = 10.0

ROTATED = {"R90", "R270", "MXR90", "MYR90"}

# -----------------------------------------------------------------------------
# Concepts
# -----------------------------------------------------------------------------

# A concept gives its macros either as rows from north to south, each from
# west to east with the gaps between them, the gap to the core's east edge
# and the channel below it, or as slots at lower-left corners. The rotated
# macros' rings are not reached by the met5 straps (see pdn.tcl), so a
# concept is judged at global route only.
CONCEPTS = {
    "rotated_row": {
        "die": (1945.0, 2723.0),
        "strip_north": 40.0,
        "rows": [
            {"macros": [("u_link", "R0"), ("u_next_0", "R0"), ("u_next_1", "R0")],
             "gaps": 40.0, "east": 20.0, "below": 60.0},
            {"macros": [("u_profile", "MX"), ("u_flow", "R0")],
             "gaps": 40.0, "east": 20.0, "below": 60.0},
            {"macros": [("u_desc_0", "R0"), ("u_desc_1", "R0")],
             "gaps": 40.0, "east": 20.0, "below": 60.0},
            {"macros": [("u_bucket_0", "R0"), ("u_bucket_1", "R0")],
             "gaps": 40.0, "east": 20.0, "below": 60.0},
            {"macros": [("u_bucket_2", "R270"), ("u_bucket_3", "R90"), ("u_bucket_4", "R270")],
             "gaps": 80.0, "east": 60.0, "below": 30.0},
        ],
        "north_pitch": 3.5,
        "density": 0.62,
    },
    # Run 37's arrangement as its record gives it
    "run37": {
        "die": (1945.0, 2723.0),
        "slots": [
            ("u_link",     "MX",   712.12,  2230.30),
            ("u_profile",  "MX",   1231.90, 2230.30),
            ("u_desc_0",   "R0",   508.70,  1753.76),
            ("u_desc_1",   "R0",   1231.90, 1753.76),
            ("u_bucket_0", "MX",   508.70,  1153.20),
            ("u_bucket_1", "MX",   1231.90, 1153.20),
            ("u_bucket_2", "R0",   508.70,  676.66),
            ("u_bucket_3", "R0",   1231.90, 676.66),
            ("u_bucket_4", "MX",   508.70,  76.12),
            ("u_flow",     "MX",   1231.90, 76.12),
            ("u_next_0",   "R0",   10.12,   2200.38),
            ("u_next_1",   "R0",   10.12,   75.88),
        ],
        "north_pitch": 3.0,
        "north_east": 700.0,
        "west_centres": (0.72, 0.45),
        "density": 0.62,
    },
    "columns": {
        "die": (1945.0, 2723.0),
        "slots": [
            ("u_profile",  "R270", 325.38,  1988.74),
            ("u_flow",     "R270", 325.38,  1275.64),
            ("u_desc_0",   "R270", 325.38,  562.54),
            ("u_desc_1",   "R90",  891.92,  1988.74),
            ("u_bucket_0", "R90",  891.92,  1275.64),
            ("u_bucket_1", "R90",  891.92,  562.54),
            ("u_bucket_2", "R270", 1458.46, 1988.74),
            ("u_bucket_3", "R270", 1458.46, 1275.64),
            ("u_bucket_4", "R270", 1458.46, 562.54),
            ("u_link",     "R0",   444.62,  105.04),
            ("u_next_0",   "R0",   964.40,  56.08),
            ("u_next_1",   "R0",   1459.70, 56.08),
        ],
        "north_pitch": 2.5,
        "west_centres": (0.80, 0.55),
        "density": 0.62,
    },
    "frame": {
        "die": (1945.0, 2723.0),
        "slots": [
            ("u_profile",  "R270", 535.38,  2013.74),
            ("u_flow",     "R90",  1001.92, 2013.74),
            ("u_desc_0",   "R270", 1468.46, 2013.74),
            ("u_desc_1",   "R0",   1231.90, 1417.20),
            ("u_bucket_0", "MX",   1231.90, 940.66),
            ("u_bucket_1", "R90",  68.84,   27.20),
            ("u_bucket_2", "R270", 535.38,  27.20),
            ("u_bucket_3", "R90",  1001.92, 27.20),
            ("u_bucket_4", "R270", 1468.46, 27.20),
            ("u_next_0",   "R0",   10.12,   1537.28),
            ("u_next_1",   "R0",   10.12,   740.30),
            ("u_link",     "R0",   620.00,  1540.00),
        ],
        "north_pitch": 3.5,
        "north_east": 525.0,
        "west_pitch": 1.8,
        "west_centres": (0.531, 0.4865),
        "density": 0.62,
    },
}

# The frame with a 40 um channel under the north row and u_link moved clear
# of the north row's gaps, into the middle of the region
CONCEPTS["frame_centre_link"] = dict(
    CONCEPTS["frame"],
    slots=[slot for slot in CONCEPTS["frame"]["slots"] if slot[0] not in ("u_next_0", "u_link")]
    + [("u_next_0", "R0", 10.12, 1516.30), ("u_link", "R0", 560.00, 1150.00)],
    west_centres=(0.5239, 0.4823),
)


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def footprint(size, orientation):
    width, height = size
    return (height, width) if orientation in ROTATED else (width, height)


def snap_down(value, grid, origin):
    return origin + math.floor((value - origin) / grid + 1e-9) * grid


def place_macros(concept, instances, sizes):
    die_width, die_height = concept["die"]
    core_west = math.ceil(MARGIN / SITE_WIDTH) * SITE_WIDTH
    core_south = math.ceil(MARGIN / ROW_HEIGHT) * ROW_HEIGHT
    core_rows = math.floor((die_height - MARGIN - core_south) / ROW_HEIGHT)
    core_top = core_south + core_rows * ROW_HEIGHT
    core_east = die_width - MARGIN
    core = (core_west, core_south, core_east, core_top)

    if "slots" in concept:
        slots = []
        for wrapper, orientation, x, y in concept["slots"]:
            name = band.find_macro(instances, wrapper)
            width, height = footprint(sizes[instances[name]], orientation)
            x = snap_down(x, SITE_WIDTH, core_west)
            y = snap_down(y, ROW_HEIGHT, core_south)
            if x < core_west - 1e-6 or y < core_south - 1e-6 or x + width > core_east + 1e-6 or y + height > core_top + 1e-6:
                sys.exit(f"concept: {wrapper} leaves the core")
            slots.append((wrapper, name, round(x, 3), round(y, 3), width, height, orientation))
        boxes = [(x - KEEP_OUT, y - KEEP_OUT, x + w + KEEP_OUT, y + h + KEEP_OUT) for _, _, x, y, w, h, _ in slots]
        for i, a in enumerate(boxes):
            for j, b in enumerate(boxes[:i]):
                if a[0] < b[2] - KEEP_OUT and b[0] < a[2] - KEEP_OUT and a[1] < b[3] - KEEP_OUT and b[1] < a[3] - KEEP_OUT:
                    sys.exit(f"concept: {slots[i][0]} and {slots[j][0]} stand closer than a keep-out")
        return slots, core

    slots = []
    top = core_top - concept["strip_north"]
    for row in concept["rows"]:
        edge = core_east - row["east"]
        placed = []
        for wrapper, orientation in reversed(row["macros"]):
            name = band.find_macro(instances, wrapper)
            if name is None:
                sys.exit(f"concept: no macro for {wrapper}")
            width, height = footprint(sizes[instances[name]], orientation)
            x = snap_down(edge - width, SITE_WIDTH, core_west)
            y = snap_down(top - height, ROW_HEIGHT, core_south)
            placed.append((wrapper, name, round(x, 3), round(y, 3), width, height, orientation))
            edge = x - row["gaps"]
        slots += reversed(placed)
        top = min(slot[3] for slot in placed) - row["below"]
    bottom = top + concept["rows"][-1]["below"]
    if bottom - concept["rows"][-1]["below"] < core_south - 1e-6:
        sys.exit(f"concept: the stack is {core_south - top:.2f} um taller than the core")
    return slots, core


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

def place_pins(concept, slots, core):
    band_east = concept.get("north_east", min(slot[2] for slot in slots) - KEEP_OUT)
    band_centre = (core[0] + band_east) / 2
    north = band.column(band.NORTH_PINS, band_centre, -concept["north_pitch"])
    if north[0][1] < core[0] or north[-1][1] > band_east:
        sys.exit("concept: the north pins do not fit over the logic band")

    height = core[3] - core[1]
    descriptor, release = concept.get("west_centres", (0.72, 0.45))
    pitch = concept.get("west_pitch", band.WEST_PITCH)
    west = band.column(band.DESCRIPTOR_PINS, core[1] + descriptor * height, pitch)
    west += band.column(band.RELEASE_PINS, core[1] + release * height, pitch)
    time_top = west[-1][1] - 10 * pitch
    west += [(pin, time_top - index * pitch) for index, pin in enumerate(band.TIME_PINS)]
    for _, _, x, y, w, h, _ in slots:
        if x < core[0] + 60:
            for pin, place in west:
                if y - KEEP_OUT < place < y + h + KEEP_OUT:
                    sys.exit(f"concept: west pin {pin} stands beside a macro")
    return west, north


# -----------------------------------------------------------------------------
# Tcl
# -----------------------------------------------------------------------------

def write_tcl(path, concept, slots, core, west, north):
    die_width, die_height = concept["die"]
    lines = [
        "# Generated by flow/concept_floorplan.py from the netlist and the macro abstracts",
        "",
        f"set die_area  {{0 0 {die_width} {die_height}}}",
        f"set core_area {{{core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}}}",
        f"set keep_out  {KEEP_OUT}",
        f"set place_density {concept['density']}",
        "set upright_macros {" + " ".join(name for _, name, *_, orientation in slots if orientation not in ROTATED) + "}",
        "",
        "proc place_macros {} {",
    ]
    for wrapper, name, x, y, _, _, orientation in slots:
        lines.append(f"    place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact")
    # The whole core takes cells, channels and gaps included
    lines += ["}", "", "proc place_blockages {} {", "    return {}", "}", "", "proc place_ports {} {"]
    for pin, y in west:
        lines.append(f"    place_pin -pin_name {{{pin}}} -layer {band.WEST_LAYER} -location {{0 {y:.3f}}} -force_to_die_boundary")
    for pin, x in north:
        lines.append(f"    place_pin -pin_name {{{pin}}} -layer {band.NORTH_LAYER} -location {{{x:.3f} {die_height}}} -force_to_die_boundary")
    lines += ["}", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Writes the floorplan places of a concept as Tcl.")
    parser.add_argument("--concept", required=True, choices=sorted(CONCEPTS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    concept = CONCEPTS[arguments.concept]
    sizes = band.macro_sizes(arguments.lef)
    instances = band.sram_instances(arguments.netlist, sizes)
    slots, core = place_macros(concept, instances, sizes)
    placed = {slot[1] for slot in slots}
    if placed != set(instances):
        sys.exit(f"concept: SRAM instances with no place: {sorted(set(instances) - placed)}")
    west, north = place_pins(concept, slots, core)
    write_tcl(arguments.output, concept, slots, core, west, north)
    die_width, die_height = concept["die"]
    macro_area = sum(w * h for _, _, _, _, w, h, _ in slots)
    print(f"die {die_width} x {die_height} = {die_width * die_height / 1e6:.4f} mm2, "
          f"core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f}, macros {macro_area / 1e6:.3f} mm2")
    for slot in slots:
        print(f"  {slot[0]:<12} {slot[6]:<5} x {slot[2]:8.2f} .. {slot[2] + slot[4]:8.2f}   y {slot[3]:8.2f} .. {slot[3] + slot[5]:8.2f}")


if __name__ == "__main__":
    main()
