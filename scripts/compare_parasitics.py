#!/usr/bin/env python3
# =============================================================================
# compare_parasitics.py   Per-layer RC fit and net comparison of SPEFs
# =============================================================================

import argparse
import math
import multiprocessing
import pathlib
import random
import re
import sys

import numpy

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

LAYERS         = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS           = ["mcon", "via", "via2", "via3", "via4"]
CLOCK_PATTERN  = re.compile(r"clk_core|clknet_|clkbuf_|clock_delay")
SPEF_SECTIONS  = {"*CONN", "*CAP", "*RES", "*INDUC"}
SPEF_HEADER    = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER",
                  "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
CAP_UNITS      = {"PF": 1.0, "FF": 1e-3}
RES_UNITS      = {"OHM": 1.0, "KOHM": 1e3}
LEAST_NETS     = 1000


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Technology LEF: cut layer of each via
# -----------------------------------------------------------------------------

def read_lef_vias(paths):
    layer_type = {}
    vias = {}
    for path in paths:
        lines = pathlib.Path(path).read_text().splitlines()
        index = 0
        while index < len(lines):
            fields = lines[index].split()
            if len(fields) >= 2 and fields[0] == "LAYER" and not lines[index].startswith(" "):
                name = fields[1]
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    words = lines[index].split()
                    if words[:1] == ["TYPE"]:
                        layer_type[name] = words[1].rstrip(";")
                    index += 1
            elif len(fields) >= 2 and fields[0] == "VIA" and not lines[index].startswith(" "):
                name = fields[1]
                current = None
                counts = {}
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    words = lines[index].split()
                    if words[:1] == ["LAYER"]:
                        current = words[1].rstrip(";")
                    elif words[:1] in (["RECT"], ["POLYGON"]) and current is not None:
                        counts[current] = counts.get(current, 0) + 1
                    index += 1
                cuts = [(layer, count) for layer, count in counts.items() if layer_type.get(layer) == "CUT"]
                if len(cuts) != 1:
                    raise InputError(f"{path}: via {name} has no single cut layer")
                vias[name] = cuts[0]
            index += 1
    if not vias:
        raise InputError(f"no VIA definitions in {', '.join(paths)}")
    return vias


# -----------------------------------------------------------------------------
# DEF: routed length per layer and vias per cut layer of each net
# -----------------------------------------------------------------------------

def def_statements(handle, first_line):
    words = first_line.split()
    buffer = []
    for line in handle:
        if line.startswith("END NETS"):
            if buffer:
                raise InputError(f"DEF: NETS ends inside a statement: {' '.join(buffer)[:120]}")
            return
        buffer.extend(line.replace("(", " ( ").replace(")", " ) ").split())
        if buffer and buffer[-1] == ";":
            yield buffer
            buffer = []
    raise InputError(f"DEF: no END NETS after '{' '.join(words)}'")


def parse_route(tokens, start, vias, generated, scale, figures, net):
    """Reads one path from the layer name at start; returns the index after it."""
    layer = tokens[start]
    if layer not in LAYERS:
        raise InputError(f"DEF net {net}: unknown routing layer {layer}")
    index = start + 1
    previous = None
    virtual = False
    while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise InputError(f"DEF net {net}: bad point ( {' '.join(values)} )")
            x = previous[0] if values[0] == "*" else float(values[0])
            y = previous[1] if values[1] == "*" else float(values[1])
            if previous is not None and not virtual:
                figures["length"][layer] += (abs(x - previous[0]) + abs(y - previous[1])) / scale
            previous = (x, y)
            virtual = False
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            figures["patches"] += 1
            index = end + 1
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token in vias or token in generated:
            cut, count = vias[token] if token in vias else generated[token]
            figures["vias"][cut] += 1.0 / count
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
        else:
            raise InputError(f"DEF net {net}: unparsed routing token '{token}'")
    return index


def read_def(path, vias):
    nets = {}
    generated = {}
    scale = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(fields[3])
            elif fields[:1] == ["VIAS"]:
                for via_line in handle:
                    if via_line.startswith("END VIAS"):
                        break
                    words = via_line.split()
                    if words[:1] == ["-"] and "LAYERS" in words:
                        cut = words[words.index("LAYERS") + 2]
                        rows = words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3] if "ROWCOL" in words else ["1", "1"]
                        generated[words[1]] = (cut, int(rows[0]) * int(rows[1]))
                    elif words:
                        raise InputError(f"DEF VIAS: unparsed line: {via_line.strip()[:120]}")
            elif fields[:1] == ["NETS"]:
                if scale is None:
                    raise InputError("DEF: NETS before UNITS")
                for tokens in def_statements(handle, line):
                    if tokens[0] != "-":
                        raise InputError(f"DEF NETS: unparsed statement: {' '.join(tokens)[:120]}")
                    name = plain(tokens[1])
                    figures = {"length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(CUTS, 0.0),
                               "patches": 0, "use": "SIGNAL", "routed": False}
                    index = 2
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
                    while index < len(tokens) and tokens[index] != ";":
                        keyword = tokens[index + 1] if tokens[index] == "+" else tokens[index]
                        if tokens[index] == "NEW":
                            index = parse_route(tokens, index + 1, vias, generated, scale, figures, name)
                        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                            figures["routed"] = True
                            index = parse_route(tokens, index + 2, vias, generated, scale, figures, name)
                        elif keyword == "USE":
                            figures["use"] = tokens[index + 2]
                            index += 3
                        elif keyword in ("SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ORIGINAL", "FIXEDBUMP", "FREQUENCY"):
                            index += 3
                        else:
                            raise InputError(f"DEF net {name}: unparsed keyword '{keyword}'")
                    nets[name] = figures
    if not nets:
        raise InputError(f"{path}: no NETS section")
    return nets


# -----------------------------------------------------------------------------
# SPEF: total capacitance and summed resistance of each net
# -----------------------------------------------------------------------------

def read_spef(path):
    names = {}
    nets = {}
    cap_scale = None
    res_scale = None
    section = "header"
    net = None
    total = resistance = 0.0
    with open(path) as handle:
        for line_number, line in enumerate(handle, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            head = fields[0]
            try:
                if section == "net":
                    if head in SPEF_SECTIONS:
                        part = head
                    elif head == "*END":
                        nets[net] = (total, resistance)
                        section, net = "body", None
                    elif part == "*CONN" and head in ("*P", "*I") and len(fields) >= 3:
                        pass
                    elif part == "*CAP" and len(fields) in (3, 4):
                        float(fields[-1])
                    elif part == "*RES" and len(fields) == 4:
                        resistance += float(fields[3]) * res_scale
                    elif part == "*INDUC" and len(fields) == 4:
                        pass
                    else:
                        raise ValueError("unparsed line")
                elif head == "*D_NET" and len(fields) == 3:
                    if cap_scale is None or res_scale is None:
                        raise ValueError("net before *C_UNIT and *R_UNIT")
                    net = plain(names.get(fields[1], fields[1]))
                    if net in nets:
                        raise ValueError(f"net {net} given twice")
                    total = float(fields[2]) * cap_scale
                    resistance = 0.0
                    section, part = "net", None
                elif section == "header" and head in SPEF_HEADER:
                    if head == "*C_UNIT":
                        cap_scale = float(fields[1]) * CAP_UNITS[fields[2].upper()]
                    elif head == "*R_UNIT":
                        res_scale = float(fields[1]) * RES_UNITS[fields[2].upper()]
                elif head == "*NAME_MAP":
                    section = "names"
                elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                elif section == "names" and head.startswith("*") and len(fields) == 2:
                    names[head] = fields[1]
                elif section == "ports" and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    pass
                else:
                    raise ValueError("unparsed line")
            except (ValueError, KeyError, IndexError) as error:
                raise InputError(f"{path}:{line_number}: {error}: {line.strip()[:120]}")
    if section == "net":
        raise InputError(f"{path}: file ends inside net {net}")
    if not nets:
        raise InputError(f"{path}: no *D_NET")
    for name, (total, resistance) in nets.items():
        if not (math.isfinite(total) and math.isfinite(resistance)):
            raise InputError(f"{path}: net {name} has no finite capacitance or resistance")
    return nets


# -----------------------------------------------------------------------------
# Fit
# -----------------------------------------------------------------------------

def fit(names, layout, parasitics):
    length = numpy.array([[layout[name]["length"][layer] for layer in LAYERS] for name in names])
    vias = numpy.array([[layout[name]["vias"][cut] for cut in CUTS] for name in names])
    capacitance = numpy.array([parasitics[name][0] for name in names])
    resistance = numpy.array([parasitics[name][1] for name in names])
    layers = [index for index in range(len(LAYERS)) if numpy.count_nonzero(length[:, index]) >= LEAST_NETS]
    cuts = [index for index in range(len(CUTS)) if numpy.count_nonzero(vias[:, index]) >= LEAST_NETS]
    result = {"layers": [LAYERS[index] for index in layers], "cuts": [CUTS[index] for index in cuts]}

    matrix = length[:, layers]
    values, *_ = numpy.linalg.lstsq(matrix, capacitance, rcond=None)
    result["cap"] = dict(zip(result["layers"], values))
    result["cap_error"] = spread(matrix @ values, capacitance)

    matrix = numpy.hstack([length[:, layers], vias[:, cuts]])
    values, *_ = numpy.linalg.lstsq(matrix, resistance, rcond=None)
    result["res"] = dict(zip(result["layers"], values[:len(layers)]))
    result["via"] = dict(zip(result["cuts"], values[len(layers):]))
    result["res_error"] = spread(matrix @ values, resistance)
    return result


def spread(model, measured):
    """Median absolute relative error of the fit over nets above the median size."""
    keep = measured > numpy.median(measured)
    return float(numpy.median(numpy.abs(model[keep] - measured[keep]) / measured[keep]))


# -----------------------------------------------------------------------------
# Net by net
# -----------------------------------------------------------------------------

def compare(names, flow, signoff):
    rows = {}
    for index, label in ((0, "C"), (1, "R")):
        ratios = numpy.array([flow[name][index] / signoff[name][index] for name in names if signoff[name][index] > 0])
        total_flow = sum(flow[name][index] for name in names)
        total_signoff = sum(signoff[name][index] for name in names)
        if not len(ratios):
            raise InputError(f"no {label} values to compare")
        rows[label] = (len(ratios), total_flow / total_signoff, *numpy.percentile(ratios, [5, 50, 95]))
    return rows


def load(job):
    _, path = job
    try:
        return read_spef(path)
    except InputError as error:
        return error


def main():
    parser = argparse.ArgumentParser(description="Fits per-layer RC to SPEFs of one DEF and compares them net by net.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the VIA definitions")
    parser.add_argument("--spef", nargs="+", required=True, metavar="NAME=PATH")
    parser.add_argument("--pair", nargs="*", default=[], metavar="FLOW:SIGNOFF",
                        help="SPEF names compared net by net, the second taken as reference")
    parser.add_argument("--sample", type=int, default=5000, help="data nets compared")
    parser.add_argument("--seed", type=int, default=42)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    spefs = dict(item.split("=", 1) for item in arguments.spef)
    if len(spefs) < 2:
        sys.exit("compare_parasitics: two or more SPEFs are needed")
    pairs = [tuple(item.split(":", 1)) for item in arguments.pair]
    unknown = [name for pair in pairs for name in pair if name not in spefs]
    if unknown:
        sys.exit(f"compare_parasitics: pair names no given SPEF: {', '.join(unknown)}")

    # Inputs
    try:
        vias = read_lef_vias(arguments.lef)
        layout = read_def(arguments.def_file, vias)
    except (InputError, OSError) as error:
        sys.exit(f"compare_parasitics: {error}")
    with multiprocessing.Pool(min(arguments.threads, len(spefs))) as pool:
        loaded = pool.map(load, list(spefs.items()))
    parasitics = {}
    failures = []
    for (name, path), result in zip(spefs.items(), loaded):
        if isinstance(result, Exception):
            failures.append(str(result))
            continue
        routed = {net for net, figures in layout.items() if figures["routed"]}
        missing = sorted(routed - result.keys())
        extra = sorted(result.keys() - layout.keys())
        if missing:
            failures.append(f"{path}: {len(missing)} routed nets of the DEF missing, first {missing[0]}")
        if extra:
            failures.append(f"{path}: {len(extra)} nets not in the DEF, first {extra[0]}")
        parasitics[name] = result
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        sys.exit(f"compare_parasitics: {len(failures)} inputs unusable")

    # Net classes
    routed = sorted(net for net, figures in layout.items()
                    if figures["routed"] and sum(figures["length"].values()) > 0 and net in parasitics[next(iter(spefs))])
    clock = [net for net in routed if layout[net]["use"] == "CLOCK" or CLOCK_PATTERN.search(net)]
    data = [net for net in routed if net not in set(clock) and layout[net]["use"] == "SIGNAL"]
    sample = sorted(random.Random(arguments.seed).sample(data, min(arguments.sample, len(data))))

    # Fits
    lines = [f"# Per-layer RC fitted to {len(routed)} routed nets of {arguments.def_file}", ""]
    fits = {name: fit(routed, layout, parasitics[name]) for name in spefs}
    width = max(12, max(len(name) for name in spefs) + 2)
    header = "quantity              unit       " + "".join(f"{name:>{width}}" for name in spefs)
    lines += ["Capacitance per length, total (ground and coupling)", header]
    for layer in LAYERS:
        if all(layer in result["cap"] for result in fits.values()):
            lines.append(f"C {layer:<19} fF/um      " + "".join(f"{fits[name]['cap'][layer] * 1e3:>{width}.5f}" for name in spefs))
    lines.append(f"{'C fit error':<21} median     " + "".join(f"{fits[name]['cap_error'] * 100:>{width - 1}.1f}%" for name in spefs))
    lines += ["", "Resistance per length and per via", header]
    for layer in LAYERS:
        if all(layer in result["res"] for result in fits.values()):
            lines.append(f"R {layer:<19} ohm/um     " + "".join(f"{fits[name]['res'][layer]:>{width}.4f}" for name in spefs))
    for cut in CUTS:
        if all(cut in result["via"] for result in fits.values()):
            lines.append(f"R {cut:<19} ohm/cut    " + "".join(f"{fits[name]['via'][cut]:>{width}.3f}" for name in spefs))
    lines.append(f"{'R fit error':<21} median     " + "".join(f"{fits[name]['res_error'] * 100:>{width - 1}.1f}%" for name in spefs))

    # Wire RC averaged over the routed layers, vias counted into resistance
    lines += ["", "Routed length and vias by class", "class   nets    " + "".join(f"{layer + '_um':>12}" for layer in LAYERS)
              + "".join(f"{cut:>9}" for cut in CUTS)]
    totals = {}
    for label, names in (("clock", clock), ("data", data)):
        length = {layer: sum(layout[net]["length"][layer] for net in names) for layer in LAYERS}
        vias = {cut: sum(layout[net]["vias"][cut] for net in names) for cut in CUTS}
        totals[label] = (length, vias)
        lines.append(f"{label:<7} {len(names):<7} " + "".join(f"{length[layer]:>12.0f}" for layer in LAYERS)
                     + "".join(f"{vias[cut]:>9.0f}" for cut in CUTS))
    lines += ["", "Wire RC per length averaged over each class's layers and vias", header]
    for label, (length, vias) in totals.items():
        fitted = sum(length[layer] for layer in fits[next(iter(spefs))]["layers"])
        for quantity, unit in (("C", "fF/um"), ("R", "ohm/um")):
            values = []
            for name in spefs:
                result = fits[name]
                if quantity == "C":
                    values.append(sum(result["cap"][layer] * length[layer] for layer in result["layers"]) / fitted * 1e3)
                else:
                    values.append((sum(result["res"][layer] * length[layer] for layer in result["layers"])
                                   + sum(result["via"][cut] * vias[cut] for cut in result["cuts"])) / fitted)
            lines.append(f"{quantity} {label:<19} {unit:<10} " + "".join(f"{value:>{width}.5f}" for value in values))

    # Pairs
    lines += ["", f"Net by net, flow over reference: {len(clock)} clock-tree nets, {len(sample)} data nets (seed {arguments.seed})",
              "flow           reference      nets    class  qty  sum_ratio  p5     median  p95"]
    for flow, reference in pairs:
        for label, names in (("clock", clock), ("data", sample)):
            rows = compare(names, parasitics[flow], parasitics[reference])
            for quantity, (count, total, low, median, high) in rows.items():
                lines.append(f"{flow:<14} {reference:<14} {count:<7} {label:<6} {quantity:<4} "
                             f"{total:<10.3f} {low:<6.3f} {median:<7.3f} {high:.3f}")

    folder = pathlib.Path(arguments.output)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "parasitics_fit.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"compare_parasitics: {len(spefs)} SPEFs fitted, {len(pairs)} pairs compared")


if __name__ == "__main__":
    main()
