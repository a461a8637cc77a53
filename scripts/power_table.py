#!/usr/bin/env python3
# =============================================================================
# power_table.py   Register and SRAM power by group, from a sign-off run
# =============================================================================
"""Tabulate where the clock and register power of a sign-off run goes.

Reads the power run's instance table (power/instances.tsv), the workload's
activity on the routed netlist (activity/activity.tcl) and the routed DEF,
and prints reStructuredText tables:

- by register group (RTL register name with its indices removed): count,
  share of cycles in which one instance of the group changes its value,
  sequential power, and the power of the clock leaves that drive it;
- by SRAM port: the share of time its select is active and the macro power;
- by part: sequential, clock leaves, clock tree above the leaves, the rest.

The share of cycles is taken from the toggle density of the registers' Q
pins. For one instance of a group (one link tile's occupancy, for example),
a cycle in which it loads a changed value toggles at least one bit, so the
busiest bit gives a lower bound and the sum over its bits an upper bound.
"""

import argparse
import collections
import re
import sys

CLOCK_HZ = 1.0e9 / 9.6
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?df|sedf|edf)")
GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp")
SRAM = re.compile(r"sky130_sram_")


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    density = {}
    with open(path) as source:
        for line in source:
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            density[name] = (float(match.group(2)), float(match.group(3)))
    if not density:
        fail(f"{path}: no activity")
    return density


def read_clock_nets(path):
    """Driver and loads of every net that the DEF marks USE CLOCK."""
    nets = []
    in_nets = False
    current = None
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                current = [text]
            elif current is not None:
                current.append(text)
            if current is not None and (text.endswith(";")):
                entry = " ".join(current)
                current = None
                if "USE CLOCK" not in entry:
                    continue
                head = entry.split("+", 1)[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                nets.append([(inst.replace("\\", ""), pin) for inst, pin in pins])
    if not nets:
        fail(f"{path}: no clock nets")
    return nets


def group_of(name):
    base = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]", "[]", base)


def instance_of(name):
    base = name.split("$", 1)[0]
    return re.sub(r"\[\d+\]$", "", base)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", type=int, default=40, help="register groups listed")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    density = read_activity(args.activity)
    nets = read_clock_nets(args.def_file)

    # Leaves: cells whose output net reaches register or SRAM clock pins
    outputs = {"X", "GCLK", "PIN"}
    leaf_sinks = collections.defaultdict(list)
    for pins in nets:
        drivers = [inst for inst, pin in pins if pin in ("X", "GCLK")]
        if len(drivers) != 1:
            continue
        sinks = [inst for inst, pin in pins if pin not in outputs
                 and inst in rows and (SEQUENTIAL.match(rows[inst][0]) or SRAM.match(rows[inst][0]))]
        if sinks:
            leaf_sinks[drivers[0]].extend(sinks)

    leaf_power = collections.Counter()
    for leaf, sinks in leaf_sinks.items():
        if leaf not in rows:
            fail(f"leaf {leaf} has no power row")
        share = rows[leaf][4] / len(sinks)
        for sink in sinks:
            leaf_power[sink] += share

    groups = collections.defaultdict(lambda: {"count": 0, "seq": 0.0, "leaf": 0.0,
                                              "instances": collections.defaultdict(list)})
    missing = 0
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if not SEQUENTIAL.match(cell):
            continue
        group = groups[group_of(name)]
        group["count"] += 1
        group["seq"] += total
        group["leaf"] += leaf_power.get(name, 0.0)
        toggles = density.get(f"{name}.Q")
        if toggles is None:
            missing += 1
            continue
        group["instances"][instance_of(name)].append(toggles[0] / 2.0 / CLOCK_HZ)
    if missing:
        fail(f"{missing} registers have no Q activity")

    parts = collections.Counter()
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if SEQUENTIAL.match(cell):
            parts["sequential"] += total
        elif SRAM.match(cell):
            parts["sram instances"] += total
        elif name in leaf_sinks:
            parts["clock leaves and gates"] += total
        elif name.startswith("clock_") or re.match(r"sky130_fd_sc_hd__clk(buf|inv)", cell) or GATE.match(cell):
            parts["clock tree above the leaves"] += total
        else:
            parts["combinational and other"] += total

    print("Power by part (tt, from the instance table)")
    print()
    print("=============================  ==========")
    print("Part                           mW")
    print("=============================  ==========")
    for part in ("sequential", "clock leaves and gates", "clock tree above the leaves",
                 "combinational and other", "sram instances"):
        print(f"{part:<29}  {parts[part] * 1e3:10.3f}")
    print(f"{'total':<29}  {sum(parts.values()) * 1e3:10.3f}")
    print("=============================  ==========")
    print()

    print("Register groups by sequential and leaf power")
    print()
    line = "=" * 56 + "  " + "=====  =====  ======  ======  ======  ======"
    print(line)
    print(f"{'Group':<56}  {'Regs':>5}  {'Insts':>5}  {'Low':>6}  {'High':>6}  {'Seq mW':>6}  {'Leaf':>6}")
    print(line)
    ranked = sorted(groups.items(), key=lambda item: -(item[1]["seq"] + item[1]["leaf"]))
    for name, group in ranked[:args.top]:
        instances = group["instances"]
        low = sum(max(bits) for bits in instances.values()) / len(instances)
        high = sum(min(1.0, sum(bits)) for bits in instances.values()) / len(instances)
        print(f"{name:<56}  {group['count']:5d}  {len(instances):5d}  {low:6.3f}  {high:6.3f}"
              f"  {group['seq'] * 1e3:6.2f}  {group['leaf'] * 1e3:6.2f}")
    rest = ranked[args.top:]
    print(f"{'other groups (' + str(len(rest)) + ')':<56}  {sum(g['count'] for _, g in rest):5d}  {'':5}  {'':6}  {'':6}"
          f"  {sum(g['seq'] for _, g in rest) * 1e3:6.2f}  {sum(g['leaf'] for _, g in rest) * 1e3:6.2f}")
    print(line)
    print()

    print("SRAM ports: share of time selected, and macro power")
    print()
    line = "=" * 34 + "  " + "======  ======  ========"
    print(line)
    print(f"{'Macro':<34}  {'Port 0':>6}  {'Port 1':>6}  {'mW':>8}")
    print(line)
    for name, (cell, internal, switching, leakage, total) in sorted(rows.items()):
        if not SRAM.match(cell):
            continue
        shares = []
        for port in ("csb0", "csb1"):
            select = density.get(f"{name}.{port}")
            if select is None:
                fail(f"{name}.{port} has no activity")
            shares.append(1.0 - select[1])
        print(f"{name:<34}  {shares[0]:6.3f}  {shares[1]:6.3f}  {total * 1e3:8.3f}")
    print(line)


if __name__ == "__main__":
    main()
