#!/usr/bin/env python3
# =============================================================================
# route_demand.py   Route demand by net class and across floorplan cuts
# =============================================================================
#
# An unnamed cell takes the unit of the named cells on its nets, by vote
# over a few rounds, since flat synthesis names only registers and macros.
# Usage is counted on the guides, one track for each gcell edge that a
# guide box spans on met1 to met4.

import argparse
import collections
import re
import sys

GCELL_LAYERS = ("met1", "met2", "met3", "met4")
HORIZONTAL   = {"met1": True, "met2": False, "met3": True, "met4": False}
PITCH        = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
CLOCK_PINS   = {"CLK", "GATE", "clk0", "clk1"}
SCAN_PINS    = {"SCD"}
FANOUT_LIMIT = 32


def unit_of(name):
    name = name.replace("\\", "")
    match = re.match(r"(u_wheel\.g_link\[\d+\])", name)
    if match:
        return match.group(1)
    match = re.match(r"(g_bucket_\d+|u_[a-z_]+\d*)", name)
    if match:
        return match.group(1)
    return None


def unit_class(unit):
    if unit is None:
        return "?"
    if unit.startswith("u_wheel.g_link"):
        return "tiles"
    return unit


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

def read_lef_pins(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
            pins = {}
            for pin, pin_body in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)
                if rect:
                    x1, y1, x2, y2 = map(float, rect.groups())
                    pins[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            macros[name] = (width, height, pins)
    return macros


def orient(x, y, width, height, orientation):
    table = {
        "N":  lambda: (x, y),
        "FS": lambda: (x, height - y),
        "S":  lambda: (width - x, height - y),
        "FN": lambda: (width - x, y),
        "W":  lambda: (height - y, x),
        "E":  lambda: (y, width - x),
        "FW": lambda: (y, x),
        "FE": lambda: (height - y, width - x),
    }
    return table[orientation]()


def read_def(path, macros):
    text = open(path).read()
    unit = 1000.0
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        unit = float(match.group(1))
    die = tuple(float(v) / unit for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups())
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orientation in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        components[name] = (master, float(x) / unit, float(y) / unit, orientation)
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for block in section.split(";\n")[0:]:
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", block)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
        if match and place:
            pins[match.group(1)] = (float(place.group(1)) / unit, float(place.group(2)) / unit)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for block in re.split(r"\n\s*-\s+", section)[1:]:
        head = block.split(None, 1)
        name = head[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
    return die, components, pins, nets


def pin_place(component, pin, components, macros, ports):
    if component == "PIN":
        return ports.get(pin)
    master, x, y, orientation = components[component]
    if master in macros:
        width, height, pins = macros[master]
        if pin in pins:
            dx, dy = orient(pins[pin][0], pins[pin][1], width, height, orientation)
            return (x + dx, y + dy)
        return (x + width / 2, y + height / 2)
    return (x + 1.0, y + 1.36)


def read_guides(path):
    guides = {}
    name = None
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        if line == "(":
            guides[name] = []
        elif line == ")":
            name = None
        elif name is not None and name in guides:
            x1, y1, x2, y2, layer = line.split()
            guides[name].append((int(x1) / 1000, int(y1) / 1000, int(x2) / 1000, int(y2) / 1000, layer))
        else:
            name = line
    return guides


# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

def label_cells(components, nets, macros):
    label = {}
    for name in components:
        label[name] = unit_of(name)
    neighbours = collections.defaultdict(list)
    for net, terms in nets.items():
        cells = [c for c, _ in terms if c != "PIN"]
        if len(cells) > FANOUT_LIMIT or len(cells) < 2:
            continue
        for cell in cells:
            neighbours[cell].append(cells)
    for _ in range(8):
        changed = 0
        for cell in components:
            if label[cell] is not None or components[cell][0].startswith("sky130_fd_sc_hd__tap"):
                continue
            votes = collections.Counter()
            for cells in neighbours[cell]:
                for other in cells:
                    if other != cell and label.get(other):
                        votes[label[other]] += 1.0 / len(cells)
            if votes:
                label[cell] = votes.most_common(1)[0][0]
                changed += 1
        if not changed:
            break
    return label


def net_class(name, terms, label, components, macros):
    pins = [pin for _, pin in terms]
    if any(pin in CLOCK_PINS for pin in pins) and not any(
            pin in ("D", "A", "B", "A1", "A2", "B1", "C", "S") for pin in pins[1:]):
        return "clock"
    cells = [c for c, _ in terms if c != "PIN"]
    macro_cells = [c for c in cells if components[c][0] in macros]
    if macro_cells:
        return "macro " + unit_class(label.get(macro_cells[0]))
    loads = [(c, p) for c, p in terms if c != "PIN"]
    if loads and all(p in SCAN_PINS or p in ("Q", "X", "Y") for _, p in loads) and any(p in SCAN_PINS for _, p in loads):
        return "scan chain"
    if any(c == "PIN" for c, _ in terms):
        return "ports"
    units = {label.get(c) for c in cells}
    classes = {unit_class(u) for u in units}
    tiles = sum(1 for u in units if u and u.startswith("u_wheel.g_link"))
    if "u_enqueue" in classes and tiles >= 3:
        return "enqueue broadcast"
    if tiles >= 3:
        return "wheel broadcast"
    if "u_pick" in classes and "tiles" in classes:
        return "scanners into the pick"
    if classes == {"tiles"} and tiles == 1:
        return "link tile own"
    if len(classes) == 1:
        return next(iter(classes)) + " own"
    return "between units"


def guide_usage(boxes):
    usage = 0.0
    length = 0.0
    for x1, y1, x2, y2, layer in boxes:
        if layer not in GCELL_LAYERS:
            continue
        span = (x2 - x1) if HORIZONTAL[layer] else (y2 - y1)
        edges = max(0, round(span / 6.9) - 1)
        usage += edges
        length += edges * 6.9
    return usage, length


# -----------------------------------------------------------------------------
# Cuts
# -----------------------------------------------------------------------------

def cut_crossings(cut, guides, classes):
    x1, y1, x2, y2 = cut
    vertical = abs(x1 - x2) < 1e-6
    counts = collections.Counter()
    by_class = collections.Counter()
    for net, boxes in guides.items():
        # One track for each gcell that a net's guide crosses the cut in, on
        # each layer, however many of its boxes overlap there
        crossings = set()
        for bx1, by1, bx2, by2, layer in boxes:
            if layer not in GCELL_LAYERS:
                continue
            if vertical and HORIZONTAL[layer] and bx1 < x1 < bx2 and min(y1, y2) <= (by1 + by2) / 2 <= max(y1, y2):
                crossings.add((layer, by1, by2))
            if not vertical and not HORIZONTAL[layer] and by1 < y1 < by2 and min(x1, x2) <= (bx1 + bx2) / 2 <= max(x1, x2):
                crossings.add((layer, bx1, bx2))
        for layer, _, _ in crossings:
            counts[layer] += 1
        if crossings:
            by_class[classes.get(net, "?")] += 1
    length = abs(y2 - y1) if vertical else abs(x2 - x1)
    tracks = {layer: int(length / PITCH[layer]) for layer in GCELL_LAYERS
              if HORIZONTAL[layer] == vertical}
    return counts, tracks, by_class


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cut", action="append", default=[])
    parser.add_argument("--pairs", type=int, default=30)
    args = parser.parse_args()

    macros = read_lef_pins(args.lef)
    die, components, ports, nets = read_def(args.def_file, macros)
    guides = read_guides(args.guide)
    if not nets or not guides:
        sys.exit("route_demand: no nets or no guides read")
    missing = [n for n in nets if n not in guides and len(nets[n]) > 1]
    label = label_cells(components, nets, macros)
    unlabelled = sum(1 for c in components if label[c] is None
                     and not components[c][0].startswith("sky130_fd_sc_hd__tap"))

    classes = {}
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    pairs = collections.Counter()
    for name, terms in nets.items():
        places = [pin_place(c, p, components, macros, ports) for c, p in terms]
        places = [p for p in places if p]
        if len(places) < 2:
            continue
        cls = net_class(name, terms, label, components, macros)
        classes[name] = cls
        xs = [p[0] for p in places]
        ys = [p[1] for p in places]
        usage, length = guide_usage(guides.get(name, []))
        row = rows[cls]
        row[0] += 1
        row[1] += (max(xs) - min(xs)) + (max(ys) - min(ys))
        row[2] += length
        row[3] += usage
        units = sorted({unit_class(label.get(c)) if c != "PIN" else "ports" for c, _ in terms})
        if len(units) == 2 and cls != "clock":
            pairs[tuple(units)] += 1

    total = [sum(r[i] for r in rows.values()) for i in range(4)]
    print(f"die {die[2]:.1f} x {die[3]:.1f} um; cells {len(components)}, unlabelled {unlabelled}; "
          f"nets {len(nets)}, without guides {len(missing)}")
    print()
    print(f"{'class':<28}{'nets':>8}{'HPWL mm':>10}{'route mm':>10}{'edges':>10}{'share':>8}")
    for cls, row in sorted(rows.items(), key=lambda item: -item[1][3]):
        print(f"{cls:<28}{row[0]:>8}{row[1] / 1000:>10.1f}{row[2] / 1000:>10.1f}{row[3]:>10.0f}"
              f"{100 * row[3] / total[3]:>7.1f}%")
    print(f"{'total':<28}{total[0]:>8}{total[1] / 1000:>10.1f}{total[2] / 1000:>10.1f}{total[3]:>10.0f}")
    print()
    print("nets between two unit classes (clock excluded)")
    for (a, b), count in pairs.most_common(args.pairs):
        print(f"  {a:<16} {b:<16} {count:>6}")
    print()
    for text in args.cut:
        name, coords = text.split(":")
        cut = tuple(float(v) for v in coords.split(","))
        counts, tracks, by_class = cut_crossings(cut, guides, classes)
        used = sum(counts.values())
        held = sum(tracks.values())
        top = ", ".join(f"{c} {n}" for c, n in by_class.most_common(5))
        print(f"cut {name} {cut}: {used} crossings on {held} tracks ({100 * used / max(held, 1):.0f}%); "
              + ", ".join(f"{layer} {counts[layer]}/{tracks[layer]}" for layer in sorted(tracks)))
        print(f"    nets by class: {top}")


if __name__ == "__main__":
    main()
