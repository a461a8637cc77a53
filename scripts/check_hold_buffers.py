#!/usr/bin/env python3
# =============================================================================
# check_hold_buffers.py   Hold-buffer share of the B0 cell area
# =============================================================================

import argparse
import pathlib
import re
import sys

from check_floorplan import Report

LIMIT_PCT = 2.0

# The flow's hold repair names each cell it adds hold<N>; the ECO lists the
# cells that its own hold repair added, whatever their names
HOLD_NAME = re.compile(r"^hold\d+$")
EXCLUDED  = re.compile(r"__(fill|decap)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s")


def read_lef(paths):
    """Size and class of every macro of the LEF files."""
    masters = {}
    for path in paths:
        name = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "area": None}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = words[1]
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                masters[name]["area"] = float(words[1]) * float(words[3])
            elif name and words == ["END", name]:
                name = None
    return masters


def read_components(path):
    """Instance name to master, from the COMPONENTS section of a DEF."""
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return cells
            elif inside:
                match = COMPONENT.match(line)
                if match is None:
                    raise ValueError(f"{path}: unread component line: {line.strip()[:120]}")
                cells[match.group(1).replace("\\", "")] = match.group(2)
    raise ValueError(f"{path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of the A0 flow and of the B0 ECO against 2% of the standard-cell area.")
    parser.add_argument("--start", required=True, help="DEF of the A0 layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the B0 layout")
    parser.add_argument("--eco-cells", required=True, help="cells that the ECO's hold repair added, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    report = Report()
    try:
        masters = read_lef(arguments.lef)
        start = read_components(arguments.start)
        final = read_components(arguments.def_file)
        listed = pathlib.Path(arguments.eco_cells).read_text().split()
    except (OSError, ValueError) as error:
        report.check(False, f"inputs read: {error}")
        print("check_hold_buffers: inputs unread")
        sys.exit(1)

    # Standard cells, taps included, fill and decap left out
    unknown = sorted({master for master in final.values() if masters.get(master, {}).get("area") is None})
    report.check(not unknown, f"every master has a LEF size{': missing ' + ', '.join(unknown[:5]) if unknown else ''}")
    cells = {name: master for name, master in final.items()
             if masters.get(master, {}).get("class") == "CORE" and not EXCLUDED.search(master)}
    cell_area = sum(masters[master]["area"] for master in cells.values())

    # Hold buffers by how they are found
    flow = sorted(name for name in cells if HOLD_NAME.match(name) and name in start)
    named = sorted(name for name in cells if HOLD_NAME.match(name) and name not in start)
    missing = [name for name in listed if name not in final]
    kept = [name for name in listed if name in start]
    for name in missing[:5]:
        report.check(False, f"ECO hold cell {name} is not in {arguments.def_file}")
    for name in kept[:5]:
        report.check(False, f"ECO hold cell {name} is already in {arguments.start}")
    eco = sorted(set(named) | {name for name in listed if name in cells and name not in start})
    report.check(not missing and not kept, f"ECO hold list: {len(listed)} cells, {len(missing)} missing from the B0 layout, "
                 f"{len(kept)} already in the A0 layout")

    flow_area = sum(masters[cells[name]]["area"] for name in flow)
    eco_area = sum(masters[cells[name]]["area"] for name in eco)
    share = 100.0 * (flow_area + eco_area) / cell_area if cell_area else float("inf")
    report.check(cell_area > 0 and share < LIMIT_PCT,
                 f"hold buffers {flow_area + eco_area:.1f} um2 are {share:.3f}% of the standard-cell area, limit under {LIMIT_PCT:g}% "
                 f"({len(flow)} of the A0 flow, {flow_area:.1f} um2; {len(eco)} of the ECO, {eco_area:.1f} um2; "
                 f"cell area {cell_area:.0f} um2)")

    output = pathlib.Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(f"# Hold buffers of {arguments.def_file} against {arguments.start}\n"
                      f"cell_area_um2        {cell_area:.1f}\n"
                      f"flow_hold_cells      {len(flow)}\n"
                      f"flow_hold_area_um2   {flow_area:.1f}\n"
                      f"eco_hold_cells       {len(eco)}\n"
                      f"eco_hold_area_um2    {eco_area:.1f}\n"
                      f"hold_share_pct       {share:.3f}\n"
                      f"result               {'FAIL' if report.failures else 'pass'}\n")
    if report.failures:
        print(f"check_hold_buffers: {len(report.failures)} checks failed")
        sys.exit(1)
    print("check_hold_buffers: every check passed")


if __name__ == "__main__":
    main()
