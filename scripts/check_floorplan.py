#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py   Placed design against the floorplan and scan targets
# =============================================================================

import argparse
import pathlib
import re
import sys

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

DIE            = (2110.0, 2955.0)
CORE_MARGIN    = 10.0
KEEP_OUT       = 10.0
CHANNEL        = 60.0
STRIP          = 45.0
LOGIC_BAND     = 520.0
UTILIZATION    = 55.0
ORIENTATIONS   = {"N": "R0", "FS": "MX"}
TOP_LAYER      = "met4"
ROUTING_LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")
CORE_CHAINS    = 8
CHAIN_SLACK    = 2
CHAIN_LINK     = 40.0

# Rows from north to south as west and east columns; NUM_LINKS / 8 bucket
# macros stand, so the last bucket slots may be empty
ROWS = [
    (["u_profile"],  ["u_flow"]),
    (["u_link"],     ["u_next_0", "u_next_1"]),
    (["u_desc_0"],   ["u_desc_1"]),
    (["u_bucket_0"], ["u_bucket_1"]),
    (["u_bucket_2"], ["u_bucket_3"]),
    (["u_bucket_4"], ["u_bucket_5"]),
]
LEAST_BUCKETS = 2
WEST_GROUPS  = ["desc_in_", "rel_out_", "tod"]
NORTH_PREFIX = ["cfg_", "clk_", "rst_", "test_mode", "scan_"]
EXCLUDED     = re.compile(r"__(fill|decap)")
BUFFER       = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)")
SITE_WIDTH   = 0.46
SCAN_GATE    = re.compile(r"__and2_")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            macros[match.group(1)] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": kind.group(1) if kind else "",
                "pins": pins,
            }
    return macros


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    return [item.strip() for item in match.group(1).split(";") if item.strip()] if match else []


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * int(count_y), float(step_x) / units))

    components = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\w+)", item)
        name = match.group(1).replace("\\", "")
        components[name] = {
            "master": match.group(2),
            "place": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
            "status": place.group(1) if place else "UNPLACED",
        }

    pins = {}
    for item in section(text, "PINS"):
        name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)", item)
        layer = re.search(r"LAYER\s+(\S+)", item)
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        pins[name] = {
            "place": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "layer": layer.group(1) if layer else None,
            "net": net.group(1).replace("\\", "") if net else None,
        }

    nets = {}
    routed_layers = set()
    for item in section(text, "NETS"):
        name = re.match(r"-\s+(\S+)", item).group(1).replace("\\", "")
        head = item.split("+")[0]
        nets[name] = [(owner.replace("\\", ""), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "routed": routed_layers}


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            self.failures.append(text)


def macro_boxes(design, lef):
    boxes = {}
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if master and master["class"] == "BLOCK":
            width, height = master["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = component["place"] or (0.0, 0.0)
            boxes[name] = (x, y, x + width, y + height)
    return boxes


def wrapper_of(name):
    for west, east in ROWS:
        for wrapper in west + east:
            if re.search(rf"(^|\.){wrapper}\.u_macro$", name):
                return wrapper
    return None


def check_outline_and_macros(design, lef, report):
    die = design["die"]
    report.check(abs(die[2] - die[0] - DIE[0]) < 0.01 and abs(die[3] - die[1] - DIE[1]) < 0.01,
                 f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um (target {DIE[0]:.0f} x {DIE[1]:.0f})")

    boxes = macro_boxes(design, lef)
    wrappers = {wrapper_of(name): name for name in boxes}
    buckets = sorted(wrapper for wrapper in wrappers if wrapper and wrapper.startswith("u_bucket_"))
    fixed = [wrapper for west, east in ROWS for wrapper in west + east if not wrapper.startswith("u_bucket_")]
    report.check(all(wrapper in wrappers for wrapper in fixed) and len(wrappers) == len(boxes)
                 and buckets == [f"u_bucket_{index}" for index in range(len(buckets))] and len(buckets) >= LEAST_BUCKETS,
                 f"{len(boxes)} SRAM macros, one for each wrapper of the floorplan table ({len(buckets)} bucket macros)")
    for name in boxes:
        component = design["components"][name]
        report.check(component["orient"] in ORIENTATIONS and component["status"] == "FIXED",
                     f"{name} is {component['status']} in orientation {component['orient']} (R0 or MX, fixed)")
    if any(wrapper not in wrappers for wrapper in fixed):
        return boxes

    core_west, core_south = CORE_MARGIN, CORE_MARGIN
    core_east, core_north = DIE[0] - CORE_MARGIN, DIE[1] - CORE_MARGIN
    previous_bottom = None
    east_edges = set()
    for index, (west, east) in enumerate(ROWS, start=1):
        present = [wrapper for wrapper in west + east if wrapper in wrappers]
        row_boxes = [boxes[wrappers[wrapper]] for wrapper in present]
        top = max(box[3] for box in row_boxes)
        bottom = min(box[1] for box in row_boxes)
        if previous_bottom is None:
            report.check(core_north - top >= STRIP - 1.0, f"strip above row 1 is {core_north - top:.2f} um (at least {STRIP})")
        else:
            report.check(previous_bottom - top >= CHANNEL, f"channel above row {index} is {previous_bottom - top:.2f} um (at least {CHANNEL})")
        previous_bottom = bottom
        wests = [box[0] for box in row_boxes]
        report.check(wests == sorted(wests), f"row {index} runs west to east as {', '.join(present)}")
        gaps = [b[0] - a[2] for a, b in zip(row_boxes, row_boxes[1:])]
        if gaps:
            report.check(min(gaps) >= 2 * KEEP_OUT, f"row {index} macros stand {min(gaps):.2f} um apart (at least {2 * KEEP_OUT})")
        if east[-1] in wrappers:
            edge = boxes[wrappers[east[-1]]][2]
            east_edges.add(round(edge, 2))
            report.check(edge <= core_east - KEEP_OUT + 0.01, f"row {index} keeps {core_east - edge:.2f} um to the core's east edge")
        band = row_boxes[0][0] - KEEP_OUT - core_west
        report.check(band >= LOGIC_BAND, f"logic band beside row {index} is {band:.2f} um (at least {LOGIC_BAND})")
    report.check(previous_bottom - core_south >= STRIP - 1.0, f"strip below row 6 is {previous_bottom - core_south:.2f} um (at least {STRIP})")
    report.check(max(east_edges) - min(east_edges) <= SITE_WIDTH, f"east column aligned on its east edge at {sorted(east_edges)}")
    return boxes


def standard_cells(design, lef, boxes):
    """Components outside the macros that have a LEF view, in DEF order."""
    cells = []
    for name, component in design["components"].items():
        master = lef.get(component["master"])
        if name not in boxes and master is not None:
            cells.append((name, component, master))
    return cells


def utilization_of(design, lef, boxes):
    """Placed standard-cell area without fill and decap, and the area of the DEF's rows, in um2."""
    cell_area = sum(master["size"][0] * master["size"][1] for _, component, master in standard_cells(design, lef, boxes)
                    if component["place"] is not None and not EXCLUDED.search(component["master"]))
    row_height = min((master["size"][1] for master in lef.values() if master["class"] == "CORE"), default=2.72)
    region = sum(count * step * row_height for _, _, count, step in design["rows"])
    return cell_area, region


def check_keep_out_and_utilization(design, lef, boxes, report):
    intruders = []
    for name, component, master in standard_cells(design, lef, boxes):
        if component["place"] is None:
            intruders.append(f"{name} unplaced")
            continue
        width, height = master["size"]
        x, y = component["place"]
        for box in boxes.values():
            if (x < box[2] + KEEP_OUT and x + width > box[0] - KEEP_OUT
                    and y < box[3] + KEEP_OUT and y + height > box[1] - KEEP_OUT):
                intruders.append(name)
                break
    report.check(not intruders, f"{len(intruders)} cells in the {KEEP_OUT} um keep-outs{': ' + ', '.join(intruders[:5]) if intruders else ''}")

    cell_area, region = utilization_of(design, lef, boxes)
    utilization = 100.0 * cell_area / region if region else 0.0
    report.check(0.0 < utilization <= UTILIZATION,
                 f"utilization {utilization:.1f}% of the standard-cell region ({cell_area:.0f} of {region:.0f} um2; target at most {UTILIZATION}%)")


def check_pins(design, report):
    west = []
    north = []
    misplaced = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS") or pin["place"] is None:
            if pin["place"] is None and name not in ("VDD", "VSS"):
                misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        side = "W" if x <= 1.0 else "N" if y >= DIE[1] - 1.0 else "other"
        is_west = any(name.startswith(prefix) for prefix in WEST_GROUPS)
        is_north = any(name.startswith(prefix) for prefix in NORTH_PREFIX)
        if is_west and side == "W":
            west.append((y, name))
        elif is_north and side == "N":
            north.append((x, name))
        else:
            misplaced.append(f"{name} on side {side}")
    report.check(not misplaced, f"{len(misplaced)} pins off their edge{': ' + ', '.join(misplaced[:5]) if misplaced else ''}")

    order = [next(index for index, prefix in enumerate(WEST_GROUPS) if name.startswith(prefix))
             for _, name in sorted(west, reverse=True)]
    report.check(order == sorted(order) and len(set(order)) == len(WEST_GROUPS),
                 "west edge runs north to south as descriptor port, release port, time bus")


def check_chains(design, lef, report):
    nets = design["nets"]
    components = design["components"]
    pin_of_net = {}
    for net, terminals in nets.items():
        for owner, pin in terminals:
            pin_of_net[(owner, pin)] = net

    def driver(net):
        for owner, pin in nets.get(net, []):
            if owner != "PIN" and lef.get(components.get(owner, {}).get("master"), {}).get("pins", {}).get(pin) == "OUTPUT":
                return owner
        return None

    def clock_root(inst):
        net = pin_of_net.get((inst, "CLK"))
        for _ in range(64):
            ports = [pin for owner, pin in nets.get(net, []) if owner == "PIN"]
            if ports:
                return ports[0]
            source = driver(net)
            if source is None:
                return None
            net = pin_of_net.get((source, "CLK")) or pin_of_net.get((source, "A"))
        return None

    def through_buffers(net):
        """Nets reached from net through the buffers and inverters that repair inserted."""
        reached = [net]
        for current in reached:
            for owner, pin in nets.get(current, []):
                master = components.get(owner, {}).get("master", "")
                if pin == "A" and (BUFFER.search(master) or (SCAN_GATE.search(master) and owner.startswith("scan_out_gate"))):
                    following = pin_of_net.get((owner, "X")) or pin_of_net.get((owner, "Y"))
                    if following and following not in reached:
                        reached.append(following)
        return reached

    scan_flops = {name for name, component in components.items() if re.search(r"__sdf", component["master"])}
    chained = {}
    lengths = []
    for index in range(CORE_CHAINS + 1):
        net = design["pins"].get(f"scan_in[{index}]", {}).get("net")
        chain = []
        seen = set()
        while True:
            following = [owner for reached in through_buffers(net) for owner, pin in nets.get(reached, [])
                         if pin == "SCD" and owner in scan_flops]
            if len(following) != 1 or following[0] in seen:
                break
            inst = following[0]
            seen.add(inst)
            chain.append(inst)
            net = pin_of_net.get((inst, "Q"))
        ends = any(("PIN", f"scan_out[{index}]") in nets.get(reached, []) for reached in through_buffers(net))
        roots = {clock_root(inst) for inst in chain}
        report.check(bool(chain) and ends, f"scan chain {index}: {len(chain)} flops from scan_in[{index}] to scan_out[{index}]")
        report.check(len(roots) == 1, f"scan chain {index} stays in clock domain {sorted(map(str, roots))}")
        report.check(not chain or "stage1" not in chain[-1], f"scan chain {index} does not end on a synchronizer's first stage")
        places = [components[inst]["place"] for inst in chain if components[inst]["place"]]
        links = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(places, places[1:])]
        mean = sum(links) / len(links) if links else 0.0
        report.check(mean <= CHAIN_LINK, f"scan chain {index} is stitched by location: {mean:.1f} um from flop to flop on average (at most {CHAIN_LINK})")
        for inst in chain:
            chained[inst] = chained.get(inst, 0) + 1
        lengths.append(len(chain))
    unchained = scan_flops - set(chained)
    report.check(not unchained and all(count == 1 for count in chained.values()),
                 f"every scan flop is on exactly one chain ({len(unchained)} left out)")
    core = lengths[:CORE_CHAINS]
    report.check(bool(core) and max(core) - min(core) <= CHAIN_SLACK,
                 f"clk_core chains balanced within {CHAIN_SLACK} flops: {min(core)} to {max(core)}")


def check_layers(design, flow, report):
    settings = " ".join(path.read_text() for path in pathlib.Path(flow).glob("*.tcl"))
    ranges = re.findall(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", settings)
    # A stage may stop below the top layer, as the metal-only B1 route does
    # at met3
    allowed = ROUTING_LAYERS[:ROUTING_LAYERS.index(TOP_LAYER) + 1]
    report.check(bool(ranges) and all(high in allowed for _, high in ranges),
                 f"flow routes signals up to {', '.join(high for _, high in ranges) or 'an unset layer'} (at most {TOP_LAYER})")
    above = sorted(layer for layer in design["routed"] if layer in ("met5",))
    report.check(not above, f"no signal wire on {', '.join(above) if above else 'met5'}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", required=True)
    arguments = parser.parse_args()

    lef = read_lef(arguments.lef)
    design = read_def(arguments.def_file)
    report = Report()
    boxes = check_outline_and_macros(design, lef, report)
    check_keep_out_and_utilization(design, lef, boxes, report)
    check_pins(design, report)
    check_chains(design, lef, report)
    check_layers(design, arguments.flow, report)
    if report.failures:
        print(f"check_floorplan: {len(report.failures)} targets missed")
        sys.exit(1)
    print("check_floorplan: every target met")


if __name__ == "__main__":
    main()
