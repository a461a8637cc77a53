#!/usr/bin/env python3
# =============================================================================
# break_spare.py   Failing case of B1's equivalence proof
# =============================================================================
#
# Writes a copy of a netlist in which the first spare gate that the ECO
# connected, of a type with a twin of the same pins, is swapped for that
# twin: NAND2 for NOR2 and AND-OR for OR-AND. The copy computes another
# function in the changed logic, so a proof against it must not pass.

import argparse
import pathlib
import re

TWINS = {
    "sky130_fd_sc_hd__nand2_2": "sky130_fd_sc_hd__nor2_2",
    "sky130_fd_sc_hd__nor2_2": "sky130_fd_sc_hd__nand2_2",
    "sky130_fd_sc_hd__a21oi_2": "sky130_fd_sc_hd__o21ai_2",
    "sky130_fd_sc_hd__o21ai_2": "sky130_fd_sc_hd__a21oi_2",
}

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(spare_\d+_\w+)\s*\((.*?)\);", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="Swaps one connected spare gate for its twin.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.netlist).read_text()
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        # A spare that the ECO left has every input on its island's tie net
        # and no output connection
        connected = re.search(r"\.(Y|X)\(\s*\S", pins) is not None
        if cell in TWINS and connected:
            start, end = match.span(1)
            text = text[:start] + TWINS[cell] + text[end:]
            pathlib.Path(arguments.output).write_text(text)
            print(f"{name}: {cell} swapped for {TWINS[cell]}")
            return
    raise SystemExit("no connected spare gate with a twin was found")


if __name__ == "__main__":
    main()
