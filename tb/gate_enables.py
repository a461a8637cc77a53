#!/usr/bin/env python3
# =============================================================================
# gate_enables.py   Enable checks for every clock gate of a netlist
# =============================================================================

import argparse
import re
import sys

CELL       = "sky130_fd_sc_hd__sdlclkp"
HEAD       = re.compile(r"^\s*" + CELL + r"_\d+\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")

BANNER = """\
// =============================================================================
// gate_enables.svh   Clock-gate enables of the netlist under test
// =============================================================================
"""


def fail(message):
    print(f"gate_enables: {message}", file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def find_gates(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    gates  = []
    number = 0
    while number < len(lines):
        line = lines[number]
        number += 1
        if CELL not in line:
            continue

        head = HEAD.match(line)
        if not head:
            fail(f"{path}:{number}: cannot parse: {line.strip()}")
        first = number
        name, body = head.group(1).strip(), head.group(2)

        # Pin list up to the closing ");", on one line or several
        while ");" not in body and number < len(lines):
            body += " " + lines[number]
            number += 1
        if ");" not in body:
            fail(f"{path}:{first}: {name} has no end")
        pins = body[:body.index(");")]

        connections = dict(CONNECTION.findall(pins))
        if CONNECTION.sub("", pins).replace(",", "").strip():
            fail(f"{path}:{first}: cannot parse the pins of {name}")
        if "GATE" not in connections:
            fail(f"{path}:{first}: {name} has no GATE pin")
        gates.append(name)

    if not gates:
        fail(f"{path} has no {CELL} instance")
    return gates


# -----------------------------------------------------------------------------
# Include file
# -----------------------------------------------------------------------------

def reference(scope, name):
    # An escaped name ends at white space, so the pin follows a blank
    if name.startswith("\\"):
        return f"{scope}.{name} .GATE"
    return f"{scope}.{name}.GATE"


def message_name(name):
    plain = name[1:] if name.startswith("\\") else name
    return plain.replace("\\", "\\\\").replace('"', '\\"')


def write_include(path, netlist, scope, gates):
    lines = [BANNER]
    lines.append(f"// {len(gates)} gates of {netlist}")
    lines.append("")
    lines.append(f"localparam int GATE_COUNT = {len(gates)};")
    lines.append("")
    lines.append("function automatic void check_enables();")
    for name in gates:
        lines.append(f'  check_enable($sampled({reference(scope, name)}), "{message_name(name)}");')
    lines.append("endfunction")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--scope", default="u_reset.dut")
    args = parser.parse_args()

    gates = find_gates(args.netlist)
    write_include(args.output, args.netlist, args.scope, gates)
    print(f"{len(gates)} clock gates of {args.netlist} in {args.output}")


if __name__ == "__main__":
    main()
