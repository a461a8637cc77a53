#!/usr/bin/env python3
# =============================================================================
# cell_counts.py   Cells and area of a netlist by unit
# =============================================================================

import argparse
import collections
import pathlib
import re


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        headers = list(re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text))
        for header, following in zip(headers, headers[1:] + [None]):
            body = text[header.end():following.start() if following else len(text)]
            found = re.search(r"\barea\s*:\s*([\d.]+)", body)
            if found:
                areas[header.group(1)] = float(found.group(1))
    return areas


def main():
    parser = argparse.ArgumentParser(description="Counts the cells of a flat netlist by the unit that holds them.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="*", default=[])
    arguments = parser.parse_args()

    areas = liberty_areas(arguments.liberty)
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    cells = collections.Counter()
    area = collections.Counter()
    flops = collections.Counter()
    for master, instance in pattern.findall(pathlib.Path(arguments.netlist).read_text()):
        name = instance.lstrip("\\")
        unit = name.split(".")[0] if "." in name else "(top)"
        if unit.startswith("g_bucket_"):
            unit = "u_bucket_*"
        cells[unit] += 1
        area[unit] += areas.get(master, 0.0)
        if re.search(r"__s?df", master):
            flops[unit] += 1

    print(f"{'Unit':<16}{'Cells':>10}{'Flops':>10}{'Area (um2)':>14}")
    for unit in sorted(cells, key=lambda key: -cells[key]):
        print(f"{unit:<16}{cells[unit]:>10}{flops[unit]:>10}{area[unit]:>14.0f}")
    print(f"{'total':<16}{sum(cells.values()):>10}{sum(flops.values()):>10}{sum(area.values()):>14.0f}")


if __name__ == "__main__":
    main()
