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
SPARE_SHIFT  = 400.0
SPARE_RADIUS = 25.0
OPEN_NET     = "spare_fault_open"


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


def section(text, name):
    """Start and end of a DEF section's body."""
    head = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    tail = re.search(rf"^END {name}$", text, re.M)
    if head is None or tail is None:
        sys.exit(f"b0_faults: no {name} section")
    return head, tail


def spare_geometry(cells, sizes, units, registers, reach):
    """Island centres, and for each register the complete islands within reach."""
    members = {}
    for name, (master, x, y, orient) in cells.items():
        match = re.match(r"spare_(\d{3})_", name)
        if match:
            width, height = sizes[master]
            members.setdefault(match.group(1), []).append((x / units + width / 2, y / units + height / 2))
    centres = {}
    for island, points in members.items():
        cx = sum(point[0] for point in points) / len(points)
        cy = sum(point[1] for point in points) / len(points)
        if all(abs(x - cx) + abs(y - cy) <= SPARE_RADIUS for x, y in points):
            centres[island] = (cx, cy)
    nearest = {}
    covered = {}
    for name, (x, y) in registers.items():
        distances = {island: abs(x - cx) + abs(y - cy) for island, (cx, cy) in centres.items()}
        nearest[name] = min(distances.values(), default=float("inf"))
        covered[name] = {island for island, distance in distances.items() if distance <= reach}
    return centres, nearest, covered


def break_spares(arguments):
    """One island without its flip-flop, one moved away, two spare inputs off their tie net."""
    text = pathlib.Path(arguments.input).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    sizes = {name: (float(width), float(height)) for name, width, height in
             re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", pathlib.Path(arguments.lef).read_text(), re.M | re.S)}

    # Placed cells
    head, tail = section(text, "COMPONENTS")
    cells = {}
    placement = r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)"
    for match in re.finditer(placement, text[head.end():tail.start()], re.M):
        name, master, x, y, orient = match.groups()
        cells[name] = (master, int(x), int(y), orient)
    registers = {}
    for name, (master, x, y, orient) in cells.items():
        if "__sdf" in master and not name.startswith("spare_"):
            width, height = sizes[master]
            registers[name] = (x / units + width / 2, y / units + height / 2)
    centres, before, covered = spare_geometry(cells, sizes, units, registers, arguments.reach)
    islands = sorted(centres)
    if len(islands) < 3:
        sys.exit(f"b0_faults: {len(islands)} complete spare islands, at least 3 needed")

    # The island that alone reaches the most registers is moved
    alone = {island: sum(1 for reached in covered.values() if reached == {island}) for island in islands}
    moved = max(islands, key=lambda island: (alone[island], island))
    if alone[moved] == 0:
        sys.exit("b0_faults: every register is within reach of two islands, so no move leaves one out of reach")

    # The flip-flop goes from an island whose registers another island reaches
    # too, so that its shifted centre cannot leave one out of reach
    stripped = next((island for island in islands if island != moved and
                  all(reached - {island, moved} for reached in covered.values() if island in reached)), None)
    if stripped is None:
        sys.exit("b0_faults: no island whose registers another island reaches as well")
    opened = next(island for island in islands if island not in (stripped, moved))

    # Flip-flop removed from its island and from its nets
    flops = [name for name, (master, *_) in cells.items() if name.startswith(f"spare_{stripped}_") and "__sdf" in master]
    if len(flops) != 1:
        sys.exit(f"b0_faults: island {stripped} holds {len(flops)} flip-flops")
    body = text[head.end():tail.start()]
    body, found = re.subn(rf"^\s*-\s+{flops[0]}\s.*\n", "", body, flags=re.M)
    if found != 1:
        sys.exit(f"b0_faults: {flops[0]} found {found} times")
    del cells[flops[0]]

    # Island moved by 400 um along x, towards the middle of the die
    shift = int(SPARE_SHIFT * units) * (1 if centres[moved][0] * units < (die[0] + die[2]) / 2 else -1)

    def move(match):
        name, master, x, y, orient = match.group(2), match.group(3), int(match.group(4)), int(match.group(5)), match.group(6)
        cells[name] = (master, x + shift, y, orient)
        return f"{match.group(1)}( {x + shift} {y} ) {orient}"

    body, found = re.subn(rf"^(\s*-\s+(spare_{moved}_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                          move, body, flags=re.M)
    if found == 0:
        sys.exit(f"b0_faults: no cell of island {moved} found")
    text = recount(text[:head.end()] + body + text[tail.start():], -1)

    # Flip-flop's pins taken off their nets, and one spare input put on a
    # net of its own
    head, tail = section(text, "NETS")
    nets = text[head.end():tail.start()]
    nets, pins = re.subn(rf"\(\s*{flops[0]}\s+\S+\s*\)\s?", "", nets)
    tie = re.search(rf"^\s*-\s+spare_{opened}_low\s(.*?)(?:\s\+|;)", nets, re.M | re.S)
    if tie is None:
        sys.exit(f"b0_faults: no tie net spare_{opened}_low")
    # Gate inputs of two cells, so that no other input of either cell is off
    # the tie net. One goes to a net of its own and one is left open.
    gates = {}
    for match in re.finditer(rf"\(\s*(spare_{opened}_\S+)\s+(\S+)\s*\)", tie.group(1)):
        if match.group(1) in cells and not re.search(r"__(sdf|conb)", cells[match.group(1)][0]):
            gates.setdefault(match.group(1), match)
    if len(gates) < 2:
        sys.exit(f"b0_faults: fewer than two gates on spare_{opened}_low")
    spare, loose = list(gates.values())[:2]
    for match in sorted((spare, loose), key=lambda match: -match.start()):
        nets = nets[:tie.start(1) + match.start()] + nets[tie.start(1) + match.end():]
    nets += f"    - {OPEN_NET} ( {spare.group(1)} {spare.group(2)} ) + USE SIGNAL ;\n"
    count = int(head.group(1)) + 1
    text = text[:head.start()] + f"NETS {count} ;\n" + nets + text[tail.start():]
    pathlib.Path(arguments.output).write_text(text)

    # The register farthest from a complete island of those that the changes
    # put out of reach
    _, nearest, _ = spare_geometry(cells, sizes, units, registers, arguments.reach)
    lost = [name for name in registers if before[name] <= arguments.reach < nearest[name]]
    if not lost:
        sys.exit(f"b0_faults: island {moved} moved and every register still within reach")
    register = min(lost, key=lambda name: (-nearest[name], name))
    pathlib.Path(arguments.names_output).write_text(f"stripped {stripped}\n"
                                                    f"moved    {moved}\n"
                                                    f"register {register.replace(chr(92), '')}\n"
                                                    f"open     {spare.group(1)} input {spare.group(2)}\n"
                                                    f"loose    {loose.group(1)} input {loose.group(2)}\n")
    print(f"{flops[0]} removed with {pins} pins, island {moved} moved by {shift / units:+.0f} um along x, "
          f"which leaves {register} {nearest[register]:.1f} um from an island, "
          f"{spare.group(1)} {spare.group(2)} moved to {OPEN_NET}, {loose.group(1)} {loose.group(2)} left open")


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

    spares = commands.add_parser("break-spares")
    spares.add_argument("--input", required=True)
    spares.add_argument("--lef", required=True)
    spares.add_argument("--reach", type=float, required=True)
    spares.add_argument("--output", required=True)
    spares.add_argument("--names-output", required=True)
    arguments = parser.parse_args()

    if arguments.command == "add-hold":
        add_hold(arguments)
    elif arguments.command == "move-macros":
        move_macros(arguments)
    else:
        break_spares(arguments)


if __name__ == "__main__":
    main()
