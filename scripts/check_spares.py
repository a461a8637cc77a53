#!/usr/bin/env python3
# =============================================================================
# check_spares.py   Spare-cell islands of B0: mix, ties and reach
# =============================================================================

import argparse
import collections
import pathlib
import re
import sys

from check_floorplan import Report

LIBRARY    = "sky130_fd_sc_hd__"
TIE_CELL   = LIBRARY + "conb_1"
SHARE_PCT  = (1.0, 2.0)
SHOWN      = 10
NOT_BASE   = re.compile(r"__(fill|decap|tapvpwrvgnd|tap|diode)_")
REGISTER   = re.compile(r"__sdf")
SPARE      = re.compile(r"^spare_(\d{3})_(?:(tie)|(\w+)_(\d+))$")
COMPONENT  = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:\s.*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?)?\s*;\s*$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SECTION    = re.compile(r"^(COMPONENTS|NETS) (\d+) ;")


def read_lef(paths):
    """Class, size and signal pins of every LEF macro."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                macro = masters[name] = {"class": "", "size": None, "pins": {}}
                pin = None
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) >= 2:
                pin = macro["pins"][words[1]] = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif pin is not None and words == ["END", pin["name"]]:
                pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) >= 2:
                pin[words[0].lower()] = words[1]
            elif words == ["END", name]:
                macro = None
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
    for macro in masters.values():
        signal = [pin for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
        macro["inputs"] = sorted(pin["name"] for pin in signal if pin["direction"] == "INPUT")
        macro["outputs"] = sorted(pin["name"] for pin in signal if pin["direction"].startswith("OUTPUT"))
    return masters


def read_def(path):
    """Components, and the connections of the spares and of their tie nets."""
    units = None
    components = {}
    pins = collections.defaultdict(dict)
    nets = {}
    counts = {}
    section = None
    header = None

    def close(header):
        # A net's pins come before its first property or its closing semicolon
        text = re.split(r"\s[+;]", header + " ;", maxsplit=1)[0]
        match = re.match(r"-\s+(\S+)(.*)$", text)
        if match is None or CONNECTION.sub("", match.group(2)).strip():
            raise ValueError(f"{path}: unread net: {header[:120]}")
        net = match.group(1).replace("\\", "")
        connections = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(match.group(2))]
        counts["NETS"] = counts.get("NETS", 0) + 1
        if net.startswith("spare_"):
            nets[net] = connections
        for inst, pin in connections:
            if inst.startswith("spare_"):
                if pin in pins[inst]:
                    raise ValueError(f"{path}: pin {inst} {pin} on nets {pins[inst][pin]} and {net}")
                pins[inst][pin] = net

    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                match = SECTION.match(text)
                if match:
                    section = match.group(1)
                    counts[section + " stated"] = int(match.group(2))
                continue
            if not text:
                continue
            if text == f"END {section}":
                if header is not None:
                    close(header)
                    header = None
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if match is None:
                    raise ValueError(f"{path}: unread component line: {text[:120]}")
                name, master, status, x, y, orient = match.groups()
                place = (int(x), int(y)) if x is not None else None
                components[name.replace("\\", "")] = (master, status, place, orient)
            elif text.startswith("- "):
                if header is not None:
                    raise ValueError(f"{path}: unread net: {header[:120]}")
                header = text
            elif header is not None and text.startswith("("):
                header += " " + text
            elif not text.startswith(("+", "NEW", ";")):
                raise ValueError(f"{path}: unread net line: {text[:120]}")
            if header is not None and re.search(r"(^|\s)[+;]", text):
                close(header)
                header = None

    if units is None:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS line")
    for section, found in (("COMPONENTS", len(components)), ("NETS", counts.get("NETS", 0))):
        if counts.get(section + " stated") != found:
            raise ValueError(f"{path}: {section} states {counts.get(section + ' stated')} and holds {found}")
    return units, components, pins, nets


def centre(component, masters, units):
    master, status, place, orient = component
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return place[0] / units + width / 2, place[1] / units + height / 2


def main():
    parser = argparse.ArgumentParser(description="Spare-cell islands of B0: mix, places, ties, reach and share.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--mix", nargs="+", required=True, help="CELL:COUNT of an island, tie cell aside")
    parser.add_argument("--reach", type=float, required=True, help="um from a register to an island, x plus y")
    parser.add_argument("--radius", type=float, default=25.0, help="um from an island's centre to its cells, x plus y")
    parser.add_argument("--used-allowed", action="store_true",
                        help="skip the tie checks of spares with an input on a net other than their tie net")
    parser.add_argument("--every-fault", action="store_true", help=f"list every fault, not {SHOWN} of each kind")
    arguments = parser.parse_args()

    report = Report()
    try:
        mix = collections.Counter()
        for item in arguments.mix:
            cell, count = item.split(":")
            mix[cell] += int(count)
        masters = read_lef(arguments.lef)
        units, components, pins, nets = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        report.check(False, f"inputs read: {error}")
        print("check_spares: inputs unread")
        sys.exit(1)

    faults = collections.defaultdict(list)
    unknown = sorted({master for master, *_ in components.values() if masters.get(master, {}).get("size") is None})
    for master in unknown:
        faults["read"].append(f"master {master} has no LEF size")
    placed = {name: component for name, component in components.items()
              if component[1] in ("PLACED", "FIXED") and component[0] not in unknown}

    # Islands by name
    islands = collections.defaultdict(dict)
    for name, (master, *_) in sorted(components.items()):
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match is None:
            faults["name"].append(f"{name} is named neither spare_NNN_CELL_K nor spare_NNN_tie")
            continue
        number, tie, cell, _ = match.groups()
        islands[number][name] = "tie" if tie else cell
        wanted = TIE_CELL if tie else LIBRARY + cell
        if master != wanted:
            faults["master"].append(f"{name} is a {master}, not a {wanted}")
        if name not in placed:
            faults["place"].append(f"{name} is not placed")

    # Mix and tie cell of every island
    for number, cells in sorted(islands.items()):
        found = collections.Counter(cell for cell in cells.values() if cell != "tie")
        for cell in sorted(set(mix) | set(found)):
            if found[cell] != mix[cell]:
                faults["mix"].append(f"island {number} holds {found[cell]} {cell} where the mix has {mix[cell]}")
        if "tie" not in cells.values():
            faults["mix"].append(f"island {number} has no tie cell spare_{number}_tie")

    # Cells within the radius of their island's centre
    centres = {}
    for number, cells in sorted(islands.items()):
        places = {name: centre(placed[name], masters, units) for name in cells if name in placed}
        if len(places) < len(cells):
            continue
        x = sum(point[0] for point in places.values()) / len(places)
        y = sum(point[1] for point in places.values()) / len(places)
        distance = {name: abs(point[0] - x) + abs(point[1] - y) for name, point in places.items()}
        outside = sorted((name for name in distance if distance[name] > arguments.radius), key=distance.get, reverse=True)
        if outside:
            faults["radius"].append(f"island {number} is incomplete: {len(outside)} of its {len(cells)} cells over "
                                    f"{arguments.radius:g} um from its centre ({x:.1f}, {y:.1f}), the farthest "
                                    f"{outside[0]} at {distance[outside[0]]:.1f} um")
        else:
            centres[number] = (x, y)

    # Spare inputs on the tie net, outputs open, the tie cell alone driving it
    used = []
    for number, cells in sorted(islands.items()):
        net = f"spare_{number}_low"
        tie = f"spare_{number}_tie"
        inputs = set()
        for name, cell in sorted(cells.items()):
            master = masters.get(components[name][0])
            if master is None:
                continue
            connected = pins.get(name, {})
            if cell == "tie":
                if "HI" in connected and not arguments.used_allowed:
                    faults["output"].append(f"{name} output HI is on net {connected['HI']}, not open")
                continue
            inputs |= {(name, pin) for pin in master["inputs"]}
            off = [pin for pin in master["inputs"] if connected.get(pin) != net]
            if arguments.used_allowed and any(pin in connected for pin in off):
                used.append(name)
                continue
            for pin in off:
                where = f"on net {connected[pin]}" if pin in connected else "unconnected"
                faults["input"].append(f"{name} input {pin} is {where}, not on {net}")
            for pin in master["outputs"]:
                if pin in connected:
                    faults["output"].append(f"{name} output {pin} is on net {connected[pin]}, not open")
        if net not in nets:
            faults["tie net"].append(f"island {number} has no tie net {net}")
            continue
        drivers = []
        for inst, pin in nets[net]:
            master = masters.get(components.get(inst, ("",))[0], {})
            if inst == "PIN" or pin in master.get("outputs", ()):
                drivers.append((inst, pin))
            elif (inst, pin) not in inputs:
                faults["tie net"].append(f"tie net {net} reaches {inst} pin {pin}, which is no input of island {number}")
        if drivers != [(tie, "LO")]:
            shown = ", ".join(f"{inst} {pin}" for inst, pin in drivers) or "nothing"
            faults["tie net"].append(f"tie net {net} is driven by {shown}, not by {tie} LO alone")

    for net in sorted(nets):
        match = re.match(r"^spare_(\d{3})_low$", net)
        if match and match.group(1) not in islands:
            faults["tie net"].append(f"tie net {net} belongs to no island")

    # Reach of every register
    registers = [name for name, (master, *_) in components.items() if REGISTER.search(master) and not name.startswith("spare_")]
    reach = []
    for name in registers:
        if name not in placed:
            faults["place"].append(f"register {name} is not placed")
            continue
        x, y = centre(placed[name], masters, units)
        distance, number = min(((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in centres.items()),
                               default=(float("inf"), "none"))
        reach.append((distance, name, number))
    reach.sort(key=lambda item: (-item[0], item[1]))
    for distance, name, number in reach:
        if distance > arguments.reach:
            faults["reach"].append(f"register {name} is {distance:.1f} um from the nearest complete island ({number}), "
                                   f"reach {arguments.reach:g} um")

    # Share of the placed standard cells
    spares = [name for cells in islands.values() for name in cells]
    base = [name for name, (master, *_) in placed.items()
            if masters[master]["class"] == "CORE" and not NOT_BASE.search(master) and not name.startswith("spare_")]
    share = 100.0 * len(spares) / len(base) if base else float("inf")

    # Faults, a few of each kind unless every one is asked for
    limit = None if arguments.every_fault else SHOWN
    for kind, lines in faults.items():
        for line in lines[:limit]:
            report.check(False, line.replace("\\", ""))
        if limit is not None and len(lines) > limit:
            report.check(False, f"{len(lines) - limit} more faults of kind '{kind}', {len(lines)} in all")

    types = collections.Counter(cell for cells in islands.values() for cell in cells.values())
    print("      spare cells by type: " + ", ".join(f"{cell} {types[cell]}" for cell in sorted(types)))
    report.check(bool(islands) and not faults["name"] and not faults["master"] and not faults["mix"],
                 f"{len(islands)} islands, each to hold {' '.join(arguments.mix)} and a tie cell "
                 f"({sum(mix.values()) + 1} cells)")
    report.check(bool(islands) and len(centres) == len(islands),
                 f"{len(centres)} of {len(islands)} islands complete, every cell within {arguments.radius:g} um of the centre")
    report.check(bool(islands) and not faults["input"] and not faults["output"] and not faults["tie net"],
                 f"spare inputs on their island's tie net, driven by its LO alone, outputs open"
                 f"{f' ({len(used)} spares in use left out)' if arguments.used_allowed else ''}")
    if reach:
        distance, name, number = reach[0]
        report.check(distance <= arguments.reach,
                     f"worst reach {distance:.1f} um, register {name.replace(chr(92), '')} to island {number}, "
                     f"limit {arguments.reach:g} um ({len(reach)} registers, {len(faults['reach'])} beyond)")
    else:
        report.check(False, "no placed register found")
    report.check(SHARE_PCT[0] <= share <= SHARE_PCT[1],
                 f"{len(spares)} spare cells, tie cells included, are {share:.2f}% of the {len(base)} placed standard cells "
                 f"that are not fill, decap, tap, diode or spare, limit {SHARE_PCT[0]:g}% to {SHARE_PCT[1]:g}%")

    if report.failures:
        print(f"check_spares: {len(report.failures)} checks failed")
        sys.exit(1)
    print("check_spares: every check passed")


if __name__ == "__main__":
    main()
