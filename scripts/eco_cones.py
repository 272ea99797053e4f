#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : changed register cones for a functional ECO
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


# ----------------------------------------------------------------------------
# Liberty pins
# ----------------------------------------------------------------------------

# Each cell gives its pins' directions and clock flags, whether it holds
# state, and the value of a constant output.
class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.clocks = set()
        self.constant = {}
        self.sequential = False
        self.macro = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as liberty:
            for line in liberty:
                text = line.split("/*")[0].strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    cell_depth = depth
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                if match and cell is not None and pin is None:
                    pin = match.group(2)
                    pin_depth = depth
                if cell is not None and re.match(r"(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", text):
                    cell.sequential = True
                    cell.macro = cell.macro or text.startswith("memory")
                if cell is not None and text.startswith("clock_gating_integrated_cell"):
                    cell.sequential = True
                if pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        cell.direction[pin] = match.group(1)
                    if re.match(r'clock\s*:\s*"?true"?', text):
                        cell.clocks.add(pin)
                    match = re.match(r'function\s*:\s*"([01])"', text)
                    if match:
                        cell.constant[pin] = int(match.group(1))
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# A flat structural netlist: instances with named connections, bus pins as
# concatenations from the most significant bit down.
class Netlist:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.masters = {}
        self.pins = {}


def split_connections(body):
    connections = []
    for match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
        pin, value = match.group(1), match.group(2).strip()
        if value.startswith("{"):
            bits = [bit.strip() for bit in value[1:-1].split(",")]
            width = len(bits)
            for position, bit in enumerate(bits):
                connections.append((f"{pin}[{width - 1 - position}]", bit))
        elif value:
            connections.append((pin, value))
    return connections


def expand_ports(declaration):
    match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+);", declaration)
    if not match:
        return match, []
    names = [name.strip() for name in match.group(5).split(",")]
    if match.group(2) is None:
        return match.group(1), names
    high, low = int(match.group(3)), int(match.group(4))
    step = 1 if high >= low else -1
    return match.group(1), [f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)]


def read_netlist(path, cells):
    netlist = Netlist()
    text = open(path).read()
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("wire") or statement == "endmodule":
            continue
        if statement.startswith("input") or statement.startswith("output"):
            direction, names = expand_ports(statement + ";")
            (netlist.inputs if direction == "input" else netlist.outputs).update(names)
            continue
        if statement.startswith("assign"):
            fail(f"{path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            if statement.startswith("endmodule"):
                continue
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, name = match.group(1), unescape(match.group(2))
        if master not in cells:
            fail(f"{path}: cell {master} of {name} has no Liberty")
        netlist.masters[name] = master
        netlist.pins[name] = [(pin, unescape(net)) for pin, net in split_connections(match.group(3))]
    return netlist


def pin_direction(cell, pin):
    base = pin.split("[")[0]
    return cell.direction.get(pin, cell.direction.get(base))


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed start database")
    parser.add_argument("--changed", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    start = read_netlist(args.start, cells)
    changed = read_netlist(args.changed, cells)

    def is_state(netlist, name):
        return cells[netlist.masters[name]].sequential

    # Drivers and loads of the changed netlist
    driver = {}
    loads = defaultdict(list)
    for name, pins in changed.pins.items():
        cell = cells[changed.masters[name]]
        for pin, net in pins:
            direction = pin_direction(cell, pin)
            if direction == "output":
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))
            else:
                fail(f"pin {pin} of {cell.name} has no direction")

    start_state = {name for name in start.masters if is_state(start, name)}
    changed_state = {name for name in changed.masters if is_state(changed, name)}
    new_registers = sorted(changed_state - start_state)
    if not new_registers:
        fail("the changed netlist holds no new register")
    missing = sorted(start_state - changed_state)

    # Endpoints that a new register reaches through logic alone
    reached = set()
    endpoints = set()
    ports = set()
    queue = [(name, pin) for name in new_registers for pin, net in changed.pins[name]
             if pin_direction(cells[changed.masters[name]], pin) == "output"]
    queue = [net for name, pin in queue for p, net in changed.pins[name] if p == pin]
    while queue:
        net = queue.pop()
        if net in reached:
            continue
        reached.add(net)
        if net in changed.outputs:
            ports.add(net)
        for name, pin in loads[net]:
            cell = cells[changed.masters[name]]
            if cell.sequential:
                if pin not in cell.clocks:
                    endpoints.add((name, pin))
                continue
            for other, net_out in changed.pins[name]:
                if pin_direction(cell, other) == "output":
                    queue.append(net_out)

    # A port is carried by no line of the list.
    for port in sorted(ports):
        fail(f"output port {port} reads a new register through logic alone")

    # New registers take every input but the clock; changed ones only the
    # inputs that a new register reaches.
    targets = set()
    for name in new_registers:
        cell = cells[changed.masters[name]]
        for pin, net in changed.pins[name]:
            if pin_direction(cell, pin) == "input" and pin not in cell.clocks:
                targets.add((name, pin))
    changed_registers = sorted({name for name, pin in endpoints if name not in new_registers})
    for name, pin in endpoints:
        if name not in new_registers:
            if name not in start.masters:
                fail(f"changed endpoint {name} is not in the start netlist")
            targets.add((name, pin))

    # Fan-in cones back to registers, ports, macro outputs and constants
    cone = set()
    leaves = {}
    target_nets = {}
    for name, pin in sorted(targets):
        net = dict(changed.pins[name])[pin]
        target_nets[(name, pin)] = net
        stack = [net]
        while stack:
            net = stack.pop()
            if net in leaves:
                continue
            if net in changed.inputs:
                leaves[net] = ("port", net)
                continue
            if net not in driver:
                fail(f"net {net} has no driver")
            source, source_pin = driver[net]
            cell = cells[changed.masters[source]]
            if source_pin in cell.constant:
                leaves[net] = ("constant", str(cell.constant[source_pin]))
                continue
            if cell.sequential:
                if source not in start.masters and source not in new_registers:
                    fail(f"leaf {source} is in neither netlist")
                kind = "macro" if cell.macro else "register"
                leaves[net] = (kind, source, source_pin)
                continue
            if source in cone:
                continue
            cone.add(source)
            for other, input_net in changed.pins[source]:
                if pin_direction(cell, other) == "input":
                    stack.append(input_net)

    # Registers on the same clock net as each new register
    clock_net = {}
    for name in changed_state:
        cell = cells[changed.masters[name]]
        for pin, net in changed.pins[name]:
            if pin in cell.clocks:
                clock_net[name] = net
    siblings = defaultdict(list)
    for name in sorted(changed_state & start_state):
        if name in clock_net and not cells[changed.masters[name]].macro:
            siblings[clock_net[name]].append(name)

    write_list(args.output, changed, cells, new_registers, changed_registers, cone, leaves, target_nets,
               clock_net, siblings)

    with open(args.report, "w") as report:
        report.write(f"{'new_registers':<20} {len(new_registers)}\n")
        report.write(f"{'changed_registers':<20} {len(changed_registers)}\n")
        report.write(f"{'changed_ports':<20} {len(ports)}\n")
        report.write(f"{'cone_cells':<20} {len(cone)}\n")
        report.write(f"{'leaves':<20} {len(leaves)}\n")
        report.write(f"{'removed_registers':<20} {len(missing)}\n")
        for name in new_registers:
            report.write(f"new      {name}\n")
        for name in changed_registers:
            report.write(f"changed  {name}\n")
        for name in missing:
            report.write(f"removed  {name}\n")

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

# One Tcl list a line, names in braces. Nets keep their names from the
# changed netlist; the applying script maps each to a net of the database.
def write_list(path, changed, cells, new_registers, changed_registers, cone, leaves, target_nets,
               clock_net, siblings):
    with open(path, "w") as out:
        for name in new_registers:
            out.write(f"register new {{{name}}} {changed.masters[name]}\n")
            for sibling in siblings[clock_net.get(name)]:
                out.write(f"sibling {{{name}}} {{{sibling}}}\n")
        for name in changed_registers:
            out.write(f"register changed {{{name}}} {changed.masters[name]}\n")
        for net, leaf in sorted(leaves.items()):
            out.write(f"leaf {{{net}}} " + " ".join(f"{{{field}}}" for field in leaf) + "\n")
        for name in sorted(cone):
            cell = cells[changed.masters[name]]
            pins = " ".join(f"{{{pin} {{{net}}}}}" for pin, net in changed.pins[name]
                            if pin_direction(cell, pin) in ("input", "output"))
            out.write(f"cell {{{name}}} {changed.masters[name]} {{{pins}}}\n")
        for name in new_registers:
            cell = cells[changed.masters[name]]
            for pin, net in changed.pins[name]:
                if pin_direction(cell, pin) == "output":
                    out.write(f"output {{{name}}} {pin} {{{net}}}\n")
        for (name, pin), net in sorted(target_nets.items()):
            out.write(f"input {{{name}}} {pin} {{{net}}}\n")


if __name__ == "__main__":
    main()
