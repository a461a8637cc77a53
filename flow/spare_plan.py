#!/usr/bin/env python3
# =============================================================================
# spare_plan.py   Places of the spare-cell islands of B0
# =============================================================================

import argparse
import re
import sys

import numpy

FREE_CELLS = ("__fill_", "__decap_")
NOT_LOGIC  = FREE_CELLS + ("__tapvpwrvgnd_", "__diode_", "sky130_sram_")
TIE_CELL   = "sky130_fd_sc_hd__conb_1"
ORIENTS    = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def read_def(path):
    rows = []
    components = []
    units = 1000
    section = None
    component = re.compile(r"^- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("ROW "):
                words = line.split()
                rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif section == "components" and line.startswith("- "):
                match = component.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
    return units, rows, components


def read_wiring(path):
    # Boxes of li1 and met1 signal wiring, and of the li1 and met1 sides of
    # vias, by net
    boxes = []
    clocks = set()
    start = 0
    inside = False
    token = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|(\S+)")
    net = None
    layer = None
    last = None
    margin = 90
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            if text.startswith("- "):
                net = text.split()[1]
                start = len(boxes)
            if "+ USE CLOCK" in text:
                clocks.update(box[0] for box in boxes[start:])
                clocks.add(net)
            words = token.findall(text)
            index = 0
            while index < len(words):
                x, y, word = words[index]
                if word in ("ROUTED", "NEW", "FIXED"):
                    layer = words[index + 1][2]
                    last = None
                    index += 2
                    continue
                if word == "RECT":
                    index += 3
                    continue
                if x:
                    point = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                    if layer in ("li1", "met1") and last is not None:
                        boxes.append((net, min(last[0], point[0]) - margin, min(last[1], point[1]) - margin,
                                      max(last[0], point[0]) + margin, max(last[1], point[1]) + margin))
                    last = point
                elif word.startswith(("L1M1", "M1M2")) and last is not None:
                    boxes.append((net, last[0] - margin, last[1] - margin, last[0] + margin, last[1] + margin))
                index += 1
    return [box for box in boxes if box[0] not in clocks], [box for box in boxes if box[0] in clocks]


class Sites:
    """Free sites of every row, by row origin."""

    def __init__(self, rows, units, site_width):
        self.units = units
        self.site = int(round(site_width * units))
        self.rows = sorted(rows, key=lambda row: (row[1], row[0]))
        self.free = [numpy.ones(row[3], dtype=bool) for row in self.rows]
        self.row_y = numpy.array([row[1] for row in self.rows])

    def rows_at(self, y0, y1):
        first = numpy.searchsorted(self.row_y, y0 - self.height, side="right")
        last = numpy.searchsorted(self.row_y, y1, side="left")
        return range(first, last)

    def occupy(self, x0, y0, x1, y1):
        for index in self.rows_at(y0, y1):
            row = self.rows[index]
            first = max(0, (x0 - row[0]) // self.site)
            last = min(row[3], -(-(x1 - row[0]) // self.site))
            if last > first:
                self.free[index][first:last] = False


def kmeans(points, count, iterations):
    # Seeds in the cells' own order, so that the result repeats exactly
    step = len(points) / count
    centres = points[[int(index * step) for index in range(count)]].copy()
    for _ in range(iterations):
        distance = numpy.abs(points[:, None, 0] - centres[None, :, 0]) + numpy.abs(points[:, None, 1] - centres[None, :, 1])
        nearest = distance.argmin(axis=1)
        for index in range(count):
            members = points[nearest == index]
            if len(members):
                centres[index] = members.mean(axis=0)
    return centres


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", nargs="+", required=True, help="CELL:COUNT, without the library prefix")
    parser.add_argument("--cells-per-island", type=int, default=1000)
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--radius", type=float, default=25.0)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    units, rows, components = read_def(args.def_file)
    site_width = sizes["sky130_fd_sc_hd__fill_1"][0]
    sites = Sites(rows, units, site_width)
    sites.height = int(round(sizes["sky130_fd_sc_hd__fill_1"][1] * units))

    # Occupied sites, with fill taken as free
    logic = []
    registers = []
    for name, master, x, y, orient in components:
        if any(kind in master for kind in FREE_CELLS):
            continue
        if master not in sizes:
            sys.exit(f"no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x1, y1 = x + int(round(width * units)), y + int(round(height * units))
        sites.occupy(x, y, x1, y1)
        centre = ((x + x1) / 2 / units, (y + y1) / 2 / units)
        if not any(kind in master for kind in NOT_LOGIC):
            logic.append(centre)
        if "__sdf" in master:
            registers.append((name, centre))

    # Sites with li1 or met1 wiring over them are taken only where an island
    # finds no room without them, and that wiring is routed again
    # Clock wiring is never routed again, so no spare goes under it
    wiring, clock_wiring = read_wiring(args.def_file)
    for net, x0, y0, x1, y1 in clock_wiring:
        sites.occupy(x0, y0, x1, y1)
    sites.clear = [numpy.ones(row[3], dtype=bool) for row in sites.rows]
    for net, x0, y0, x1, y1 in wiring:
        for index in sites.rows_at(y0, y1):
            row = sites.rows[index]
            first = max(0, (x0 - row[0]) // sites.site)
            last = min(row[3], -(-(x1 - row[0]) // sites.site))
            if last > first:
                sites.clear[index][first:last] = False

    mix = []
    for item in args.mix:
        cell, count = item.split(":")
        mix += ["sky130_fd_sc_hd__" + cell] * int(count)
    mix.append(TIE_CELL)
    # Widest first, so that the flip-flop finds its sites before the gates
    mix.sort(key=lambda master: -sizes[master][0])

    islands = []

    def place_island(cx, cy):
        # The island goes to the first spot, by distance from the asked
        # centre, where every cell fits within the radius
        offsets = sorted({(dx, dy) for dx in range(-150, 151, 10) for dy in range(-150, 151, 10)},
                         key=lambda point: (abs(point[0]) + abs(point[1]), point))
        for strict in (True, False):
            for offset in offsets:
                if strict and abs(offset[0]) + abs(offset[1]) > 60:
                    break
                taken = try_island(cx + offset[0], cy + offset[1], strict)
                if taken:
                    return taken
        return None

    def try_island(cx, cy, strict):
        taken = []
        trial = {}
        for master in mix:
            width = int(round(sizes[master][0] * units)) // sites.site
            pad = 1 if master == TIE_CELL else 0
            best = None
            for index in sites.rows_at(int((cy - args.radius) * units), int((cy + args.radius) * units)):
                row = sites.rows[index]
                free = trial.get(index, sites.free[index])
                if strict:
                    free = free & sites.clear[index]
                row_cy = (row[1] + sites.height / 2) / units
                dy = abs(row_cy - cy)
                want = int(round(((cx - sizes[master][0] / 2) * units - row[0]) / sites.site))
                need = width + 2 * pad
                runs = numpy.flatnonzero(numpy.diff(numpy.concatenate(([0], free.astype(numpy.int8), [0]))))
                for start, stop in zip(runs[0::2], runs[1::2]):
                    if stop - start < need:
                        continue
                    first = min(max(want - pad, start), stop - need)
                    x = row[0] + (first + pad) * sites.site
                    dx = abs((x / units + sizes[master][0] / 2) - cx)
                    if dx + dy > args.radius:
                        continue
                    if best is None or (dx + dy, index, first) < best[0]:
                        best = ((dx + dy, index, first), index, first, x, row)
            if best is None:
                return None
            _, index, first, x, row = best
            trial.setdefault(index, sites.free[index].copy())[first:first + width + 2 * pad] = False
            taken.append((master, x, row[1], row[2]))
        # Complete only when every cell lies within the radius of the
        # island's own centre, the mean of its cells' centres
        middle = centre_of(taken)
        for master, x, y, orient in taken:
            cell_x = x / units + sizes[master][0] / 2
            cell_y = y / units + sites.height / 2 / units
            if abs(cell_x - middle[0]) + abs(cell_y - middle[1]) > args.radius:
                return None
        for index, free in trial.items():
            sites.free[index] = free
        return taken

    def centre_of(cells):
        xs = [x / units + sizes[master][0] / 2 for master, x, y, orient in cells]
        ys = [y / units + sites.height / 2 / units for master, x, y, orient in cells]
        return sum(xs) / len(xs), sum(ys) / len(ys)

    # Islands by the density of logic
    points = numpy.array(logic)
    count = max(1, int(round(len(points) / args.cells_per_island)))
    centres = kmeans(points, count, 20)
    for cx, cy in sorted(map(tuple, centres), key=lambda point: (point[1], point[0])):
        cells = place_island(cx, cy)
        if cells is None:
            sys.exit(f"no room for an island near ({cx:.1f}, {cy:.1f})")
        islands.append(("density", cells))

    # Islands for registers still out of reach, each centred on the register
    # that brings the most others into reach
    island_centres = [centre_of(cells) for _, cells in islands]
    positions = numpy.array([centre for _, centre in registers])

    def reaches():
        centres = numpy.array(island_centres)
        return numpy.abs(positions[:, None, :] - centres[None, :, :]).sum(axis=2).min(axis=1)

    def reach_of(register):
        x, y = register[1]
        return min(abs(x - ix) + abs(y - iy) for ix, iy in island_centres)

    added = 0
    while True:
        outside = numpy.flatnonzero(reaches() > args.reach)
        if len(outside) == 0:
            break
        left = positions[outside]
        gained = (numpy.abs(left[:, None, :] - left[None, :, :]).sum(axis=2) <= args.reach).sum(axis=1)
        chosen = outside[int(gained.argmax())]
        cells = place_island(*positions[chosen])
        if cells is None:
            sys.exit(f"no room for an island near {registers[chosen][0]}")
        island_centres.append(centre_of(cells))
        if reach_of(registers[chosen]) > args.reach:
            sys.exit(f"no island within reach of {registers[chosen][0]}")
        islands.append(("reach", cells))
        added += 1

    # Nets whose li1 or met1 wiring runs over a spare are routed again, since
    # the spares' own li1 and met1 would touch it
    bucket = 20000
    grid = {}
    for net, x0, y0, x1, y1 in wiring:
        for gx in range(x0 // bucket, x1 // bucket + 1):
            for gy in range(y0 // bucket, y1 // bucket + 1):
                grid.setdefault((gx, gy), []).append((net, x0, y0, x1, y1))
    crossing = set()
    for _, cells in islands:
        for master, x, y, orient in cells:
            x1 = x + int(round(sizes[master][0] * units))
            y1 = y + sites.height
            for gx in range(x // bucket, x1 // bucket + 1):
                for gy in range(y // bucket, y1 // bucket + 1):
                    for net, bx0, by0, bx1, by1 in grid.get((gx, gy), ()):
                        if bx0 < x1 and bx1 > x and by0 < y1 and by1 > y:
                            crossing.add(net)

    worst = max(registers, key=reach_of)
    with open(args.output, "w") as stream:
        stream.write("# Generated by flow/spare_plan.py from %s\n" % args.def_file)
        stream.write("set spare_crossing_nets {%s}\n" % " ".join("{%s}" % net for net in sorted(crossing)))
        stream.write("set spare_cells {}\n")
        for number, (_, cells) in enumerate(islands):
            counts = {}
            for master, x, y, orient in cells:
                short = master.replace("sky130_fd_sc_hd__", "")
                if master == TIE_CELL:
                    name = "spare_%03d_tie" % number
                else:
                    index = counts.get(short, 0)
                    counts[short] = index + 1
                    name = "spare_%03d_%s_%d" % (number, short, index)
                stream.write("lappend spare_cells {%s %s %d %d %s %03d}\n" % (name, master, x, y, ORIENTS[orient], number))

    spare_count = sum(len(cells) for _, cells in islands)
    with open(args.report, "w") as stream:
        stream.write("logic cells         %d\n" % len(points))
        stream.write("registers           %d\n" % len(registers))
        stream.write("islands             %d (%d by density, %d for reach)\n" % (len(islands), len(islands) - added, added))
        stream.write("spare cells         %d, tie cells included\n" % spare_count)
        stream.write("share of the cells  %.2f%%\n" % (100.0 * spare_count / len(points)))
        stream.write("spare area          %.1f um2\n" % sum(sizes[m][0] * sizes[m][1] for _, cells in islands for m, *_ in cells))
        stream.write("worst reach         %.1f um at %s\n" % (reach_of(worst), worst[0]))
        stream.write("nets routed again   %d, whose li1 or met1 ran over a spare\n" % len(crossing))
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
