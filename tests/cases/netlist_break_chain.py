#!/usr/bin/env python3
# =============================================================================
# netlist_break_chain.py   Netlist copy with one scan chain broken
# =============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (sky130_\S+) (\\\S+ |\S+)\s*\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
CHAIN = re.compile(r"^scan chain (\d+): (\d+) flops, (\S+) to (\S+)$", re.M)
BUFFERS = ("__buf_", "__clkbuf_", "__dlygate", "__dlymetal", "__clkdlybuf")


def plain(name):
    return name.strip().lstrip("\\").replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("stitch_log")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--mode", choices=("bypass", "open"), default="bypass")
    args = parser.parse_args()

    text = open(args.netlist).read()
    chains = {int(m[0]): (int(m[1]), m[2]) for m in CHAIN.findall(open(args.stitch_log).read())}
    if args.chain not in chains:
        sys.exit(f"chain {args.chain} is not in {args.stitch_log}")
    length, first = chains[args.chain]

    # Instances and the input pins on each net
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: net for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.span(3))
        for pin, net in pins.items():
            if pin not in ("Q", "Q_N", "X", "Y"):
                loads.setdefault(net.strip(), []).append((name, pin))

    # Next scan flop: through buffers from Q to an SCD pin
    def successor(flop):
        frontier = [instances[flop][1]["Q"].strip()]
        found = []
        while frontier:
            net = frontier.pop()
            for name, pin in loads.get(net, []):
                cell = instances[name][0]
                if pin == "SCD" and "__sdf" in cell:
                    found.append(name)
                elif pin == "A" and any(kind in cell for kind in BUFFERS):
                    frontier.append(instances[name][1]["X"].strip())
        if len(found) != 1:
            sys.exit(f"{flop}: {len(found)} scan successors")
        return found[0]

    if plain(first) not in instances:
        sys.exit(f"first flop {first} of chain {args.chain} is not in the netlist")
    second = successor(plain(first))
    third = successor(second)

    # bypass: the third flop takes the second's scan input, one flop fewer
    # open: the third flop's scan input floats, so the chain is cut there
    _, pins, (start, end) = instances[third]
    if args.mode == "bypass":
        source = instances[second][1]["SCD"]
        note = f"bypassing {second}, length {length} becomes {length - 1}"
    else:
        source = ""
        note = "left open"
    body = text[start:end].replace(f".SCD({pins['SCD']})", f".SCD({source})", 1)
    if body == text[start:end]:
        sys.exit(f"{third}: SCD pin not rewritten")
    open(args.output, "w").write(text[:start] + body + text[end:])
    print(f"chain {args.chain}: SCD of {third} {note}")


if __name__ == "__main__":
    main()
