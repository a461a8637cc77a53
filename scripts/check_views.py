#!/usr/bin/env python3
# =============================================================================
# check_views.py   Agreement of the hand-off views of one revision
# =============================================================================

import argparse
import pathlib
import re
import sys

from check_floorplan import NORTH_PREFIX, TOP_LAYER, WEST_GROUPS

SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
STRAP_LAYER   = "met5"
POWER_PINS    = {"VDD": "POWER", "VSS": "GROUND"}
EDGE          = 0.005
STRAP_SPAN    = 0.95

# Stream numbers of the kit's metal layers: drawing, label and pin datatypes
GDS_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
LABEL      = 5
PIN        = 16
PIN_METAL  = 20

# Commands that a standalone SDC may hold, and those that may stand in brackets
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_case_analysis", "set_load",
    "set_driving_cell", "set_input_transition", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_units",
}
SDC_OBJECTS = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design", "list",
}


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text, details=()):
        details = list(details)
        shown = ", ".join(details[:6]) + (f" and {len(details) - 6} more" if len(details) > 6 else "")
        print(("ok    " if passed else "FAIL  ") + text + (f": {shown}" if shown else ""))
        if not passed:
            self.failures += 1
        return passed


def present(report, path, kind="view"):
    return report.check(path.is_file() and path.stat().st_size > 0, f"{kind} {path.name} present")


def difference(found, wanted, found_name):
    missing = sorted(wanted - found)
    extra = sorted(found - wanted)
    return [f"missing {name}" for name in missing] + [f"{found_name} has {name}" for name in extra]


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef(path):
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obstructions": {}}
    pin = None
    in_obstruction = False
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head == "MACRO":
            macro["name"] = words[1]
        elif head == "CLASS" and pin is None:
            macro["class"] = words[1]
        elif head == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif head == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif head == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = words[1]
        elif head == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
        elif head == "OBS":
            in_obstruction = True
        elif head == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            box = tuple(float(value) for value in words[1:5])
            if in_obstruction:
                macro["obstructions"].setdefault(layer, []).append(box)
            elif pin:
                macro["pins"][pin]["shapes"].append((layer, box))
    return macro


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"\\]+|[(){}:;,]')


def read_liberty(path):
    """Groups as (kind, arguments, attributes, groups)."""
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def arguments():
        nonlocal position
        values = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                values.append(tokens[position].strip('"'))
            position += 1
        position += 1
        return values

    def body():
        nonlocal position
        attributes = {}
        groups = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                values = arguments()
                if tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = body()
                    groups.append((name, values, inner_attributes, inner_groups))
                elif tokens[position] == ";":
                    position += 1
            else:
                position += 1
        position += 1
        return attributes, groups

    kind = tokens[0]
    position = 1
    values = arguments()
    position += 1
    attributes, groups = body()
    return (kind, values, attributes, groups)


def liberty_view(path):
    kind, names, attributes, groups = read_liberty(path)
    types = {values[0]: inner for name, values, inner, _ in groups if name == "type"}
    cells = [group for group in groups if group[0] == "cell"]
    view = {"library": names[0] if names else None, "voltage": attributes.get("nom_voltage"),
            "temperature": attributes.get("nom_temperature"), "cells": [group[1][0] for group in cells],
            "pins": {}, "power": {}}
    if not cells:
        return view
    _, _, _, members = cells[0]
    for name, values, inner, nested in members:
        if name == "pg_pin":
            view["power"][values[0]] = inner.get("pg_type")
        elif name == "pin":
            view["pins"][values[0]] = inner
        elif name == "bus":
            bits = [(group[1][0], group[2]) for group in nested if group[0] == "pin"]
            if not bits and inner.get("bus_type") in types:
                width = types[inner["bus_type"]]
                low, high = sorted((int(width["bit_from"]), int(width["bit_to"])))
                bits = [(f"{values[0]}[{index}]", inner) for index in range(low, high + 1)]
            for bit, bit_attributes in bits:
                view["pins"][bit] = {**inner, **bit_attributes}
    return view


def read_netlist(path, top):
    """Ports of module top, by bit, and the instance and supply counts."""
    ports = {}
    instances = 0
    supplies = {"VDD": 0, "VSS": 0}
    in_top = False
    with path.open() as stream:
        for line in stream:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", line)
            if declaration:
                direction, high, low, name = declaration.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{index}]"] = direction
                continue
            if re.match(r"\s*sky130_\S+\s+\S+\s*\(", line):
                instances += 1
            for supply in supplies:
                supplies[supply] += line.count(f"({supply})")
            if line.startswith("endmodule"):
                in_top = False
    return {"ports": ports, "instances": instances, "supplies": supplies}


def read_spef(path):
    design = None
    names = {}
    ports = {}
    nets = 0
    capacitance = 0.0
    section = None
    with path.open() as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                nets += 1
                capacitance += float(line.split()[2])
                continue
            words = line.split()
            if not words:
                continue
            if words[0].startswith("*") and not words[0][1:2].isdigit():
                section = {"*NAME_MAP": "names", "*PORTS": "ports"}.get(words[0])
                if words[0] == "*DESIGN":
                    design = words[1].strip('"')
            elif section == "names":
                names[words[0]] = words[1]
            elif section == "ports" and len(words) >= 2:
                ports[names.get(words[0], words[0]).replace("\\", "")] = words[1]
    return {"design": design, "ports": ports, "nets": nets, "capacitance": capacitance}


def read_gds(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    view = {"tops": [cell.name for cell in tops], "box": None, "labels": [], "pins": {}, "straps": []}
    if len(tops) != 1:
        return view
    top = tops[0]
    box = top.dbbox()
    view["box"] = (box.left, box.bottom, box.right, box.top)
    # Merged metal of the strap layer, through every cell
    strap_index = layout.find_layer(GDS_LAYERS[STRAP_LAYER], PIN_METAL)
    if strap_index is not None:
        straps = db.Region(top.begin_shapes_rec(strap_index))
        straps.merge()
        view["straps"] = [(polygon.is_box(), polygon.bbox().to_dtype(layout.dbu)) for polygon in straps.each()]

    numbers = {number: name for name, number in GDS_LAYERS.items()}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        name = numbers[info.layer]
        if info.datatype == LABEL:
            for shape in top.shapes(index).each(db.Shapes.STexts):
                text = shape.dtext
                view["labels"].append((text.string, name, text.x, text.y))
        elif info.datatype in (PIN, PIN_METAL):
            boxes = [shape.dbbox() for shape in top.shapes(index).each()]
            view["pins"][(name, info.datatype)] = [(box.left, box.bottom, box.right, box.top) for box in boxes]
    return view


def tcl_words(text):
    """Words of one Tcl command; a bracket word becomes a nested list."""
    words = []
    position = 0
    while position < len(text):
        character = text[position]
        if character.isspace():
            position += 1
        elif character == "{":
            depth = 0
            start = position
            while True:
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
                if depth == 0:
                    break
            words.append(("braced", text[start + 1:position - 1]))
        elif character == "[":
            depth = 0
            start = position
            while True:
                if text[position] == "{":
                    end = text.index("}", position)
                    position = end + 1
                    continue
                depth += {"[": 1, "]": -1}.get(text[position], 0)
                position += 1
                if depth == 0:
                    break
            words.append(("command", tcl_words(text[start + 1:position - 1])))
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            words.append(("bare", text[start:position]))
    return words


def read_sdc(path):
    commands = []
    pending = ""
    first = 0
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not pending:
            first = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        if text and not text.startswith("#"):
            commands.append((first, text, tcl_words(text)))
    return commands


def objects(words, getter):
    names = []
    for kind, value in words:
        if kind == "command" and value and value[0] == ("bare", getter):
            for inner_kind, inner in value[1:]:
                if inner_kind in ("braced", "bare") and not inner.startswith("-"):
                    names.extend(inner.split())
        elif kind == "command":
            names.extend(objects(value, getter))
    return names


def option(words, name):
    for index, (kind, value) in enumerate(words[:-1]):
        if kind == "bare" and value == name:
            return words[index + 1][1]
    return None


def numbers_after(words):
    return [float(value) for kind, value in words if kind == "bare" and re.fullmatch(r"-?\d+(\.\d+)?", value)]


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

def check_netlists(report, plain, power, top):
    signal = plain["ports"]
    report.check(bool(signal), f"netlist {top}.v has {len(signal)} port bits")
    report.check(not (set(signal) & set(POWER_PINS)), "netlist without power pins has no supply port",
                 sorted(set(signal) & set(POWER_PINS)))
    wanted = dict(signal, **{name: "inout" for name in POWER_PINS})
    report.check(power["ports"] == wanted, f"netlist {top}_power.v has the same ports and VDD, VSS",
                 difference(set(power["ports"]), set(wanted), "power netlist")
                 + [f"{name} {power['ports'][name]}" for name in sorted(set(power["ports"]) & set(wanted))
                    if power["ports"][name] != wanted[name]])
    report.check(plain["instances"] > 0 and plain["instances"] == power["instances"],
                 f"both netlists hold {plain['instances']} and {power['instances']} instances, equal")
    report.check(all(power["supplies"][name] > 0 for name in POWER_PINS) and not any(plain["supplies"].values()),
                 "supplies are wired in the power netlist only ("
                 + ", ".join(f"{name} {power['supplies'][name]}" for name in POWER_PINS) + ")")


def check_lef(report, lef, netlist, top):
    report.check(lef["name"] == top and lef["class"] == "BLOCK", f"LEF macro {lef['name']} of class {lef['class']}")
    pins = lef["pins"]
    signal = {name: pin for name, pin in pins.items() if name not in POWER_PINS}
    report.check(set(signal) == set(netlist), "LEF pins match the netlist ports",
                 difference(set(signal), set(netlist), "LEF"))
    directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    report.check(all(signal[name]["direction"] == directions[netlist[name]] for name in set(signal) & set(netlist)),
                 "LEF directions match the netlist",
                 [f"{name} {signal[name]['direction']}" for name in sorted(set(signal) & set(netlist))
                  if signal[name]["direction"] != directions[netlist[name]]])
    if not lef["size"]:
        report.check(False, "LEF gives the block's size")
        return
    width, height = lef["size"]

    # Pins on their edges and layers
    allowed = SIGNAL_LAYERS[:SIGNAL_LAYERS.index(TOP_LAYER) + 1]
    off_layer = []
    off_edge = []
    for name, pin in sorted(signal.items()):
        west = any(name.startswith(prefix) for prefix in WEST_GROUPS)
        north = any(name.startswith(prefix) for prefix in NORTH_PREFIX)
        if not pin["shapes"]:
            off_edge.append(f"{name} has no shape")
        for layer, (left, bottom, right, top_edge) in pin["shapes"]:
            if layer not in allowed:
                off_layer.append(f"{name} on {layer}")
            if not ((west and left <= EDGE) or (north and top_edge >= height - EDGE)):
                off_edge.append(f"{name} at ({left:.2f}, {bottom:.2f})")
    report.check(not off_layer, f"LEF signal pins on {allowed[0]} to {allowed[-1]}", off_layer)
    report.check(not off_edge, "LEF signal pins on their edges (descriptor, release and time ports west, "
                 "register, clock, reset and scan ports north)", off_edge)

    # Straps that the chip's met5 straps join
    for name, use in POWER_PINS.items():
        pin = pins.get(name)
        if not pin:
            report.check(False, f"LEF power pin {name} present")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        spans = [max((right - left) / width, (top_edge - bottom) / height)
                 for _, (left, bottom, right, top_edge) in pin["shapes"]]
        report.check(pin["use"] == use and layers == [STRAP_LAYER] and spans and min(spans) >= STRAP_SPAN,
                     f"LEF {name} is {len(spans)} {STRAP_LAYER} straps of use {pin['use']} "
                     f"across at least {min(spans, default=0) * 100:.1f}% of the block")

    # Obstructions
    closed = [layer for layer in SIGNAL_LAYERS
              if any(left <= EDGE and bottom <= EDGE and right >= width - EDGE and top_edge >= height - EDGE
                     for left, bottom, right, top_edge in lef["obstructions"].get(layer, []))]
    report.check(closed == SIGNAL_LAYERS, f"LEF obstructions close {', '.join(closed) or 'no layer'} over the block",
                 [f"{layer} open" for layer in SIGNAL_LAYERS if layer not in closed])
    report.check(STRAP_LAYER not in lef["obstructions"], f"LEF leaves {STRAP_LAYER} free of obstructions")


def check_gds(report, gds, lef, top):
    report.check(gds["tops"] == [top], f"GDS top cell {', '.join(gds['tops'])}")
    if gds["box"] and lef["size"]:
        left, bottom, right, top_edge = gds["box"]
        width, height = lef["size"]
        report.check(abs(left) <= EDGE and abs(bottom) <= EDGE and abs(right - width) <= EDGE
                     and abs(top_edge - height) <= EDGE,
                     f"GDS outline ({left:g}, {bottom:g}) to ({right:g}, {top_edge:g}) is the LEF size {width:g} by {height:g}")
    labels = {}
    for text, layer, x, y in gds["labels"]:
        labels.setdefault(text, []).append((layer, x, y))
    report.check(set(labels) == set(lef["pins"]), f"GDS labels name the {len(lef['pins'])} LEF pins",
                 difference(set(labels), set(lef["pins"]), "GDS"))

    def inside(point, box):
        x, y = point
        return box[0] - EDGE <= x <= box[2] + EDGE and box[1] - EDGE <= y <= box[3] + EDGE

    unplaced = []
    unmarked = []
    for text, places in sorted(labels.items()):
        shapes = lef["pins"].get(text, {}).get("shapes", [])
        for layer, x, y in places:
            if not any(shape_layer == layer and inside((x, y), box) for shape_layer, box in shapes):
                unplaced.append(text)
            for datatype in (PIN, PIN_METAL):
                if not any(inside((x, y), box) for box in gds["pins"].get((layer, datatype), [])):
                    unmarked.append(f"{text} on {layer}/{datatype}")
    for text in unplaced:
        report.check(False, f"GDS label {text} lies on a LEF pin of its layer")
    if not unplaced:
        report.check(True, f"GDS labels lie on LEF pins of their layers ({len(gds['labels'])} labels)")
    report.check(not unmarked, f"GDS pin shapes on datatypes {PIN} and {PIN_METAL} under every label", unmarked)

    # The abstract leaves the strap layer open, so all its metal must be pins
    straps = [box for name in POWER_PINS for layer, box in lef["pins"].get(name, {}).get("shapes", [])
              if layer == STRAP_LAYER]
    stray = [f"({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g})" for rectangle, box in gds["straps"]
             if not rectangle or not any(inside((box.left, box.bottom), strap) and inside((box.right, box.top), strap)
                                         for strap in straps)]
    report.check(bool(gds["straps"]) and not stray,
                 f"GDS {STRAP_LAYER} metal is {len(gds['straps'])} rectangles, each within a LEF power pin", stray)


def check_liberty(report, views, corners, netlist, lef, clocks, limit, revision, top):
    pin_sets = {}
    for corner in corners:
        path = views / f"{top}_{corner}.lib"
        if not present(report, path):
            continue
        view = liberty_view(path)
        match = re.fullmatch(r"\w\w_(n?)(\d+)C_(\d)v(\d+)", corner)
        temperature = (-1 if match.group(1) else 1) * float(match.group(2))
        voltage = float(f"{match.group(3)}.{match.group(4)}")
        report.check(view["library"] == f"{top}_{revision}_{corner}" and view["cells"] == [top],
                     f"{corner} Liberty library {view['library']} holds cell {', '.join(view['cells'])}")
        report.check(view["voltage"] is not None and abs(float(view["voltage"]) - voltage) < 1e-6
                     and view["temperature"] is not None and abs(float(view["temperature"]) - temperature) < 1e-6,
                     f"{corner} Liberty is at {view['voltage']} V and {view['temperature']} C")
        pins = view["pins"]
        pin_sets[corner] = {name: pin.get("direction") for name, pin in pins.items()}
        report.check(set(pins) == set(netlist), f"{corner} Liberty pins match the netlist ports",
                     difference(set(pins), set(netlist), "Liberty"))
        report.check(all(pins[name].get("direction") == netlist[name] for name in set(pins) & set(netlist)),
                     f"{corner} Liberty directions match the netlist",
                     [f"{name} {pins[name].get('direction')}, netlist {netlist[name]}"
                      for name in sorted(set(pins) & set(netlist)) if pins[name].get("direction") != netlist[name]])
        marked = {name for name, pin in pins.items() if pin.get("clock") == "true"}
        report.check(marked == clocks, f"{corner} Liberty clock pins are the SDC clock ports {', '.join(sorted(clocks))}",
                     difference(marked, clocks, "Liberty"))
        supplies = {name: kind for name, kind in view["power"].items()}
        wanted = {name: f"primary_{use.lower()}" for name, use in POWER_PINS.items()}
        report.check(supplies == wanted and all(lef["pins"].get(name, {}).get("use") == use
                                                for name, use in POWER_PINS.items()),
                     f"{corner} Liberty supply pins {', '.join(f'{name} {kind}' for name, kind in sorted(supplies.items()))} "
                     "match the LEF")
        over = [f"{name} {pin['max_transition']}" for name, pin in sorted(pins.items())
                if "max_transition" in pin and limit is not None and float(pin["max_transition"]) > limit + 1e-3]
        unset = [name for name, pin in sorted(pins.items())
                 if pin.get("direction") == "output" and "max_transition" not in pin]
        report.check(limit is not None and not over and not unset,
                     f"{corner} Liberty pin slew limits within the SDC's {limit} ns", over + [f"{name} unset" for name in unset])
    if len(pin_sets) > 1:
        first = next(iter(pin_sets.values()))
        report.check(all(pins == first for pins in pin_sets.values()), "Liberty pins and directions equal at every corner")


def check_spef(report, views, rc_corners, netlist, top):
    results = {}
    for rc in rc_corners:
        path = views / f"{top}_{rc}.spef"
        if not present(report, path):
            continue
        spef = read_spef(path)
        results[rc] = spef
        wanted = {name: {"input": "I", "output": "O", "inout": "B"}[direction] for name, direction in netlist.items()}
        report.check(spef["design"] == top and spef["ports"] == wanted,
                     f"{rc} SPEF of design {spef['design']} lists the {len(wanted)} netlist ports",
                     difference(set(spef["ports"]), set(wanted), "SPEF")
                     + [f"{name} {spef['ports'][name]}" for name in sorted(set(spef["ports"]) & set(wanted))
                        if spef["ports"][name] != wanted[name]])
    if len(results) == len(rc_corners):
        counts = {spef["nets"] for spef in results.values()}
        totals = [results[rc]["capacitance"] for rc in rc_corners]
        report.check(len(counts) == 1 and min(counts) > 0, f"SPEF corners hold {', '.join(str(count) for count in counts)} nets, equal")
        report.check(totals == sorted(totals) and len(set(totals)) == len(totals),
                     "SPEF capacitance rises " + ", ".join(f"{rc} {total:.1f} pF" for rc, total in zip(rc_corners, totals)))


def check_sdc(report, views, mode, source, netlist, top):
    """The written SDC of one mode; returns its clock ports and slew limit."""
    path = views / f"{top}_{mode}.sdc"
    model_path = views / f"{top}_{mode}_model.sdc"
    if not all([present(report, path), present(report, model_path), present(report, source, "source")]):
        return set(), None
    commands = read_sdc(path)

    # Literal values, no script and no variable
    faults = []

    def scan(number, words):
        for kind, value in words:
            if kind == "bare" and "$" in value:
                faults.append(f"line {number} reads a variable ({value})")
            elif kind == "bare" and "[" in value:
                faults.append(f"line {number} substitutes a command in {value}")
            elif kind == "command":
                name = value[0][1] if value else ""
                if name not in SDC_OBJECTS:
                    faults.append(f"line {number} computes [{name} ...]")
                scan(number, value)

    for number, text, words in commands:
        name = words[0][1]
        if name == "source":
            faults.append(f"line {number} sources {words[1][1] if len(words) > 1 else ''}".rstrip())
        elif name not in SDC_COMMANDS:
            faults.append(f"line {number} runs {name}")
        scan(number, words[1:])
    for fault in faults:
        report.check(False, f"{mode} SDC stands alone: {fault}")
    if not faults:
        report.check(bool(commands), f"{mode} SDC stands alone with literal values ({len(commands)} commands)")

    # Clocks and limits against the source
    clocks = {}
    for _, _, words in commands:
        if words[0][1] == "create_clock":
            clocks[option(words, "-name")] = (float(option(words, "-period")), objects(words, "get_ports"))
    source_text = source.read_text()
    source_clocks = {name: float(period) for name, period in
                     re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", source_text)}
    report.check({name: period for name, (period, _) in clocks.items()} == source_clocks and bool(clocks),
                 f"{mode} SDC clocks " + ", ".join(f"{name} {period:g} ns" for name, (period, _) in sorted(clocks.items()))
                 + " as in its source")
    clock_ports = {port for _, ports in clocks.values() for port in ports}
    report.check(all(netlist.get(port) == "input" for port in clock_ports),
                 f"{mode} SDC clocks enter at input ports {', '.join(sorted(clock_ports))}")

    uncertainty = {}
    for _, _, words in commands:
        if words[0][1] == "set_clock_uncertainty":
            side = "setup" if option(words, "-setup") is not None else "hold"
            uncertainty.setdefault(side, set()).update(numbers_after(words[1:]))
    source_uncertainty = {}
    for side, value in re.findall(r"set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)", source_text):
        source_uncertainty.setdefault(side, set()).add(float(value))
    report.check(uncertainty == source_uncertainty and bool(uncertainty),
                 f"{mode} SDC clock uncertainty " + ", ".join(f"{side} {sorted(values)}" for side, values in sorted(uncertainty.items()))
                 + " as in its source")

    limits = {}
    for _, _, words in commands:
        if words[0][1] == "set_max_transition":
            kind = "clock" if any(value == "-clock_path" for _, value in words) else "data"
            limits.setdefault(kind, set()).update(numbers_after(words[1:]))
    source_limits = {}
    for value, rest in re.findall(r"set_max_transition\s+([\d.]+)\s+(.*)", source_text):
        source_limits.setdefault("clock" if "-clock_path" in rest else "data", set()).add(float(value))
    for value in re.findall(r"set_max_transition\s+-clock_path\s+([\d.]+)", source_text):
        source_limits.setdefault("clock", set()).add(float(value))
    report.check(limits == source_limits and bool(limits),
                 f"{mode} SDC slew limits " + ", ".join(f"{kind} {sorted(values)}" for kind, values in sorted(limits.items()))
                 + " as in its source")

    # Ports
    named = set()
    for _, _, words in commands:
        named.update(objects(words, "get_ports"))
    report.check(named <= set(netlist), f"{mode} SDC names only netlist ports", sorted(named - set(netlist)))
    report.check(set(netlist) <= named, f"{mode} SDC constrains every one of the {len(netlist)} netlist ports",
                 [f"missing {name}" for name in sorted(set(netlist) - named)])
    wrong = []
    for _, _, words in commands:
        name = words[0][1]
        wanted = {"set_input_delay": "input", "set_driving_cell": "input", "set_output_delay": "output",
                  "set_load": "output"}.get(name)
        if wanted:
            wrong.extend(f"{name} on {port}" for port in objects(words, "get_ports") if netlist.get(port) != wanted)
    report.check(not wrong, f"{mode} SDC port commands fit the port directions", wrong)

    # The model's copy differs only by the port drivers
    lines = [line for line in path.read_text().splitlines() if not re.match(r"\s*set_driving_cell\s", line)]
    model_lines = model_path.read_text().splitlines()
    drivers = sum(1 for line in path.read_text().splitlines() if re.match(r"\s*set_driving_cell\s", line))
    report.check(lines == model_lines and drivers > 0,
                 f"{mode} model SDC is the SDC without its {drivers} set_driving_cell lines")
    return clock_ports, max(limits["data"]) if limits.get("data") else None


def check_readback(report, views, mode, corners):
    work = views / "work"
    compared = 0
    unequal = []
    worst = []
    for corner in corners:
        for side in ("max", "min"):
            source = work / f"source_{mode}_{side}_{corner}.rpt"
            readback = work / f"readback_{mode}_{side}_{corner}.rpt"
            if not (source.is_file() and readback.is_file()):
                unequal.append(f"{side} {corner} report missing")
                continue
            source_text = source.read_text()
            slacks = [float(value) for value in re.findall(r"\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)", source_text)]
            if not slacks:
                unequal.append(f"{side} {corner} report has no path")
                continue
            compared += len(slacks)
            worst.append(f"{'setup' if side == 'max' else 'hold'} {corner} {min(slacks):.4f}")
            if source_text != readback.read_text():
                unequal.append(f"{side} {corner} paths differ")
    report.check(not unequal, f"{mode} SDC read alone times {compared} group endpoints as its source "
                 f"(worst {', '.join(worst)} ns)", unequal)
    source = work / f"source_{mode}_check_setup.rpt"
    readback = work / f"readback_{mode}_check_setup.rpt"
    same = source.is_file() and readback.is_file() and source.read_text() == readback.read_text()
    lines = len(source.read_text().splitlines()) if source.is_file() else 0
    report.check(same, f"{mode} SDC read alone gives the check_setup report of its source ({lines} lines)")


def main():
    parser = argparse.ArgumentParser(description="Checks that the hand-off views of one revision agree.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--rc-corners", nargs="+", required=True)
    parser.add_argument("--source-sdc", nargs="+", required=True, help="MODE=PATH of each mode's own constraints")
    arguments = parser.parse_args()

    views = pathlib.Path(arguments.views)
    top = arguments.top
    report = Report()
    sources = dict(item.split("=", 1) for item in arguments.source_sdc)

    paths = {name: views / f"{top}{suffix}" for name, suffix in
             (("netlist", ".v"), ("power", "_power.v"), ("lef", ".lef"), ("gds", ".gds"))}
    if not all([present(report, path) for path in paths.values()]):
        print(f"check_views: {report.failures} checks failed")
        sys.exit(1)

    plain = read_netlist(paths["netlist"], top)
    power = read_netlist(paths["power"], top)
    netlist = plain["ports"]
    check_netlists(report, plain, power, top)

    lef = read_lef(paths["lef"])
    check_lef(report, lef, netlist, top)
    check_gds(report, read_gds(paths["gds"]), lef, top)

    clocks = {}
    limits = {}
    for mode, source in sources.items():
        clocks[mode], limits[mode] = check_sdc(report, views, mode, pathlib.Path(source), netlist, top)
        check_readback(report, views, mode, arguments.corners)

    model_mode = "func" if "func" in sources else next(iter(sources))
    check_liberty(report, views, arguments.corners, netlist, lef, clocks[model_mode], limits[model_mode],
                  arguments.revision, top)
    check_spef(report, views, arguments.rc_corners, netlist, top)

    if report.failures:
        print(f"check_views: {report.failures} checks failed")
        sys.exit(1)
    print(f"check_views: the {arguments.revision} views agree")


if __name__ == "__main__":
    main()
