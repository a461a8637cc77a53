#!/usr/bin/env python3
# =============================================================================
# b1_map.py   B1 cone mapped onto B0's spare cells
# =============================================================================

import argparse
import re
import sys

from b1_reuse import PIN_FF, WIRE_FF_PER_UM, read_max_capacitance

PREFIX     = "sky130_fd_sc_hd__"
BUFFERS    = ("__buf_", "__clkbuf_", "__dlygate", "__dlymetal")
INVERTERS  = ("__inv_", "__clkinv_")
CLOCK_GATE = "dlclkp"
SPARE      = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
OUTPUTS    = ("X", "Y", "Q", "Q_N", "HI", "LO")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# -----------------------------------------------------------------------------
# B0 layout
# -----------------------------------------------------------------------------

def read_def(path):
    components = {}
    nets = {}
    ports = {}
    units = 1000
    section = None
    current = None
    component = re.compile(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "components"
            elif text.startswith("PINS "):
                section = "pins"
            elif text.startswith("NETS "):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- "):
                match = component.match(text)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units)
            elif section == "pins" and text.startswith("- "):
                words = text.split()
                ports[words[1]] = words[4] if len(words) > 4 and words[3] == "NET" else None
            elif section == "nets":
                if text.startswith("- "):
                    name = text.split()[1]
                    current = {"pins": [], "layers": set()}
                    nets[name] = current
                    text = text[2 + len(name):]
                if current is None:
                    continue
                for first, second in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                    if not re.match(r"^-?\d+$|^\*$", first):
                        current["pins"].append((first, second))
                for layer in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\S+)", text):
                    current["layers"].add(layer)
    return components, nets, ports


class Layout:
    def __init__(self, def_file):
        self.components, self.nets, self.ports = read_def(def_file)
        self.net_of = {}
        self.driver = {}
        for name, net in self.nets.items():
            for inst, pin in net["pins"]:
                self.net_of[(inst, pin)] = name
                if inst != "PIN" and pin in OUTPUTS:
                    self.driver[name] = inst

    def master(self, inst):
        return self.components[inst][0]

    def position(self, inst):
        return self.components[inst][1:]

    def net_position(self, net):
        points = [self.position(inst) for inst, pin in self.nets[net]["pins"] if inst != "PIN"]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def has_met4(self, net):
        return "met4" in self.nets[net]["layers"]

    def register(self, name):
        stem = escaped(name) + "$"
        found = [inst for inst in self.components if inst.startswith(stem)]
        if len(found) != 1:
            sys.exit(f"{len(found)} registers match {name}")
        return found[0]

    def buffered(self, net):
        # The net and every net that buffers carry from it
        found = [net]
        for current in found:
            for inst, pin in self.nets[current]["pins"]:
                if inst != "PIN" and pin == "A" and any(kind in self.master(inst) for kind in BUFFERS):
                    output = self.net_of.get((inst, "X"))
                    if output and output not in found:
                        found.append(output)
        return found

    def tree_root(self, net):
        # Up through buffers, to the net that no buffer drives
        while net in self.driver and any(kind in self.master(self.driver[net]) for kind in BUFFERS):
            net = self.net_of[(self.driver[net], "A")]
        return net

    def clock_source(self, net):
        # Up through the tree, None where a clock gate stands in the way
        seen = 0
        while net in self.driver:
            inst = self.driver[net]
            if CLOCK_GATE in self.master(inst):
                return None
            inputs = [pin for pin in ("A", "CLK") if (inst, pin) in self.net_of]
            if not inputs:
                return None
            net = self.net_of[(inst, inputs[0])]
            seen += 1
            if seen > 64:
                return None
        for inst, pin in self.nets[net]["pins"]:
            if inst == "PIN":
                return pin
        return None


WEAK_BRANCH_FF = 15.0
BUFFER_REACH   = 90

# A patch net routes about half again longer than its half perimeter among
# the held wiring, so a gate is buffered above a third of its load limit
LOAD_SHARE     = 0.33
ISLAND_SHARE   = 6

# A repeater of a cone net stands within this of the box of its driver and
# loads, half the usual spacing of islands
WAY_MARGIN     = 40

# Repeaters that one net of the cone may take, the parts of a split net
# included
MOST_REPEATERS = 3


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# -----------------------------------------------------------------------------
# Cone netlist
# -----------------------------------------------------------------------------

def read_cone(path):
    text = open(path).read()
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit("the cone netlist has assign statements, which map onto no spare")
    gates = []
    for cell, name, body in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        gates.append({"name": name, "master": cell, "pins": pins})
    return gates


def read_ports(paths):
    ports = {}
    reset = None
    for path in paths:
        for line in open(path):
            words = line.split("#")[0].split()
            if not words or words[1] in ("reuse", "merge"):
                continue
            if words[1] == "pin":
                port, role, inst, pin = words
                ports[port] = (role, (inst, pin))
                continue
            port, role, target = words
            if role == "reset":
                reset = target
            else:
                ports[port] = (role, target)
    return ports, reset


# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cone", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--flag-reader", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file)
    gates = read_cone(args.cone)
    ports, reset_reference = read_ports(args.ports)
    report = []

    # Free spares by type, and the island of each
    free = {}
    for inst, (master, x, y) in layout.components.items():
        match = SPARE.match(inst)
        if match:
            free.setdefault(master, []).append(inst)
    for master in free:
        free[master].sort()

    # An island gives at most ISLAND_SHARE spares to one change, so that the
    # new nets do not crowd the routing around a single island
    used = {}

    def island(inst):
        return SPARE.match(inst).group(1)

    def take(master, target, reach=None, share=ISLAND_SHARE):
        candidates = [inst for inst in free.get(master, []) if used.get(island(inst), 0) < share]
        if not candidates:
            sys.exit(f"no free spare of {master}")
        best = min(candidates, key=lambda inst: (distance(layout.position(inst), target), inst))
        if reach is not None and distance(layout.position(best), target) > reach:
            return None
        free[master].remove(best)
        used[island(best)] = used.get(island(best), 0) + 1
        return best

    def release(inst):
        free[layout.master(inst)].append(inst)
        used[island(inst)] -= 1

    # Fixed ends of the cone's ports, at their registers
    anchors = {}
    registers = {}
    for port, (role, target) in ports.items():
        if role == "output":
            registers[port] = layout.register(target)
            anchors[port] = layout.position(registers[port])
        elif role == "net":
            if escaped(target) not in layout.nets:
                sys.exit(f"no net {target} in the layout")
            anchors[port] = layout.net_position(escaped(target))
        elif role == "pin":
            inst = escaped(target[0])
            if inst not in layout.components:
                inst = layout.register(target[0])
            registers[port] = inst
            anchors[port] = layout.position(inst)

    # The flag's flop, nearest to the register that reads it, whose clock
    # leaf it shares where it can, so that hold between the two rests on one
    # leaf's skew
    flop_master = PREFIX + "sdfrtp_1"
    reader = layout.register(args.flag_reader)
    flag = take(flop_master, layout.position(reader))
    flag_position = layout.position(flag)
    for port, (role, target) in ports.items():
        if role == "flag":
            anchors[port] = flag_position
    report.append("flag flop           %s at (%.1f, %.1f), %.1f um from %s"
                  % (flag, *flag_position, distance(flag_position, layout.position(reader)), reader))

    # Gates in order from the inputs, each at the nearest free spare of its
    # type to the middle of its placed neighbours
    drivers = {}
    loads = {}
    for gate in gates:
        for pin, net in gate["pins"].items():
            if pin in OUTPUTS:
                drivers[net] = gate
            else:
                loads.setdefault(net, []).append(gate)
    place = {}

    def neighbours(gate):
        points = []
        for pin, net in gate["pins"].items():
            ends = []
            if net in drivers and drivers[net] is not gate:
                ends.append(drivers[net])
            ends += [other for other in loads.get(net, []) if other is not gate]
            for other in ends:
                if other["name"] in place:
                    points.append(layout.position(place[other["name"]]))
            # B0 nets weigh three times, since their drivers may be weak
            if net in anchors:
                points += [anchors[net]] * (1 if ports[net][0] == "flag" else 3)
        return points

    pending = list(gates)
    while pending:
        ready = [gate for gate in pending
                 if all(net in anchors or net in ports or drivers[net]["name"] in place
                        for pin, net in gate["pins"].items() if pin not in OUTPUTS)]
        if not ready:
            sys.exit("the cone has a loop")
        for gate in ready:
            place[gate["name"]] = take(gate["master"], centre(neighbours(gate)))
            pending.remove(gate)

    # Two passes that move each gate to the spare nearest the middle of all
    # its neighbours
    for _ in range(2):
        for gate in gates:
            release(place[gate["name"]])
            place[gate["name"]] = take(gate["master"], centre(neighbours(gate)))

    # A long patch net gets a spare buffer beside its driver: a cone net
    # whose estimated load exceeds LOAD_SHARE of its gate's limit, and a B0 net whose
    # branch would add more than WEAK_BRANCH_FF, since its driver was sized
    # for B0's loads alone
    limits = read_max_capacitance(args.liberty)
    buffer_master = PREFIX + "buf_4"

    def position_of(gate):
        return layout.position(place[gate["name"]])

    def load_of(points):
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return WIRE_FF_PER_UM * (max(xs) - min(xs) + max(ys) - min(ys)) + PIN_FF * (len(points) - 1)

    # Load limit of a net's driver: a gate of the cone, or B0's driver of a
    # port's net
    def drive_of(port):
        if port in drivers:
            gate = drivers[port]
            output = next(pin for pin, other in gate["pins"].items() if other == port and pin in OUTPUTS)
            return limits[(gate["master"], output)]
        if port not in ports or ports[port][0] not in ("output", "net"):
            return float("inf")
        role, target = ports[port]
        net = layout.net_of[(registers[port], "Q")] if role == "output" else escaped(target)
        inst = layout.driver.get(net)
        if inst is None:
            return float("inf")
        pin = next(pin for name, pin in layout.nets[net]["pins"] if name == inst)
        return limits.get((layout.master(inst), pin), float("inf"))

    def repeater(near, reach):
        # For a branch of a B0 net: a spare buffer within reach of the
        # point, or else the nearest inverter there and another beside it,
        # which serve as one.
        # A repeater adds one short net, so it takes no part of an island's
        # share
        def nearest(master):
            return min(free[master], key=lambda inst: distance(layout.position(inst), near))
        single = nearest(buffer_master)
        first = nearest(PREFIX + "inv_2")
        if distance(layout.position(single), near) <= distance(layout.position(first), near) + 10:
            if distance(layout.position(single), near) > reach:
                return None
            return [take(buffer_master, near, share=float("inf"))]
        if distance(layout.position(first), near) > reach:
            return None
        first = take(PREFIX + "inv_2", near, share=float("inf"))
        return [first, take(PREFIX + "inv_2", layout.position(first), share=float("inf"))]

    def balanced_repeater(start, limit, ends):
        # For a net that a gate of the cone drives: among the free buffers
        # and pairs of inverters of one island (a NAND2 with its inputs
        # joined serves as one) that keep the gate's part
        # within its share, the one that leaves the larger of the two parts'
        # loads, each against its own driver's share, the smallest, and
        # where none does, the one nearest the gate; in either case only
        # where that is below the net's own load against its driver's share
        options = [([inst], limits[(buffer_master, "X")]) for inst in free[buffer_master]]
        by_island = {}
        for master in (PREFIX + "inv_2", PREFIX + "nand2_2"):
            for inst in sorted(free[master]):
                by_island.setdefault(island(inst), []).append(inst)
        for members in by_island.values():
            if len(members) >= 2:
                options.append((members[:2], limits[(layout.master(members[1]), "Y")]))
        # A repeater stands on the way, within half an island's spacing of
        # the box of the gate and its loads, so that the net takes no detour
        xs = [point[0] for point in [start] + ends]
        ys = [point[1] for point in [start] + ends]

        def on_the_way(option):
            x, y = layout.position(option[0][0])
            return min(xs) - WAY_MARGIN <= x <= max(xs) + WAY_MARGIN and min(ys) - WAY_MARGIN <= y <= max(ys) + WAY_MARGIN
        options = [option for option in options if on_the_way(option)]
        if not options:
            return None

        def cost(option):
            spares, own = option
            first = load_of([start, layout.position(spares[0])]) / (LOAD_SHARE * limit)
            second = load_of([layout.position(spares[-1])] + ends) / (LOAD_SHARE * own)
            return (first > 1.0, max(first, second) if first <= 1.0 else first, spares)
        (_, worst, spares), _ = min((cost(option), option) for option in options)
        if worst >= load_of([start] + ends) / (LOAD_SHARE * limit):
            return None
        for inst in spares:
            free[layout.master(inst)].remove(inst)
            used[island(inst)] = used.get(island(inst), 0) + 1
        return spares

    def stage(spare, source, target):
        # A repeater's stage on its spare: a buffer, an inverter, or a NAND2
        # with both inputs joined, which serves as an inverter
        master = layout.master(spare)
        if master == buffer_master:
            return {"master": master, "pins": {"A": source, "X": target}}
        if master == PREFIX + "nand2_2":
            return {"master": master, "pins": {"A": source, "B": source, "Y": target}}
        return {"master": master, "pins": {"A": source, "Y": target}}

    def chain_of(spares, source, target, middle):
        if len(spares) == 1:
            return [stage(spares[0], source, target)]
        chain = [stage(spares[0], source, middle), stage(spares[1], middle, target)]
        drivers[middle], loads[middle] = chain[0], [chain[1]]
        return chain

    def drive(net, sinks, spares):
        # Puts the spares between the net and its sinks, which move to a
        # new net behind them
        inner = net + "_buffered"
        chain = chain_of(spares, net, inner, net + "_inverted")
        for gate in sinks:
            for pin, other in gate["pins"].items():
                if other == net:
                    gate["pins"][pin] = inner
        drivers[inner], loads[inner], loads[net] = chain[-1], sinks, [chain[0]]
        for index, (gate, spare) in enumerate(zip(chain, spares)):
            gate["name"] = "_repeater%d_%d_" % (len(gates), index)
            place[gate["name"]] = spare
            gates.append(gate)
        return inner

    def drive_front(net, spares):
        # Puts the spares between the net's driving gate and the net, whose
        # port end stays where it is; returns the gate's new output net
        driver_gate = drivers[net]
        output = next(pin for pin, other in driver_gate["pins"].items() if other == net and pin in OUTPUTS)
        front = "_front%d_" % len(gates)
        driver_gate["pins"][output] = front
        chain = chain_of(spares, front, net, "_front%d_inverted_" % len(gates))
        drivers[front], loads[front], drivers[net] = driver_gate, [chain[0]], chain[-1]
        for index, (gate, spare) in enumerate(zip(chain, spares)):
            gate["name"] = "_repeater%d_%d_" % (len(gates), index)
            place[gate["name"]] = spare
            gates.append(gate)
        return front

    # Each net is judged again once a repeater splits it, the part before
    # the repeater and the part after, since the spare nearest the aim can
    # stand far from it. A net's port end (the flag's data or a changed
    # register pin) counts as a load, and the flag's output as a driver.
    flag_output_port = next((port for port, (role, target) in ports.items() if (role, target) == ("flag", "output")), None)
    # B0 nets first, whose repeater must stand within reach of their pin,
    # then the cone's nets; in each the weakest driver first
    worklist = sorted({net for gate in gates for pin, net in gate["pins"].items()},
                      key=lambda net: (not (net in anchors and ports[net][0] in ("output", "net")), drive_of(net), net))
    splits = {}
    stuck = []

    def settle(worklist):
        while worklist:
            net = worklist.pop(0)
            sinks = list(loads.get(net, []))
            ends = [anchors[net]] if net in drivers and net in anchors and ports[net][0] in ("flag", "pin") else []
            if not sinks and not ends:
                continue
            root = splits.get(net, (net, 0))
            if root[1] >= MOST_REPEATERS:
                line = "%d repeaters on %s, no more" % (root[1], root[0])
                if line not in report:
                    report.append(line)
                continue
            if net in drivers or net == flag_output_port:
                if net in drivers:
                    driver_gate = drivers[net]
                    start = position_of(driver_gate)
                    output = next(pin for pin, other in driver_gate["pins"].items() if other == net and pin in OUTPUTS)
                    limit = limits[(driver_gate["master"], output)]
                else:
                    start = flag_position
                    limit = limits[(flop_master, "Q")]
                points = [start] + [position_of(gate) for gate in sinks] + ends
                if load_of(points) <= LOAD_SHARE * limit:
                    continue
                spares = balanced_repeater(start, limit, points[1:])
            elif net in anchors and ports[net][0] in ("output", "net"):
                points = [anchors[net]] + [position_of(gate) for gate in sinks]
                if load_of(points) <= WEAK_BRANCH_FF:
                    continue
                # Beside the B0 net's pin that the branch will start from
                middle_of_sinks = centre([position_of(gate) for gate in sinks])
                source = layout.net_of[(registers[net], "Q")] if ports[net][0] == "output" else escaped(ports[net][1])
                near = min((layout.position(inst) for inst, pin in layout.nets[source]["pins"] if inst != "PIN"),
                           key=lambda point: distance(point, middle_of_sinks))
                spares = repeater(near, BUFFER_REACH)
                if spares is None:
                    report.append("no repeater within %d um of %s, left as it is" % (BUFFER_REACH, net))
                    continue
            else:
                continue
            if spares is None:
                if net in drivers and not drivers[net]["name"].startswith("_repeater"):
                    stuck.append(net)
                else:
                    report.append("no repeater that lowers the load of %s, left as it is" % net)
                continue
            # A B0 net's branch to a repeater within reach is taken as it is
            if ends:
                parts = [drive_front(net, spares), net]
            elif net in drivers or net == flag_output_port:
                parts = [net, drive(net, sinks, spares)]
            else:
                parts = [drive(net, sinks, spares)]
            for part in parts:
                splits[part] = (root[0], root[1] + 1)
            worklist = parts + worklist
            report.append("repeater            %s on %s, %.1f fF estimated" % (" ".join(spares), net, load_of(points)))

    settle(worklist)

    # A gate whose output no repeater can shorten, since the spares on its
    # way are taken, moves to the free spare of its type nearest the middle
    # of its loads, where that lowers the worst of its nets' loads against
    # their drivers' shares; its nets are then judged again
    def net_ratio(net):
        if net not in drivers:
            return 0.0
        gate = drivers[net]
        output = next(pin for pin, other in gate["pins"].items() if other == net and pin in OUTPUTS)
        ends = [anchors[net]] if net in anchors and ports[net][0] in ("flag", "pin") else []
        points = [position_of(gate)] + [position_of(other) for other in loads.get(net, [])] + ends
        if len(points) < 2:
            return 0.0
        return load_of(points) / (LOAD_SHARE * limits[(gate["master"], output)])

    for net in stuck:
        gate = drivers[net]
        nets = [other for pin, other in gate["pins"].items()]
        before = max(net_ratio(other) for other in nets)
        ends = [anchors[net]] if net in anchors and ports[net][0] in ("flag", "pin") else []
        target = centre([position_of(other) for other in loads.get(net, [])] + ends)
        old = place[gate["name"]]
        release(old)
        place[gate["name"]] = take(gate["master"], target)
        after = max(net_ratio(other) for other in nets)
        if after < before:
            report.append("moved               %s from %s to %s, worst load share %.2f to %.2f"
                          % (gate["name"], old, place[gate["name"]], before, after))
            settle([other for other in nets if other in drivers])
        else:
            release(place[gate["name"]])
            free[layout.master(old)].remove(old)
            used[island(old)] = used.get(island(old), 0) + 1
            place[gate["name"]] = old
            report.append("no repeater that lowers the load of %s, left as it is" % net)

    # Nets of the cone's inputs: the register's output net or a buffered copy,
    # the nearest to the gates it feeds, passing over nets with met4 wiring
    port_net = {}
    for port, (role, target) in sorted(ports.items()):
        if role in ("output", "net"):
            sinks = [layout.position(place[gate["name"]]) for gate in loads.get(port, [])]
            if not sinks:
                continue
            if role == "output":
                candidates = layout.buffered(layout.net_of[(registers[port], "Q")])
            else:
                candidates = layout.buffered(escaped(target))
            middle_of_sinks = centre(sinks)

            def cost(net):
                near = min(distance(layout.position(inst), middle_of_sinks)
                           for inst, pin in layout.nets[net]["pins"] if inst != "PIN")
                return (layout.has_met4(net), near, net)
            port_net[port] = min(candidates, key=cost)
    flag_output = "b1_store_full_seen"
    flag_data = "b1_store_full_next"

    # Connections: every gate pin, the flag, the moved data pins
    connections = []
    new_nets = set()
    changed = set()
    used_islands = set()

    def net_for(cone_net):
        if cone_net in port_net:
            return port_net[cone_net]
        if cone_net in ports and ports[cone_net] == ("flag", "output"):
            return flag_output
        if cone_net in ports and ports[cone_net] == ("flag", "data"):
            return flag_data
        if cone_net in ports:
            name = "b1_" + re.sub(r"\W", "_", cone_net).strip("_")
        else:
            name = "b1_n" + re.sub(r"\W", "", cone_net)
        new_nets.add(name)
        return name

    for gate in gates:
        inst = place[gate["name"]]
        used_islands.add(SPARE.match(inst).group(1))
        for pin, cone_net in gate["pins"].items():
            connections.append((inst, pin, net_for(cone_net)))
    for port, (role, target) in ports.items():
        if role == "pin":
            connections.append((registers[port], target[1], net_for(port)))
    new_nets |= {flag_output, flag_data}

    # Flag's scan successor: the nearest scan flop on an ungated clk_core
    # leaf whose clock and scan input nets have no met4 wiring
    def successor_ok(inst):
        master = layout.master(inst)
        if "__sdf" not in master or SPARE.match(inst):
            return False
        clock = layout.net_of.get((inst, "CLK"))
        scan = layout.net_of.get((inst, "SCD"))
        if not clock or not scan or layout.has_met4(clock) or layout.has_met4(scan):
            return False
        return layout.clock_source(clock) == "clk_core"
    if successor_ok(reader):
        successor = reader
    else:
        successor = min((inst for inst in layout.components if "__sdf" in layout.master(inst)
                         and distance(layout.position(inst), flag_position) < 200 and successor_ok(inst)),
                        key=lambda inst: (distance(layout.position(inst), flag_position), inst))
    chain_net = layout.net_of[(successor, "SCD")]
    clock_net = layout.net_of[(successor, "CLK")]

    # Reset and scan enable: the nearest net of each tree, without met4
    def nearest_of_tree(root):
        tree = layout.buffered(root)
        usable = [net for net in tree if not layout.has_met4(net)] or tree
        return min(usable, key=lambda net: (min(distance(layout.position(inst), flag_position)
                                                for inst, pin in layout.nets[net]["pins"] if inst != "PIN"), net))
    reset_net = nearest_of_tree(layout.tree_root(layout.net_of[(layout.register(reset_reference), "RESET_B")]))
    enable_net = nearest_of_tree(layout.tree_root(layout.net_of[(successor, "SCE")]))

    connections += [(flag, "D", flag_data), (flag, "Q", flag_output), (flag, "CLK", clock_net),
                    (flag, "RESET_B", reset_net), (flag, "SCE", enable_net), (flag, "SCD", chain_net),
                    (successor, "SCD", flag_output)]
    used_islands.add(SPARE.match(flag).group(1))

    # A net that loses a pin, and every new net, is routed in full, and so
    # is a B0 net that only gains pins, unless it has met4 wiring. Such a net
    # keeps its wiring and gets a branch from its pin nearest to the new
    # ones, so that its met4 stays as it is.
    gained = {}
    lost = set()
    for inst, pin, net in connections:
        old = layout.net_of.get((inst, pin))
        if old == net:
            continue
        if old:
            lost.add(old)
        if net in layout.nets:
            gained.setdefault(net, []).append((inst, pin))
        else:
            changed.add(net)
    changed |= lost
    branches = []
    for net, pins in sorted(gained.items()):
        if net in lost or not layout.has_met4(net):
            changed.add(net)
            continue
        middle_of_pins = centre([layout.position(inst) for inst, pin in pins])
        anchor = min((pin for pin in layout.nets[net]["pins"] if pin[0] != "PIN"),
                     key=lambda pin: (distance(layout.position(pin[0]), middle_of_pins), pin))
        branches.append((net, anchor, pins))

    # Chain of the successor, from its scan input back to a scan_in port
    current = successor
    for _ in range(5000):
        net = layout.net_of[(current, "SCD")]
        port = next((pin for inst, pin in layout.nets[net]["pins"] if inst == "PIN"), None)
        if port and port.startswith("scan_in"):
            break
        current = layout.driver[net]
        # Repair may have put buffers or inverter pairs on the output that
        # the chain takes
        while any(kind in layout.master(current) for kind in BUFFERS + INVERTERS):
            net = layout.net_of[(current, "A")]
            port = next((pin for inst, pin in layout.nets[net]["pins"] if inst == "PIN"), None)
            if port:
                break
            current = layout.driver[net]
        if port and port.startswith("scan_in"):
            break
    chain = int(re.search(r"\d+", port).group())

    lines = []
    for line in open(args.stitch_log):
        match = re.match(r"^scan chain (\d+): (\d+) flops, (\S+) to (\S+)$", line.strip())
        if match:
            index, length, first, last = match.groups()
            if int(index) == chain:
                length = int(length) + 1
                if first == successor:
                    first = flag
            lines.append(f"scan chain {index}: {length} flops, {first} to {last}")
    with open(args.chains, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    with open(args.edits, "w") as stream:
        stream.write("# Generated by flow/b1_map.py from %s and %s\n" % (args.def_file, args.cone))
        stream.write("set b1_new_nets {%s}\n" % " ".join(sorted(new_nets)))
        stream.write("set b1_changed_nets {%s}\n" % " ".join("{%s}" % net for net in sorted(changed)))
        stream.write("set b1_connections {\n")
        for inst, pin, net in connections:
            stream.write("    {{%s} %s {%s}}\n" % (inst, pin, net))
        stream.write("}\n")
        stream.write("set b1_flag {%s}\n" % flag)
        stream.write("set b1_branches {\n")
        for net, anchor, pins in branches:
            stream.write("    {{%s} {{%s} %s} {%s}}\n" % (net, anchor[0], anchor[1],
                                                   " ".join("{{%s} %s}" % pin for pin in pins)))
        stream.write("}\n")

    counts = {}
    for gate in gates:
        counts[gate["master"]] = counts.get(gate["master"], 0) + 1
    report.append("gates               %d: %s" % (len(gates), ", ".join(
        "%d %s" % (count, master.replace(PREFIX, "")) for master, count in sorted(counts.items()))))
    report.append("islands used        %d" % len(used_islands))
    report.append("scan successor      %s, chain %d, now one flop longer" % (successor, chain))
    report.append("clock leaf          %s" % clock_net)
    report.append("reset net           %s" % reset_net)
    report.append("scan enable net     %s" % enable_net)
    report.append("nets routed in full %d, %d of them new" % (len(changed), len(new_nets)))
    report.append("nets with a branch  %d, %d of them with met4 wiring" % (
        len(branches), sum(layout.has_met4(net) for net, anchor, pins in branches)))
    met4 = sorted(net for net in changed if net in layout.nets and layout.has_met4(net))
    report.append("nets routed in full with met4 wiring in B0: %d %s" % (len(met4), " ".join(met4)))
    report.append("spare of each gate:")
    for gate in gates:
        inst = place[gate["name"]]
        span = max(distance(layout.position(inst), point) for point in neighbours(gate))
        report.append("  %-8s %-10s %-26s (%7.1f, %7.1f)  farthest neighbour %6.1f um"
                      % (gate["name"], gate["master"].replace(PREFIX, ""), inst, *layout.position(inst), span))
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")
    print("\n".join(report[:10]))


if __name__ == "__main__":
    main()
