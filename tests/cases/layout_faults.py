#!/usr/bin/env python3
# =============================================================================
# layout_faults.py   Faulty copies of the final netlist and DEF
# =============================================================================

import argparse
import collections
import itertools
import pathlib
import re
import sys

# Leaf buffer swapped for the weakest clock buffer, and delay cells put in
# front of one register's clock pin
WEAK_BUFFER = "sky130_fd_sc_hd__clkbuf_1"
DELAY_CELL  = "sky130_fd_sc_hd__dlygate4sd3_1"
DELAY_COUNT = 2

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)


def connection(body, port):
    match = re.search(rf"\.{port}\(\s*(\S+?)\s*\)", body)
    return match.group(1) if match else None


def plain(name):
    return name.strip().lstrip("\\")


def weak_clock_buffer(text):
    """The clkbuf_16 with the most loads on its clknet_leaf_ net becomes a clkbuf_1."""
    pins = collections.Counter(re.findall(r"\(\s*(clknet_leaf_\w+)\s*\)", text))
    leaves = []
    for match in INSTANCE.finditer(text):
        net = connection(match.group(3), "X")
        if match.group(1) == "sky130_fd_sc_hd__clkbuf_16" and net and net.startswith("clknet_leaf_"):
            leaves.append((pins[net] - 1, match, net))
    if not leaves:
        sys.exit("layout_faults: no clkbuf_16 drives a clknet_leaf_ net")
    loads, match, net = max(leaves, key=lambda leaf: leaf[0])
    start, end = match.span(1)
    print(f"{plain(match.group(2))} now {WEAK_BUFFER}, driving {loads} loads on net {net}")
    return text[:start] + WEAK_BUFFER + text[end:], net


def late_sink(text):
    """The first flop on a clk_core leaf gets DELAY_COUNT delay cells in front of its CLK."""
    for match in INSTANCE.finditer(text):
        net = connection(match.group(3), "CLK")
        if re.match(r"sky130_fd_sc_hd__sdf", match.group(1)) and net and re.match(r"clknet_leaf_\d+_(clk_core|clknet_tap_\d+)$", net):
            break
    else:
        sys.exit("layout_faults: no flop on a clk_core leaf net")
    nets = [net] + [f"clock_fault_net_{index}" for index in range(DELAY_COUNT)]
    cells = "".join(f" {DELAY_CELL} clock_fault_delay_{index} (.A({nets[index]}),\n    .X({nets[index + 1]}));\n"
                    for index in range(DELAY_COUNT))
    body_start, body_end = match.span(3)
    body = re.sub(rf"\.CLK\(\s*{re.escape(net)}\s*\)", f".CLK({nets[-1]})", match.group(3))
    text = text[:match.start()] + cells + text[match.start():body_start] + body + text[body_end:]
    wires = "".join(f" wire {name};\n" for name in nets[1:])
    first_wire = re.search(r"^\s*wire\s", text, re.M).start()
    pin = f"{plain(match.group(2))}/CLK"
    print(f"{pin} now behind {DELAY_COUNT} {DELAY_CELL} from net {net}")
    return text[:first_wire] + wires + text[first_wire:], pin


def open_clock_root(text):
    """Every cell that the clk_core port drives loses that input to a floating net."""
    roots = [match for match in INSTANCE.finditer(text) if re.search(r"\.A\(\s*clk_core\s*\)", match.group(3))]
    if not roots:
        sys.exit("layout_faults: no cell input on the clk_core port")
    for match in reversed(roots):
        body_start, body_end = match.span(3)
        body = re.sub(r"\.A\(\s*clk_core\s*\)", ".A(clock_fault_open)", match.group(3))
        text = text[:body_start] + body + text[body_end:]
    first_wire = re.search(r"^\s*wire\s", text, re.M).start()
    names = [f"{plain(match.group(2))}/A" for match in roots]
    print(f"{', '.join(names)} no longer on clk_core")
    return text[:first_wire] + " wire clock_fault_open;\n" + text[first_wire:], names[0]


def drop_rows(text):
    """Every second ROW statement is removed, which halves the standard-cell region."""
    count = itertools.count()
    text, rows = re.subn(r"^ROW\s.*?;\s*\n", lambda row: "" if next(count) % 2 else row.group(0), text, flags=re.M)
    dropped = rows // 2
    print(f"{dropped} of {rows} rows removed")
    return text, str(dropped)


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a netlist or DEF with one planted fault.")
    parser.add_argument("fault", choices=["weak-clock-buffer", "late-sink", "open-clock-root", "drop-rows"])
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--target", required=True, help="file that receives the net, pin or row count the fault touched")
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.input).read_text()
    edit = {"weak-clock-buffer": weak_clock_buffer, "late-sink": late_sink, "open-clock-root": open_clock_root,
            "drop-rows": drop_rows}[arguments.fault]
    text, target = edit(text)
    pathlib.Path(arguments.output).write_text(text)
    pathlib.Path(arguments.target).write_text(target + "\n")


if __name__ == "__main__":
    main()
