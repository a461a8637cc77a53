#!/usr/bin/env python3
# =============================================================================
# check_macros.py   Macros of B0 against those of A0
# =============================================================================

import argparse
import pathlib
import re
import sys

from check_floorplan import Report

MACROS = 12
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")


def block_masters(paths):
    """Names of the LEF macros of class BLOCK."""
    names = set()
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                names.add(name)
    return names


def read_macros(path, masters):
    """Master, status, place and orientation of every macro in a DEF."""
    macros = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return macros
            elif inside:
                match = COMPONENT.match(line)
                if match is None:
                    raise ValueError(f"{path}: unread component line: {line.strip()[:120]}")
                name, master, status, x, y, orient = match.groups()
                if master in masters:
                    macros[name.replace("\\", "")] = (master, status, (x, y), orient)
    raise ValueError(f"{path}: no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="Every macro of the A0 layout stands in the B0 layout as it was.")
    parser.add_argument("--start", required=True, help="DEF of the A0 layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the B0 layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    arguments = parser.parse_args()

    report = Report()
    try:
        masters = block_masters(arguments.lef)
        start = read_macros(arguments.start, masters)
        final = read_macros(arguments.def_file, masters)
    except (OSError, ValueError) as error:
        report.check(False, f"inputs read: {error}")
        print("check_macros: inputs unread")
        sys.exit(1)

    report.check(len(start) == MACROS, f"{len(start)} macros in the A0 layout ({MACROS} planned), of {len(masters)} LEF blocks")
    for name, (master, status, place, orient) in sorted(start.items()):
        if name not in final:
            report.check(False, f"macro {name} missing from the B0 layout")
            continue
        new_master, new_status, new_place, new_orient = final[name]
        if new_master != master:
            report.check(False, f"macro {name} changed from {master} to {new_master}")
        if new_place != place:
            report.check(False, f"macro {name} moved from ({place[0]} {place[1]}) to ({new_place[0]} {new_place[1]})")
        if new_orient != orient:
            report.check(False, f"macro {name} turned from {orient} to {new_orient}")
        if status != "FIXED" or new_status != "FIXED":
            report.check(False, f"macro {name} is {status} in the A0 and {new_status} in the B0 layout, not FIXED")
    for name in sorted(set(final) - set(start)):
        report.check(False, f"macro {name} is new in the B0 layout")

    unchanged = sum(1 for name in start if final.get(name) == start[name])
    report.check(not report.failures, f"{unchanged} of {len(start)} macros unchanged in name, master, place, orientation and FIXED status")
    if report.failures:
        print(f"check_macros: {len(report.failures)} checks failed")
        sys.exit(1)
    print("check_macros: every check passed")


if __name__ == "__main__":
    main()
