#!/usr/bin/env python3
# =============================================================================
# power_units.py   Power by unit and part from sign-off's instance tables
# =============================================================================

"""Sums sign-off's instance power (power/instances.tsv) by unit, the first
level of the instance name, and by part: clock cells and gates,
sequential, SRAM instances, and the rest. The flat netlist keeps unit
names on registers and macros only, so gates that synthesis named stand
apart. Each table given is a column of the output."""

import argparse
import collections
import re
import sys

CLOCK = re.compile(r"^(clock_|clkbuf_|clkload|clock_delay_)")
CLOCK_CELLS = ("__clkbuf_", "__clkinv", "__sdlclkp_", "__dlclkp_")
SEQUENTIAL = re.compile(r"__(s?df|s?edf|dlx|dlr)")


def part_of(instance, cell):
    if "sky130_sram" in cell:
        return "macro"
    if CLOCK.match(instance) or any(key in cell for key in CLOCK_CELLS):
        return "clock"
    if SEQUENTIAL.search(cell):
        return "sequential"
    return "other"


def unit_of(instance, part):
    if part == "clock":
        return "clock cells and gates"
    head = instance.split(".", 1)[0]
    if "." not in instance:
        return "logic named by synthesis"
    return re.sub(r"\[\d+\]|_\d+$", "", head)


def read_table(path):
    units = collections.defaultdict(float)
    parts = collections.defaultdict(float)
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"power_units: cannot read {path}: {error.strerror}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_units: {path} has no instance table header")
        total = header.index("total_w")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_units: {path}:{number}: cannot parse")
            instance, cell, watts = fields[0], fields[1], float(fields[total])
            part = part_of(instance, cell)
            units[unit_of(instance, part)] += watts * 1e3
            parts[part] += watts * 1e3
    return units, parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", nargs=2, action="append", metavar=("LABEL", "TSV"), required=True)
    arguments = parser.parse_args()

    tables = [(label, *read_table(path)) for label, path in arguments.table]
    width = max(10, *(len(label) for label, _, _ in tables))

    def rule(first):
        return "=" * first + "".join("  " + "=" * width for _ in tables)

    names = sorted({name for _, units, _ in tables for name in units},
                   key=lambda name: -max(units.get(name, 0.0) for _, units, _ in tables))
    first = max(len("Unit"), *(len(name) for name in names))
    print("Power by unit (mW, sign-off's instance power at tt)")
    print()
    print(rule(first))
    print("Unit".ljust(first) + "".join("  " + label.rjust(width) for label, _, _ in tables))
    print(rule(first))
    for name in names:
        print(name.ljust(first) + "".join(f"  {units.get(name, 0.0):{width}.2f}" for _, units, _ in tables))
    print("total".ljust(first) + "".join(f"  {sum(units.values()):{width}.2f}" for _, units, _ in tables))
    print(rule(first))
    print()
    print("Power by part (mW; SRAM instances without the configuration's 5 mW each)")
    print()
    print(rule(first))
    print("Part".ljust(first) + "".join("  " + label.rjust(width) for label, _, _ in tables))
    print(rule(first))
    for part in ("clock", "sequential", "other", "macro"):
        print(part.ljust(first) + "".join(f"  {parts.get(part, 0.0):{width}.2f}" for _, _, parts in tables))
    print(rule(first))


if __name__ == "__main__":
    main()
