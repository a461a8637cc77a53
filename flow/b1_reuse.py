#!/usr/bin/env python3
# =============================================================================
# b1_reuse.py   B0 nets that already compute a term of the B1 cone
# =============================================================================

import argparse
import itertools
import random
import re
import sys

import numpy

SAMPLES = 8192
OUTPUTS = ("X", "Y", "Q", "Q_N")

# Load estimates of a net on the B0 layout, which the mapping uses too: wire
# by the half perimeter of its pins, and each pin with its via
WIRE_FF_PER_UM = 0.2012
PIN_FF         = 4.5

# A branch among B0's held wiring routes about half again longer than the
# distance that it spans
BRANCH_DETOUR = 1.5


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    for cell, name, body in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.strip()] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name.strip()
    return cells, driver


def read_functions(path):
    # Output functions of every cell, as Python expressions of their pins
    text = open(path).read()
    functions = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
        end = text.find("\n    cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            found = re.search(r'function\s*:\s*"([^"]*)"', body[pin.end():pin.end() + 2000])
            next_pin = body.find("pin (", pin.end())
            if found and (next_pin < 0 or pin.end() + found.start() < next_pin):
                expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(match.group(1), {})[pin.group(1)] = expression
    return functions


def read_max_capacitance(path):
    # Limit of every output pin, in fF
    text = open(path).read()
    limits = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
        end = text.find("\n    cell (", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        starts = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body))
        for index, pin in enumerate(starts):
            stop = starts[index + 1].start() if index + 1 < len(starts) else len(body)
            found = re.search(r'max_capacitance\s*:\s*([0-9.eE+-]+)', body[pin.end():stop])
            if found:
                limits[(match.group(1), pin.group(1))] = float(found.group(1)) * 1000.0
    return limits


def read_layout(path):
    # Lower left corner of every placed cell of a DEF, in um, and the nets
    # with met4 wiring, each by the netlist's name without escapes
    positions = {}
    upper = set()
    units = 1000
    section = None
    net = None
    component = re.compile(r"^- (\S+) \S+ .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith(("COMPONENTS ", "NETS ")):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = component.match(text)
                if match:
                    name, x, y = match.groups()
                    positions[name.replace("\\", "")] = (int(x) / units, int(y) / units)
            elif section == "NETS":
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                if net and re.search(r"\b(ROUTED|NEW|FIXED) met4\b", text):
                    upper.add(net)
    return positions, upper


class Loads:
    """Load estimates of B0's nets on its layout. A net takes a branch to a
    spare cell only where its driver's limit covers its present load and
    the branch to the nearest spare, whatever type the mapping then takes
    there or puts as a repeater."""

    def __init__(self, cells, driver, limits, layout):
        self.cells = cells
        self.driver = driver
        self.limits = limits
        self.positions, self.upper_nets = read_layout(layout)
        self.spares = [point for name, point in self.positions.items() if name.startswith("spare_")]
        if not self.spares:
            sys.exit(f"{layout} has no spare cells")
        self.pins_of = {}
        for name, (_, pins) in cells.items():
            for net in pins.values():
                self.pins_of.setdefault(net, []).append(name.lstrip("\\"))

    def upper(self, net):
        # Wiring on met4, which B1 keeps, so that such a net gets a branch
        return net.lstrip("\\") in self.upper_nets

    def takes_branch(self, net):
        if net not in self.driver:
            return True
        cell, pins = self.cells[self.driver[net]]
        output = next(pin for pin, other in pins.items() if other == net and pin in OUTPUTS)
        points = [self.positions[name] for name in self.pins_of[net] if name in self.positions]
        if len(points) != len(self.pins_of[net]):
            sys.exit(f"{net} has a cell that the layout does not place")
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        present = WIRE_FF_PER_UM * (max(xs) - min(xs) + max(ys) - min(ys)) + PIN_FF * (len(points) - 1)
        reach = min(abs(x - sx) + abs(y - sy) for x, y in points for sx, sy in self.spares)
        branch = WIRE_FF_PER_UM * BRANCH_DETOUR * reach + PIN_FF
        return present + branch <= self.limits.get((cell, output), 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="B0's DEF, for the places of cells and spares")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--module", required=True, help="generated SystemVerilog of the reused term")
    parser.add_argument("--bindings", required=True, help="generated port lines of the reused nets")
    parser.add_argument("--width", type=int, default=5)
    args = parser.parse_args()

    cells, driver = read_netlist(args.netlist)
    functions = read_functions(args.liberty)
    limits = read_max_capacitance(args.liberty)
    loads = Loads(cells, driver, limits, args.layout)

    # Each reuse line names a term, the register whose data cone holds it,
    # and the term as an expression of the cone's input buses
    ports = [line.split("#")[0].split() for line in open(args.ports)]
    ports = [words for words in ports if words]
    reuse = [words for words in ports if words[1] == "reuse"]
    if not reuse:
        sys.exit("the ports file has no reuse line")
    modules = ["// Generated by flow/b1_reuse.py from %s\n" % args.netlist]
    bindings = ["# Generated by flow/b1_reuse.py from %s\n" % args.netlist]
    for term, _, register, *expression in reuse:
        module, lines = search(cells, driver, functions, loads, ports, term, register, " ".join(expression), args.width)
        modules.append(module)
        bindings += lines
    with open(args.module, "w") as stream:
        stream.write("\n".join(modules))
    with open(args.bindings, "w") as stream:
        stream.write("".join(bindings))


def search(cells, driver, functions, loads, ports, term, register, expression, most):
    buses = {}
    for words in ports:
        if words[1] == "output":
            bus, bit = re.match(r"(\w+)(?:\[(\d+)\])?$", words[0]).groups()
            if not re.search(r"\b%s\b" % bus, expression):
                continue
            buses.setdefault(bus, {})[int(bit or 0)] = "\\" + words[2]
    register_cell = next(name for name in cells if name.startswith("\\" + register + "$"))

    # Random values on every register output and port of the cone, and the
    # value of every net in it, as bit vectors of SAMPLES samples
    generator = random.Random(1)
    value = {}

    def leaf(net):
        return net not in driver or cells[driver[net]][0].split("__")[1].startswith(("sdf", "df", "dl"))

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in value:
                stack.pop()
                continue
            if leaf(current):
                value[current] = numpy.frombuffer(generator.randbytes(SAMPLES), dtype=numpy.uint8) & 1
                stack.pop()
                continue
            cell, pins = cells[driver[current]]
            inputs = [pins[pin] for pin in pins if pin not in OUTPUTS]
            waiting = [net for net in inputs if net not in value]
            if waiting:
                stack += waiting
                continue
            output = next(pin for pin, net in pins.items() if net == current and pin in OUTPUTS)
            scope = {pin: value[pins[pin]] for pin in pins if pin not in OUTPUTS}
            value[current] = eval(functions[cell][output], {}, scope) & 1
            stack.pop()

    # Half the samples hold every bus below 4, so that decodes of small
    # addresses and compares of near values are seen true as well as false
    small = numpy.frombuffer(generator.randbytes(SAMPLES), dtype=numpy.uint8) & 1
    for bits in buses.values():
        for bit, net in bits.items():
            drawn = numpy.frombuffer(generator.randbytes(SAMPLES), dtype=numpy.uint8) & 1
            value[net] = drawn & (1 - small) if bit >= 2 else drawn
    evaluate(cells[register_cell][1]["D"])
    words = {}
    for bus, bits in buses.items():
        missing = [net for net in bits.values() if net not in value]
        if missing:
            sys.exit(f"{bus} is not in the data cone of {register}: {missing[0]}")
        words[bus] = sum(value[bits[bit]].astype(numpy.int64) << bit for bit in sorted(bits))
    reference = numpy.asarray(eval(expression.replace("!", "~").replace("~(", "numpy.logical_not("), {"numpy": numpy}, words)).astype(numpy.uint8)

    # Nets that depend on those buses alone: they keep their value when
    # every other leaf of the cone is drawn again
    bus_nets = {net for bits in buses.values() for net in bits.values()}
    first = dict(value)
    for net in list(value):
        if not (leaf(net) and net in bus_nets):
            del value[net]
    evaluate(cells[register_cell][1]["D"])
    pure = sorted(net for net in first if net in value and numpy.array_equal(first[net], value[net]) and loads.takes_branch(net))

    # The fewest nets of which the term is a function. A net with met4
    # wiring keeps it and is joined by a branch routed among the held
    # wiring, so a set with one is taken only where no set of nets without
    # met4 serves with one net more.
    plain = [net for net in pure if not loads.upper(net)]

    def consistent_table(chosen):
        width = len(chosen)
        index = sum(first[net].astype(numpy.int64) << bit for bit, net in enumerate(chosen))
        table = {}
        for row in range(1 << width):
            seen = reference[index == row]
            if len(seen) and seen.min() != seen.max():
                return None
            table[row] = int(seen[0]) if len(seen) else 0
        return table

    def first_of(candidates):
        for chosen in candidates:
            table = consistent_table(chosen)
            if table is not None:
                return chosen, table
        return None

    def mixed(width):
        for chosen in itertools.combinations(pure, width):
            if any(loads.upper(net) for net in chosen):
                yield chosen

    found = None
    for width in range(1, most + 1):
        found = first_of(itertools.combinations(plain, width))
        if found:
            break
        found = first_of(mixed(width))
        if found:
            if width < most:
                found = first_of(itertools.combinations(plain, width + 1)) or found
            break
    if not found:
        sys.exit(f"{term} is no function of {most} nets or fewer in the data cone of {register}")
    chosen, table = found
    width = len(chosen)

    minterms = [row for row in range(1 << width) if table[row]]
    module = "module b1_reused_%s (\n  input  logic [%d:0] term,\n  output logic       %s\n);\n\n" % (term, most - 1, term)
    module += "  assign %s = %s;\n\nendmodule\n" % (
        term, " || ".join("(term[%d:0] == %d'd%d)" % (width - 1, width, row) for row in minterms) or "1'b0")
    lines = ["%-19s %-7s %s\n" % ("%s_term[%d]" % (term, bit), "net", net.lstrip("\\")) for bit, net in enumerate(chosen)]
    print("%s from %d B0 nets of the data cone of %s: %s, true in rows %s"
          % (term, width, register, " ".join(net.lstrip("\\") for net in chosen), minterms))
    return module, lines


if __name__ == "__main__":
    main()
