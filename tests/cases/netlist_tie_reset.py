#!/usr/bin/env python3
# =============================================================================
# netlist_tie_reset.py   Netlist copy with one flop reset tied off
# =============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", default="u_ingress.desc_in_ready$_DFF_PP0_")
    args = parser.parse_args()

    text = open(args.netlist).read()
    escaped = "\\" + args.instance + " "
    head = re.compile(r"^ sky130_fd_sc_hd__\w+ " + re.escape(escaped) + r" \(", re.M)
    match = head.search(text)
    if not match:
        sys.exit(f"{args.instance} is not in {args.netlist}")
    end = text.index(");", match.end())
    body = text[match.end():end]

    # Reset pin held inactive, so the flop keeps its unknown start value
    tied, count = re.subn(r"\.(RESET_B|SET_B)\([^()]*\)", r".\1(1'b1)", body, count=1)
    if count != 1:
        sys.exit(f"{args.instance} has no RESET_B or SET_B pin")
    open(args.output, "w").write(text[:match.end()] + tied + text[end:])
    print(f"{args.instance}: {re.search(r'[.](RESET_B|SET_B)', tied).group(1)} tied to 1")


if __name__ == "__main__":
    main()
