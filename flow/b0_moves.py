#!/usr/bin/env python3
# =============================================================================
# b0_moves.py   Cell locks and move count of the B0 ECO
# =============================================================================

import argparse
import pathlib
import re
import sys

FILL = re.compile(r"__fill_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
PIN_PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------

def read_def(path):
    """Die, pins and cells of a DEF, fill left out; the nets are not read."""
    die, cells, pins = None, {}, {}
    with open(path) as stream:
        section = None
        pin = None
        for line in stream:
            if section is None:
                if line.startswith("DIEAREA"):
                    die = tuple(int(value) for value in re.findall(r"-?\d+", line))
                elif line.startswith("COMPONENTS"):
                    section = "COMPONENTS"
                elif line.startswith("PINS"):
                    section = "PINS"
                elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                    break
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match is None:
                    raise ValueError(f"{path}: unread component line: {line.strip()[:120]}")
                name, master, status, x, y, orient = match.groups()
                if FILL.search(master):
                    continue
                cells[name] = (master, status, None if x is None else (int(x), int(y)), orient)
            else:
                if line.lstrip().startswith("- "):
                    pin = line.split()[1]
                    pins[pin] = None
                place = PIN_PLACE.search(line)
                if place and pin is not None:
                    pins[pin] = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
    if die is None or not cells:
        raise ValueError(f"{path}: no die area or no cells")
    return {"die": die, "cells": cells, "pins": pins}


def read_names(path):
    return [name for name in pathlib.Path(path).read_text().split() if name]


def tcl_list(name, items):
    words = " ".join("{" + item + "}" for item in sorted(items))
    return f"set {name} [list {words}]\n"


# -----------------------------------------------------------------------------
# Changes
# -----------------------------------------------------------------------------

def compare(start, final):
    """Added, removed, resized and moved cells of the final design against the start."""
    added = sorted(set(final["cells"]) - set(start["cells"]))
    removed = sorted(set(start["cells"]) - set(final["cells"]))
    resized, moved = [], []
    for name, (master, _, place, orient) in start["cells"].items():
        if name not in final["cells"]:
            continue
        new_master, _, new_place, new_orient = final["cells"][name]
        if new_master != master:
            resized.append(name)
        if (new_place, new_orient) != (place, orient):
            moved.append(name)
    return {"added": added, "removed": removed, "resized": sorted(resized), "moved": sorted(moved)}


def lock(arguments):
    """Every start cell that the repair kept as it was is locked; added and resized cells stay free."""
    start = read_def(arguments.start)
    repaired = read_def(arguments.repaired)
    changes = compare(start, repaired)
    locked = [name for name, (master, status, _, _) in start["cells"].items()
              if status == "PLACED" and name in repaired["cells"] and repaired["cells"][name][0] == master]
    clock_cells = set(read_names(arguments.clock_cells))
    touched = clock_cells & set(changes["removed"] + changes["resized"])

    pathlib.Path(arguments.output).write_text(tcl_list("eco_locked", locked))
    print(f"b0_moves: {len(start['cells'])} cells before the repair, {len(changes['added'])} added, {len(changes['resized'])} resized, "
          f"{len(changes['removed'])} removed; {len(locked)} locked for legalization")
    if changes["removed"] or touched:
        print(f"FAIL  repair removed {len(changes['removed'])} cells and changed {len(touched)} clock-tree cells: "
              f"{', '.join((changes['removed'] + sorted(touched))[:5])}")
        return 1
    return 0


def count(arguments):
    """Move count of the legalized or final design, and the cells whose nets are routed again."""
    start = read_def(arguments.start)
    final = read_def(arguments.final)
    changes = compare(start, final)
    clock_cells = set(read_names(arguments.clock_cells))
    fixed = {name for name, (_, status, _, _) in start["cells"].items() if status != "PLACED"}
    failures = []

    frozen = sorted((clock_cells | fixed) & set(changes["moved"] + changes["resized"] + changes["removed"]))
    if frozen:
        failures.append(f"{len(frozen)} clock-tree or fixed cells changed: {', '.join(frozen[:5])}")
    if changes["removed"]:
        failures.append(f"{len(changes['removed'])} cells removed: {', '.join(changes['removed'][:5])}")
    pins = sorted(name for name in set(start["pins"]) | set(final["pins"]) if start["pins"].get(name) != final["pins"].get(name))
    if pins:
        failures.append(f"{len(pins)} pins changed: {', '.join(pins[:5])}")
    if start["die"] != final["die"]:
        failures.append(f"die changed from {start['die']} to {final['die']}")
    movable = len(start["cells"]) - len(fixed)
    limit = int(movable * arguments.move_share / 100.0)
    if len(changes["moved"]) > limit:
        failures.append(f"{len(changes['moved'])} cells moved, over {limit}")

    lines = [f"# Changes of {arguments.final} against {arguments.start} (fill left out)",
             f"start_cells     {len(start['cells'])}",
             f"final_cells     {len(final['cells'])}",
             f"cells_added     {len(changes['added'])}",
             f"cells_removed   {len(changes['removed'])}",
             f"cells_resized   {len(changes['resized'])}",
             f"cells_moved     {len(changes['moved'])}",
             f"placed_cells    {movable}",
             f"move_limit      {limit} ({arguments.move_share:g}% of the placed cells at the start)",
             f"result          {'FAIL' if failures else 'pass'}"]
    pathlib.Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"b0_moves: against the start {len(changes['added'])} cells added, {len(changes['removed'])} removed, "
          f"{len(changes['resized'])} resized, {len(changes['moved'])} moved (at most {limit})")
    if arguments.touched:
        recent = compare(read_def(arguments.since), final) if arguments.since else changes
        touched = recent["added"] + recent["resized"] + recent["moved"]
        pathlib.Path(arguments.touched).write_text(tcl_list("eco_touched", set(touched)))
    for failure in failures:
        print(f"FAIL  {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Cell locks and move count of the B0 ECO against the A0 DEF.")
    commands = parser.add_subparsers(dest="command", required=True)

    locking = commands.add_parser("lock", help="Tcl list of the cells to lock for legalization")
    locking.add_argument("--start", required=True)
    locking.add_argument("--repaired", required=True)
    locking.add_argument("--clock-cells", required=True)
    locking.add_argument("--output", required=True)

    counting = commands.add_parser("count", help="added, resized and moved cells, held to the move share")
    counting.add_argument("--start", required=True)
    counting.add_argument("--final", required=True)
    counting.add_argument("--clock-cells", required=True)
    counting.add_argument("--move-share", type=float, default=3.0)
    counting.add_argument("--output", required=True)
    counting.add_argument("--touched", help="Tcl list of the cells added, resized or moved since --since, or since --start")
    counting.add_argument("--since")
    arguments = parser.parse_args()

    try:
        status = lock(arguments) if arguments.command == "lock" else count(arguments)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
