#!/usr/bin/env python3
# ============================================================================
# gate_model.py : gate property model from a flattened netlist
# ============================================================================

import argparse
import json
import os
import re
import sys
import tomllib

GATE_MODULE = "ice_clock_gate"

# Declared indices of every netlist name, and what each property label checks
WIDTHS = {}
LABELS = {}


def escape(name):
    """Verilog spelling of a netlist name."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def ident(name):
    """Plain identifier for labels and macros."""
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


# ----------------------------------------------------------------------------
# Names and bits
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, json_file, top):
        module = json.load(open(json_file))["modules"][top]
        self.module = module
        self.netnames = module["netnames"]
        self.cells = module["cells"]
        for name in self.netnames:
            WIDTHS[name] = self.indices(name)

    def indices(self, name, high=None, low=None):
        """Declared indices of name, or of the select, lowest first."""
        net = self.netnames[name]
        width = len(net["bits"])
        offset = net.get("offset", 0) or 0
        if high is None:
            return [offset + position for position in range(width)]
        low = high if low is None else low
        if low > high:
            high, low = low, high
        return list(range(low, high + 1))

    def bits(self, name, indices):
        net = self.netnames[name]
        width = len(net["bits"])
        offset = net.get("offset", 0) or 0
        result = []
        for index in indices:
            position = index - offset
            if net.get("upto"):
                position = width - 1 - position
            result.append(net["bits"][position])
        return result

    def parse(self, text):
        """(name, [indices]) of a name with an optional select, or None.
        Both the escaped netlist spelling and the plain dotted one are read;
        a name that itself ends in a select (memory words) is tried whole first."""
        text = text.strip()
        if text.startswith("\\"):
            match = re.match(r"^\\(\S+)\s*(?:\[(\d+)(?::(\d+))?\])?\s*$", text)
        else:
            whole = text.replace(" ", "")
            if whole in self.netnames:
                return whole, self.indices(whole)
            match = re.match(r"^(.+?)\s*\[(\d+)(?::(\d+))?\]\s*$", text)
            if not match:
                match = re.match(r"^(\S+)()()$", text)
        if not match:
            return None
        name = match.group(1)
        if name not in self.netnames:
            return None
        high = int(match.group(2)) if match.group(2) else None
        low = int(match.group(3)) if match.group(3) else None
        return name, self.indices(name, high, low)


def spell(name, indices):
    """Verilog select of contiguous indices of a netlist name, or the bare
    name for all of it."""
    if WIDTHS.get(name) == sorted(indices):
        return escape(name)
    low, high = min(indices), max(indices)
    if sorted(indices) != list(range(low, high + 1)):
        sys.exit(f"indices of {name} are not contiguous")
    return f"{escape(name)}[{high}:{low}]" if high != low else f"{escape(name)}[{low}]"


def plain(name, indices):
    """Readable form of a select, for reports."""
    if WIDTHS.get(name) == sorted(indices):
        return name
    low, high = min(indices), max(indices)
    return f"{name}[{high}:{low}]" if high != low else f"{name}[{low}]"


# ----------------------------------------------------------------------------
# Reset values
# ----------------------------------------------------------------------------

def constant_flops(module):
    """(name, index) -> constant D bit of every flop in a netlist module."""
    owner = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0) or 0
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            index = offset + (width - 1 - position if net.get("upto") else position)
            owner.setdefault(bit, []).append((name, index))
    values = {}
    for cell in module["cells"].values():
        if cell["type"] != "$dff":
            continue
        for bit, data in zip(cell["connections"]["Q"], cell["connections"]["D"]):
            if data in ("0", "1"):
                for key in owner.get(bit, []):
                    values[key] = data
    return values


def reset_values(json_file, top, plain):
    """(name, index) -> reset bit. The resets are tied asserted in json_file,
    so a flop whose D input turns constant there takes that value at a reset,
    unless its D input is constant anyway."""
    tied = constant_flops(json.load(open(json_file))["modules"][top])
    constant = constant_flops(plain)
    return {key: value for key, value in tied.items() if key not in constant}


# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------

ALWAYS = re.compile(r"^\s*always @\(posedge (.+)\)\s*$")
ASSIGN = re.compile(r"^\s*(.+?)\s*<=\s*(.+);\s*$")
INSTANCE = re.compile(r"^\s*" + GATE_MODULE + r"\s+(\\\S+|\w+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def read_gates(lines, netlist):
    gates = {}
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match:
            index += 1
            continue
        name = match.group(1)
        name = name[1:].strip() if name.startswith("\\") else name
        connections = {}
        index += 1
        while not lines[index].strip().startswith(");"):
            found = CONNECTION.match(lines[index])
            if found:
                connections[found.group(1)] = found.group(2).strip() + " "
            index += 1
        cell = netlist.cells[name]
        gates[name] = {
            "number": len(gates),
            "enable": connections["enable"],
            "test_enable": connections["test_enable"],
            "clock_bits": cell["connections"]["clk"],
            "gated_bit": cell["connections"]["gated_clk"][0],
        }
    return gates


def convert(lines, netlist, gates, clock, checked):
    """Gated flops become flops on the block clock with the gate's enable as
    load enable, which is what a latch-based gate does with an enable from a
    register. Flops behind a checked gate get their next value as a wire."""
    clock_bits = netlist.netnames[clock]["bits"]
    by_bit = {gate["gated_bit"]: name for name, gate in gates.items()}
    registers = []
    output = []
    index = 0
    while index < len(lines):
        match = ALWAYS.match(lines[index])
        if not match:
            output.append(lines[index])
            index += 1
            continue
        statement = ASSIGN.match(lines[index + 1])
        if not statement:
            sys.exit(f"line {index + 2}: unexpected flop statement: {lines[index + 1]}")
        parsed_clock = netlist.parse(match.group(1))
        if parsed_clock is None or len(parsed_clock[1]) != 1:
            sys.exit(f"line {index + 1}: clock {match.group(1)} not resolved")
        clock_bit = netlist.bits(*parsed_clock)[0]
        # An escaped name ends at white space, so every copied term keeps one.
        target, value = statement.group(1).strip() + " ", statement.group(2).strip() + " "
        parsed = netlist.parse(target)
        if parsed is None:
            sys.exit(f"line {index + 2}: register {target} not resolved")
        name, indices = parsed
        number = len(registers)
        if clock_bit == clock_bits[0]:
            gate = None
            output += [lines[index], lines[index + 1]]
        elif clock_bit in by_bit:
            gate = by_bit[clock_bit]
            open_wire = f"gate_open_{gates[gate]['number']}"
            if gate in checked:
                output.append(f"  wire [{len(indices) - 1}:0] gate_next_{number};")
                output.append(f"  assign gate_next_{number} = {value};")
                value = f"gate_next_{number}"
            output.append(f"  always @(posedge {escape(clock)})")
            output.append(f"    if ({open_wire}) {target}<= {value};")
        else:
            sys.exit(f"line {index + 1}: register {target} on clock {match.group(1)}, neither {clock} nor a gate")
        registers.append({"number": number, "gate": gate, "target": target, "name": name, "indices": indices})
        index += 2
    return output, registers


# ----------------------------------------------------------------------------
# Properties
# ----------------------------------------------------------------------------

def monitors(plan):
    clock = escape(plan["clock"])
    reset = escape(plan["reset"])
    minimum = plan["minimum_reset"]
    return [
        "",
        "  // Reset monitor",
        "  reg       gate_check_started = 1'b0;",
        "  reg [3:0] gate_check_low_edges = 4'd0;",
        "",
        f"  always @(posedge {clock}) begin",
        f"    if (!{reset})",
        "      gate_check_started <= 1'b1;",
        f"    if ({reset})",
        "      gate_check_low_edges <= 4'd0;",
        "    else if (gate_check_low_edges != 4'd15)",
        "      gate_check_low_edges <= gate_check_low_edges + 4'd1;",
        "  end",
        "",
        "`ifdef FORMAL",
        "`define GATE_EDGE *",
        "`define GATE_HOLDS(label, condition) label: assert (condition);",
        "`else",
        f"`define GATE_EDGE posedge {clock}",
        "`define GATE_HOLDS(label, condition) if (!(condition)) $error(\"GATE PROPERTY invariant %s\", `\"label`\");",
        "`endif",
        "",
        "`ifdef FORMAL",
        "  // Functional mode, and resets of the minimum length from power-up on",
        "  always @* begin",
        "    assume (scan_en == 1'b0);",
        f"    if (!gate_check_started || (gate_check_low_edges != 4'd0 && gate_check_low_edges < 4'd{minimum}))",
        f"      assume (!{reset});",
        "  end",
        "`endif",
    ]


def qualifiers_of(entry, netlist):
    """(name, indices, valid expression, label) of each qualified part."""
    result = []
    for qualified in entry.get("qualified", []):
        parsed = netlist.parse(qualified["bits"])
        if parsed is None:
            sys.exit(f"qualified bits {qualified['bits']} of {entry['name']} not in the netlist")
        valid = netlist.parse(qualified["valid_bits"])
        if valid is None:
            sys.exit(f"valid bits {qualified['valid_bits']} of {entry['name']} not in the netlist")
        result.append((parsed[0], set(parsed[1]), f"(|{spell(*valid)})", qualified["bits"]))
    return result


def properties(plan, gate_name, gate, entry, registers, resets, netlist):
    """Hold and reset checks of one gate, formal and simulation forms."""
    reset_edge = plan["reset_edge"]
    clock = escape(plan["clock"])
    closed = f"gate_check_started && !gate_open_{gate['number']}"
    qualifiers = qualifiers_of(entry, netlist)
    used = set()
    checks = []

    for register in registers:
        name, indices = register["name"], register["indices"]
        next_value = f"gate_next_{register['number']}"
        free = list(range(len(indices)))
        for qualified_name, qualified_indices, valid, label in qualifiers:
            if qualified_name != name:
                continue
            positions = [position for position, index in enumerate(indices) if index in qualified_indices]
            if not positions:
                continue
            used.add(label)
            for position in positions:
                free.remove(position)
            low, high = min(positions), max(positions)
            if positions != list(range(low, high + 1)):
                sys.exit(f"qualified bits {label} split a register")
            part = [indices[position] for position in positions]
            checks.append(("hold", f"{closed} && {valid}", f"{next_value}[{high}:{low}]", spell(name, part),
                           f"{plain(name, part)} while valid"))
        if free:
            low, high = min(free), max(free)
            if free != list(range(low, high + 1)):
                sys.exit(f"register {name} has qualified bits inside its range")
            part = [indices[position] for position in free]
            checks.append(("hold", closed, f"{next_value}[{high}:{low}]", spell(name, part), plain(name, part)))

        # Reset values
        bits = [(index, resets.get((name, index))) for index in indices]
        known = [(index, value) for index, value in bits if value is not None]
        if known and len(known) == len(bits):
            value = "".join(value for _, value in reversed(known))
            checks.append(("reset", f"gate_check_low_edges == 4'd{reset_edge}", spell(name, indices),
                           f"{len(value)}'b{value}", plain(name, indices)))
        else:
            for index, value in known:
                checks.append(("reset", f"gate_check_low_edges == 4'd{reset_edge}", spell(name, [index]),
                               f"1'b{value}", plain(name, [index])))

    for _, _, _, label in qualifiers:
        if label not in used:
            sys.exit(f"qualified bits {label} of {gate_name} lie behind no such gate")

    formal = []
    simulation = []
    for number, (kind, guard, left, right, text) in enumerate(checks):
        label = f"{kind}_{ident(gate_name)}_{number}"
        LABELS[label] = f"{kind} {text}"
        formal.append(f"    if ({guard})")
        formal.append(f"      {label}: assert ({left} == {right});")
        simulation.append(f"    if (({guard}) && (({left}) !== ({right})))")
        simulation.append(f"      $error(\"GATE PROPERTY {gate_name} {kind} {text}\");")

    lines = ["", f"`ifdef GATE_CHECK_{ident(gate_name)}", f"  // {gate_name}"]
    lines += ["`ifdef FORMAL", "  always @* begin"] + formal + ["  end", "`else"]
    lines += [f"  always @(posedge {clock}) begin"] + simulation + ["  end", "`endif", "`endif"]
    return lines, len(checks)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flattened Verilog with the gate left as a black box")
    parser.add_argument("--json", required=True, help="the same netlist as JSON")
    parser.add_argument("--resets", required=True, help="JSON netlist with the resets tied asserted")
    parser.add_argument("--plan", required=True, help="gate plan, TOML")
    parser.add_argument("--top", default="morecambe_ice")
    parser.add_argument("--module", default=None, help="module name of the written model")
    parser.add_argument("--output", required=True)
    parser.add_argument("--registers", required=True, help="register list by gate")
    parser.add_argument("--table", help="every register as JSON")
    parser.add_argument("--labels", help="what each property label checks, as JSON")
    args = parser.parse_args()

    plan = tomllib.load(open(args.plan, "rb"))
    netlist = Netlist(args.json, args.top)
    lines = open(args.netlist).read().split("\n")
    gates = read_gates(lines, netlist)
    clock_bits = netlist.netnames[plan["clock"]]["bits"]
    checked = {entry["name"]: entry for entry in plan["gates"]}
    for name in checked:
        if name not in gates:
            sys.exit(f"gate {name} of the plan is not in the netlist")
    for name, gate in gates.items():
        if gate["clock_bits"] != clock_bits:
            sys.exit(f"gate {name} is not clocked by {plan['clock']}")

    resets = reset_values(args.resets, args.top, netlist.module)
    output, registers = convert(lines, netlist, gates, plan["clock"], checked)

    # Declarations after the port list
    body_start = next(position for position, line in enumerate(output) if line.strip().startswith(("wire", "reg")))
    output[body_start:body_start] = [f"  wire gate_open_{gate['number']};" for gate in gates.values()]

    # Property block
    end = max(position for position, line in enumerate(output) if line.strip() == "endmodule")
    block = [f"  assign gate_open_{gate['number']} = ({gate['enable']}) | ({gate['test_enable']});"
             for gate in gates.values()]
    block += monitors(plan)
    folder = os.path.dirname(os.path.abspath(args.plan))
    for helper, file_name in plan.get("helpers", {}).items():
        text = open(os.path.join(folder, file_name)).read().rstrip("\n")
        block += ["", f"`ifdef GATE_HELPERS_{ident(helper)}", text, "`endif"]
    counts = {}
    for name, entry in checked.items():
        text, counts[name] = properties(plan, name, gates[name], entry,
                                        [r for r in registers if r["gate"] == name], resets, netlist)
        block += text
    output[end:end] = block

    text = "\n".join(output)
    if args.module:
        text = re.sub(r"^module " + re.escape(args.top) + r"\(", f"module {args.module}(", text, count=1, flags=re.M)
    open(args.output, "w").write(text)

    if args.table:
        json.dump([{"gate": r["gate"], "name": r["name"], "indices": r["indices"],
                    "reset": any((r["name"], index) in resets for index in r["indices"]),
                    "reset_bits": "".join(resets.get((r["name"], index), "-") for index in reversed(r["indices"]))}
                   for r in registers],
                  open(args.table, "w"), indent=1)

    if args.labels:
        json.dump(LABELS, open(args.labels, "w"), indent=1)

    # Register list
    with open(args.registers, "w") as report:
        for name, gate in sorted(gates.items()):
            members = [r for r in registers if r["gate"] == name]
            bits = sum(len(r["indices"]) for r in members)
            mark = f"checked, {counts[name]} assertions" if name in checked else "not checked"
            report.write(f"gate {name} enable {gate['enable'].strip()} registers {len(members)} bits {bits} {mark}\n")
            if name not in checked:
                continue
            for register in members:
                reset = "".join(resets.get((register["name"], index), "-") for index in reversed(register["indices"]))
                report.write(f"  {spell(register['name'], register['indices'])} reset {reset}\n")
        running = [r for r in registers if r["gate"] is None]
        report.write(f"running registers {len(running)} bits {sum(len(r['indices']) for r in running)}\n")


if __name__ == "__main__":
    main()
