#!/usr/bin/env python3
# =============================================================================
# netlist_open_enable.py   Netlist copy with one clock-gate enable open
# =============================================================================

import argparse
import re
import sys

OPEN_WIRE = "gate_enable_open"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", default="u_wheel.g_link[0].u_scan.u_occupancy_gate.u_cell")
    args = parser.parse_args()

    text = open(args.netlist).read()
    escaped = "\\" + args.instance + " "
    head = re.compile(r"^ *sky130_fd_sc_hd__sdlclkp_\d+ +" + re.escape(escaped) + r" *\(", re.M)
    match = head.search(text)
    if not match:
        sys.exit(f"{args.instance} is not a clock gate of {args.netlist}")
    if re.search(r"\b" + OPEN_WIRE + r"\b", text):
        sys.exit(f"{OPEN_WIRE} is already a name in {args.netlist}")
    end = text.index(");", match.end())
    body = text[match.end():end]

    # GATE on a new wire that nothing drives, its old net left to its other loads
    pin = re.search(r"\.GATE\(([^()]*)\)", body)
    if not pin:
        sys.exit(f"{args.instance} has no GATE pin")
    opened = body[:pin.start()] + f".GATE({OPEN_WIRE})" + body[pin.end():]
    declaration = f"  wire {OPEN_WIRE};\n"
    open(args.output, "w").write(text[:match.start()] + declaration + text[match.start():match.end()]
                                 + opened + text[end:])
    print(f"{args.instance}: GATE moved from {pin.group(1).strip()} to undriven {OPEN_WIRE}")


if __name__ == "__main__":
    main()
