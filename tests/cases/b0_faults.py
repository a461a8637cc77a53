#!/usr/bin/env python3
# =============================================================================
# b0_faults.py   Faulty copies of the B0 DEF for its own checks
# =============================================================================

import argparse
import pathlib
import re
import sys

HOLD_CELL    = "sky130_fd_sc_hd__dlygate4sd3_1"
STALE_NAME   = "hold_missing_0"
SHIFTED      = "u_link.u_macro"
MIRRORED     = "u_flow.u_macro"
REMOVED      = "u_next_1.u_macro"
SITE         = 460


def components(text):
    """Start and end of the COMPONENTS section's body."""
    head = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    tail = re.search(r"^END COMPONENTS", text, re.M)
    if head is None or tail is None:
        sys.exit("b0_faults: no COMPONENTS section")
    return head, tail


def recount(text, change):
    head, _ = components(text)
    return text[:head.start()] + f"COMPONENTS {int(head.group(1)) + change} ;\n" + text[head.end():]


def cell_area(text, lef):
    sizes = {name: float(width) * float(height) for name, width, height in
             re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", lef, re.M | re.S)}
    head, tail = components(text)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", text[head.end():tail.start()], re.M)
    return sum(sizes.get(master, 0.0) for master in masters if not re.search(r"__(fill|decap)_", master)), sizes


def add_hold(arguments):
    """Hold cells of the given share of the cell area, listed with the ECO's, and one stale name."""
    text = pathlib.Path(arguments.input).read_text()
    area, sizes = cell_area(text, pathlib.Path(arguments.lef).read_text())
    count = int(area * arguments.share / 100.0 / sizes[HOLD_CELL]) + 1
    place = re.search(r"^\s*-\s+TAP_\S+\s+\S+.*?\(\s*(\d+)\s+(\d+)\s*\)", text, re.M)
    lines = "".join(f"    - hold_fault_{index} {HOLD_CELL} + PLACED ( {place.group(1)} {place.group(2)} ) N ;\n"
                    for index in range(count))
    _, tail = components(text)
    text = recount(text[:tail.start()] + lines + text[tail.start():], count)
    pathlib.Path(arguments.output).write_text(text)

    listed = pathlib.Path(arguments.eco_cells).read_text().split()
    names = listed + [f"hold_fault_{index}" for index in range(count)] + [STALE_NAME]
    pathlib.Path(arguments.cells_output).write_text("\n".join(names) + "\n")
    print(f"{count} {HOLD_CELL} cells added, {count * sizes[HOLD_CELL]:.0f} of {area:.0f} um2, and {STALE_NAME} listed")


def move_macros(arguments):
    """One macro shifted by a site, one mirrored and one removed."""
    text = pathlib.Path(arguments.input).read_text()
    changes = {
        SHIFTED:  lambda match: f"{match.group(1)}( {int(match.group(2)) + SITE} {match.group(3)} ) {match.group(4)} ;\n",
        MIRRORED: lambda match: f"{match.group(1)}( {match.group(2)} {match.group(3)} ) FS ;\n",
        REMOVED:  lambda match: "",
    }
    for name, change in changes.items():
        pattern = rf"^(\s*-\s+{re.escape(name)}\s+\S+\s+\+\s+FIXED\s+)\(\s*(\d+)\s+(\d+)\s*\)\s*(\w+)\s*;\n"
        text, found = re.subn(pattern, change, text, flags=re.M)
        if found != 1:
            sys.exit(f"b0_faults: {name} found {found} times as a fixed component")
    pathlib.Path(arguments.output).write_text(recount(text, -1))
    print(f"{SHIFTED} shifted by {SITE} units, {MIRRORED} turned to FS, {REMOVED} removed")


def main():
    parser = argparse.ArgumentParser(description="Faulty copies of the B0 DEF.")
    commands = parser.add_subparsers(dest="command", required=True)

    hold = commands.add_parser("add-hold")
    hold.add_argument("--input", required=True)
    hold.add_argument("--lef", required=True)
    hold.add_argument("--eco-cells", required=True)
    hold.add_argument("--share", type=float, required=True)
    hold.add_argument("--output", required=True)
    hold.add_argument("--cells-output", required=True)

    macros = commands.add_parser("move-macros")
    macros.add_argument("--input", required=True)
    macros.add_argument("--output", required=True)
    arguments = parser.parse_args()

    if arguments.command == "add-hold":
        add_hold(arguments)
    else:
        move_macros(arguments)


if __name__ == "__main__":
    main()
