#!/usr/bin/env python3
# ============================================================================
# check_spare_census.py : spare cell census of the final layout
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys

SIGNAL_LOAD_LIMIT = 7
TIE_LOAD_LIMIT    = 8
CLOCK_PINS        = {"CLK", "A_CLK", "A_BIST_CLK"}
LATCH_CLOCK_PINS  = {"GATE", "GATE_N"}
BUFFER_MASTER     = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER_MASTER   = re.compile(r"sg13g2_inv_\d+$")
SAMPLE_STEP_UM    = 5.0


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path, what):
    try:
        return open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read the {what} {path}: {error}")


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def tcl_value(text, name, path):
    match = re.search(rf"^set\s+{name}\s+(\{{[^}}]*\}}|\S+)", text, re.M)
    if not match:
        raise Unreadable(f"{path} sets no {name}")
    return match.group(1).strip("{}").strip()


def read_plan(spares_path, settings_path):
    spares = read_text(spares_path, "spare insertion script")
    settings = read_text(settings_path, "flow settings")
    plan = {
        "pitch": float(tcl_value(spares, "spare_pitch", spares_path)),
        "tie_loads": int(tcl_value(spares, "spare_tie_loads", spares_path)),
        "tie_low": tcl_value(spares, "tie_low_master", spares_path),
        "tie_high": tcl_value(spares, "tie_high_master", spares_path),
        "clock_gate": tcl_value(settings, "clock_gate_cell", settings_path),
        "coarse_gate": tcl_value(settings, "coarse_gate_cell", settings_path),
        "scan_enable": tcl_value(settings, "scan_enable_port", settings_path),
        "scan_output": tcl_value(settings, "scan_output_port", settings_path),
        "scan_input": tcl_value(settings, "scan_input_port", settings_path),
    }
    words = tcl_value(spares, "spare_mix", spares_path).split()
    if not words or len(words) % 3:
        raise Unreadable(f"{spares_path}: spare_mix is not a list of kind, master and row")
    plan["mix"] = [(words[i], words[i + 1]) for i in range(0, len(words), 3)]
    return plan


def kind_key(kind):
    return re.sub(r"_[ab]$", "", kind)


# ----------------------------------------------------------------------------
# LEF views
# ----------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        for line in read_text(path, "LEF view").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = {"size": None, "class": "", "pins": {}}
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                macro = site = None
                pin = None
            elif macro is None and site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = ["INPUT", "SIGNAL"]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                masters[macro]["pins"][pin][0] = words[1]
            elif pin and words[0] == "USE":
                masters[macro]["pins"][pin][1] = words[1]
    return masters, sites


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT  = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
RECT       = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Layout:
    def __init__(self):
        self.dbu = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.hard_blockages = []
        self.supply_nets = set()
        self.nets = {}
        self.net_use = {}
        self.instance_pins = {}


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    net = None
    collecting = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read the DEF {path}: {error}")
    for number, line in enumerate(handle, 1):
        if section is None:
            if line.startswith("ROW "):
                words = line.split()
                if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[9] != "1" or words[10] != "STEP":
                    raise Unreadable(f"{path}:{number}: row not read: {line.strip()}")
                layout.rows.append((words[1], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif line.startswith("UNITS DISTANCE MICRONS"):
                layout.dbu = int(line.split()[3])
            else:
                for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    if line.startswith(name + " "):
                        section = name
            continue
        if line.startswith("END " + section):
            section = None
            continue

        if section == "NETS":
            if line.startswith("    - "):
                words = line.split(None, 2)
                net = plain(words[1])
                layout.nets[net] = []
                collecting = True
                line = words[2] if len(words) > 2 else ""
            if net is None:
                raise Unreadable(f"{path}:{number}: net line not read: {line.strip()}")
            if collecting:
                head, plus, tail = line.partition("+")
                for instance, pin in CONNECTION.findall(head):
                    if instance == "PIN":
                        connection = ("PIN", plain(pin))
                    else:
                        connection = (plain(instance), pin)
                        layout.instance_pins.setdefault(connection[0], {})[pin] = net
                    layout.nets[net].append(connection)
                if plus or head.rstrip().endswith(";"):
                    collecting = False
            if "+ USE " in line:
                layout.net_use[net] = line.split("+ USE ", 1)[1].split()[0]
            continue

        if section == "SPECIALNETS":
            if line.startswith("    - "):
                layout.supply_nets.add(plain(line.split()[1]))
            continue

        statement.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(part.strip() for part in statement)
        statement = []
        words = text.split()
        if words[0] != "-":
            raise Unreadable(f"{path}:{number}: {section} line not read: {text[:80]}")
        if section == "COMPONENTS":
            place = PLACEMENT.search(text)
            layout.components[plain(words[1])] = {
                "master": words[2],
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "status": place.group(1) if place else "UNPLACED",
            }
        elif section == "PINS":
            fields = dict(re.findall(r"\+\s+(NET|DIRECTION|USE)\s+(\S+)", text))
            layout.ports[plain(words[1])] = (plain(fields.get("NET", words[1])), fields.get("DIRECTION", "INPUT"))
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT" and "PARTIAL" not in words and "SOFT" not in words:
                for rect in RECT.findall(text):
                    layout.hard_blockages.append(tuple(int(value) for value in rect))
    handle.close()
    if layout.dbu is None or not layout.components or not layout.nets:
        raise Unreadable(f"{path}: no units, components or nets")
    if section is not None:
        raise Unreadable(f"{path}: ends inside {section}")
    return layout


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        unknown = sorted({c["master"] for c in layout.components.values() if c["master"] not in masters})
        if unknown:
            raise Unreadable(f"masters not in the LEF views: {' '.join(unknown[:5])}")
        for net, connections in layout.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    if pin not in layout.ports:
                        raise Unreadable(f"net {net} names port {pin}, which the DEF does not list")
                elif instance not in layout.components:
                    raise Unreadable(f"net {net} names component {instance}, which the DEF does not list")
                elif pin not in masters[layout.components[instance]["master"]]["pins"]:
                    raise Unreadable(f"net {net} names pin {pin} of {instance}, not in its master")

    def master(self, instance):
        return self.layout.components[instance]["master"]

    def pin_type(self, instance, pin):
        return self.masters[self.master(instance)]["pins"][pin]

    def net_of(self, instance, pin):
        return self.layout.instance_pins.get(instance, {}).get(pin)

    def is_driver(self, connection):
        instance, pin = connection
        if instance == "PIN":
            return self.layout.ports[pin][1] == "INPUT"
        return self.pin_type(instance, pin)[0] == "OUTPUT"

    def is_load(self, connection):
        instance, pin = connection
        if instance == "PIN":
            return self.layout.ports[pin][1] == "OUTPUT"
        direction, use = self.pin_type(instance, pin)
        return direction in ("INPUT", "INOUT") and use not in ("POWER", "GROUND")

    def drivers(self, net):
        return [c for c in self.layout.nets.get(net, []) if self.is_driver(c)]

    def loads(self, net):
        return [c for c in self.layout.nets.get(net, []) if self.is_load(c)]

    def is_clock_pin(self, connection):
        instance, pin = connection
        if instance == "PIN":
            return False
        if pin in CLOCK_PINS:
            return True
        return pin in LATCH_CLOCK_PINS and self.master(instance).startswith("sg13g2_dl")


def show(connection):
    return f"port {connection[1]}" if connection[0] == "PIN" else f"{connection[0]} {connection[1]}"


def single_input(masters, master):
    inputs = [pin for pin, (direction, use) in masters[master]["pins"].items()
              if direction == "INPUT" and use == "SIGNAL"]
    return inputs[0] if len(inputs) == 1 else None


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_table(path):
    groups = {}
    for number, line in enumerate(read_text(path, "spare table").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            group = int(words[0])
            groups[group] = {"x": float(words[1]), "y": float(words[2]), "clock": words[3], "cells": int(words[4])}
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: line not read: {line}")
        if len(words) != 5:
            raise Unreadable(f"{path}:{number}: line not read: {line}")
    if not groups:
        raise Unreadable(f"{path}: no groups")
    return groups


def read_chains(path):
    chains = {}
    for number, line in enumerate(read_text(path, "scan chain list").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) < 3 or not words[0].isdigit() or not words[1].isdigit() or int(words[1]) != len(words) - 2:
            raise Unreadable(f"{path}:{number}: chain line not read")
        chains[int(words[0])] = words[2:]
    if not chains:
        raise Unreadable(f"{path}: no chains")
    return chains


def read_used(path, kinds):
    """Spare cells that a change script names, and its spare names of no known kind"""
    text = read_text(path, "change script")
    used = {}
    strange = set()
    for name, group, kind in re.findall(r"\b(spare_(\d+)_(\w+))", text):
        if kind in kinds:
            used[name] = (int(group), kind)
        elif not re.fullmatch(r"flop_q|low_\d+", kind):
            strange.add(name)
    if not used:
        raise Unreadable(f"{path} names no spare cell")
    return used, sorted(strange)


def read_verilog(path):
    text = read_text(path, "netlist")
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+\\?(spare_\d+_\S*)\s*\((.*?)\);", text, re.M | re.S):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            net = plain(net.strip())
            if net:
                pins[pin] = net
        instances[match.group(2)] = (match.group(1), pins)
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        raise Unreadable(f"{path}: no module")
    return instances


# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------

class Census:
    def __init__(self):
        self.failed = []

    def say(self, line):
        print(line, flush=True)

    def figure(self, name, value):
        self.say(f"FIGURE {name} {value}")

    def judge(self, name, faults, passed, limit=20):
        for fault in faults[:limit]:
            self.say(f"  {name}: {fault}")
        if len(faults) > limit:
            self.say(f"  {name}: {len(faults) - limit} more")
        if faults:
            self.say(f"FAIL {name}: {faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""))
            self.failed.append(name)
        else:
            self.say(f"PASS {name} {passed}")


def flop_ties(net, flop, plan):
    """Net and tie cell of the flop's D and RESET_B, or the fault"""
    ties = {}
    for pin, master, port in (("D", plan["tie_low"], "L_LO"), ("RESET_B", plan["tie_high"], "L_HI")):
        name = net.net_of(flop, pin)
        drivers = net.drivers(name) if name else []
        if name is None:
            ties[pin] = (None, None, f"{flop} {pin} is not connected")
        elif len(drivers) != 1 or drivers[0][0] == "PIN" or net.master(drivers[0][0]) != master \
                or drivers[0][1] != port:
            ties[pin] = (name, None, f"{flop} {pin} on {name} is driven by "
                         f"{', '.join(show(d) for d in drivers) or 'nothing'}, not a {master} {port}")
        else:
            ties[pin] = (name, drivers[0][0], None)
    return ties


def loose_tie(net, flop, pin, plan):
    """Own tie cell that a change took off a used flop's pin"""
    master, port = (plan["tie_low"], "L_LO") if pin == "D" else (plan["tie_high"], "L_HI")
    prefix = f"{flop}_"
    for name, component in net.layout.components.items():
        if name.startswith(prefix) and name[len(prefix):].isdigit() and component["master"] == master:
            output = net.net_of(name, port)
            if output is None or not net.loads(output):
                return name
    return None


def check_groups(census, net, plan, table, tie_count, used):
    layout = net.layout
    masters = net.masters
    expected = {kind: master for kind, master in plan["mix"]}
    for tie in range(tie_count):
        expected[f"tielo_{tie}"] = plan["tie_low"]

    # Named cells by group, then the flop's own ties
    found = {}
    unnamed = []
    for name in layout.components:
        match = re.match(r"spare_(\d+)_(.+)$", name)
        if not match:
            continue
        if match.group(2) in expected:
            found.setdefault(int(match.group(1)), {})[match.group(2)] = name
        else:
            unnamed.append(name)
    counted = [(kind_key(re.sub(r"_\d+$", "", kind)), name) for group in found for kind, name in found[group].items()]
    shared = {}
    for group in found:
        flop = found[group].get("flop")
        if flop is None:
            continue
        for pin, (tie_net, tie, fault) in flop_ties(net, flop, plan).items():
            if tie is None and flop in used:
                tie = loose_tie(net, flop, pin, plan)
                if tie:
                    counted.append(("tielo" if pin == "D" else "tiehi", tie))
                continue
            loads = len(net.loads(tie_net)) if tie else 0
            if loads == 1:
                counted.append(("tielo" if pin == "D" else "tiehi", tie))
            elif tie:
                shared[tie] = f"ties {flop} {pin} and {loads - 1} design pins"
    own = {name for _, name in counted}

    faults = []
    swapped = []
    for group in sorted(table):
        cells = found.get(group, {})
        if not cells:
            faults.append(f"group {group} of the table has no cells in the layout")
            continue
        missing = [kind for kind in expected if kind not in cells]
        if missing:
            faults.append(f"group {group} lacks {', '.join(f'spare_{group}_{kind}' for kind in missing)}")
        for kind, name in sorted(cells.items()):
            component = layout.components[name]
            if component["master"] != expected[kind]:
                swapped.append(f"{name} is {component['master']}, planned {expected[kind]}")
            if component["status"] not in ("PLACED", "FIXED"):
                faults.append(f"{name} is {component['status']}")
    for group in sorted(set(found) - set(table)):
        faults.append(f"group {group} is in the layout but not in the table")

    # Counts and area
    cells = {}
    area = 0.0
    for kind, name in counted:
        cells[kind] = cells.get(kind, 0) + 1
        width, height = masters[net.master(name)]["size"]
        area += width * height
    standard = 0.0
    for component in layout.components.values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE") and not re.match(r"sg13g2_(fill|decap)_", component["master"]):
            standard += master["size"][0] * master["size"][1]
    census.figure("spare_groups", len(found))
    census.figure("spare_cells", len(counted))
    census.figure("spare_area_um2", f"{area:.1f}")
    census.figure("spare_area_pct", f"{100 * area / standard:.2f}")
    for kind in dict.fromkeys([kind_key(kind) for kind, _ in plan["mix"]] + ["tielo", "tiehi"]):
        census.figure(f"spare_cells_{kind}", cells.get(kind, 0))
    census.say(f"  spare_groups: the table lists {sum(g['cells'] for g in table.values())} cells, the layout holds "
               f"{len(counted)} (the mix, {tie_count} gate ties a group and the flop's ties of its own)")
    if shared:
        census.say(f"NOTE spare_groups: {len(shared)} spare flop pins share their tie cell with design pins, "
                   f"so those groups hold fewer cells of their own than the table")
    for name in sorted(shared):
        census.say(f"  spare_groups: {name} ({net.master(name)}) {shared[name]}")
    for name in sorted(set(unnamed) - own - set(shared)):
        census.say(f"  spare_groups: {name} ({net.master(name)}) is none of the mix")
    census.judge("spare_groups", faults,
                 f"{len(table)} groups of the table, each with its {len(plan['mix'])} cells and {tie_count} gate ties")
    census.judge("spare_masters", swapped, "every named spare cell on its planned master")
    return found


def check_inputs(census, net, plan, found, used):
    faults = []
    tie_nets = {}
    tie_masters = {plan["tie_low"]: "L_LO", plan["tie_high"]: "L_HI"}
    for group in sorted(found):
        for kind, instance in sorted(found[group].items()):
            master = net.master(instance)
            if kind == "flop" or master in tie_masters or instance in used:
                continue
            for pin, (direction, use) in sorted(net.masters[master]["pins"].items()):
                if direction != "INPUT" or use != "SIGNAL":
                    continue
                name = net.net_of(instance, pin)
                if name is None:
                    faults.append(f"{instance} {pin} is not connected")
                    continue
                drivers = net.drivers(name)
                if len(drivers) != 1 or drivers[0][0] == "PIN" \
                        or tie_masters.get(net.master(drivers[0][0])) != drivers[0][1]:
                    faults.append(f"{instance} {pin} on {name} is driven by "
                                  f"{', '.join(show(d) for d in drivers) or 'nothing'}, not by a tie cell")
                    continue
                tie_nets[name] = len(net.loads(name))
        flop = found[group].get("flop")
        if flop is None or flop in used:
            continue
        for pin, (name, tie, fault) in flop_ties(net, flop, plan).items():
            if fault:
                faults.append(fault)
                continue
            tie_nets[name] = len(net.loads(name))
    for name, count in sorted(tie_nets.items()):
        if count > TIE_LOAD_LIMIT:
            faults.append(f"tie net {name} has {count} loads, kit limit {TIE_LOAD_LIMIT}")
    census.figure("spare_tie_nets", len(tie_nets))
    census.figure("spare_tie_net_most_loads", max(tie_nets.values(), default=0))
    census.judge("spare_inputs", faults,
                 f"every {'free ' if used else ''}spare input on a tie net, {len(tie_nets)} tie nets, at most "
                 f"{max(tie_nets.values(), default=0)} loads each"
                 + (f", {len(used)} used spares left out" if used else ""))


def check_outputs(census, net, plan, found, used):
    faults = []
    checked = 0
    for group in sorted(found):
        for kind, instance in sorted(found[group].items()):
            master = net.master(instance)
            if kind == "flop" or master in (plan["tie_low"], plan["tie_high"]) or instance in used:
                continue
            for pin, (direction, use) in sorted(net.masters[master]["pins"].items()):
                if direction != "OUTPUT":
                    continue
                checked += 1
                name = net.net_of(instance, pin)
                loads = net.loads(name) if name else []
                if loads:
                    faults.append(f"{instance} {pin} drives {len(loads)} load(s) on {name}: "
                                  f"{', '.join(show(load) for load in loads[:3])}")
    census.judge("spare_outputs", faults, f"{checked} {'free ' if used else ''}spare gate outputs without a load"
                 + (f", {sum(1 for group, kind in used.values() if kind != 'flop')} used gates left out" if used else ""))


def trace_back(net, name):
    """Follow a net back through buffers and inverters to the first other driver"""
    path = []
    inverted = False
    for _ in range(64):
        drivers = net.drivers(name)
        if len(drivers) != 1:
            return None, name, path, inverted
        driver = drivers[0]
        if driver[0] == "PIN":
            return driver, name, path, inverted
        master = net.master(driver[0])
        passes = BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master)
        source = single_input(net.masters, master) if passes else None
        if source is None or net.net_of(driver[0], source) is None:
            return driver, name, path, inverted
        inverted ^= bool(INVERTER_MASTER.match(master))
        path.append(driver[0])
        name = net.net_of(driver[0], source)
    return None, name, path, inverted


def trace_forward(net, name):
    """Follow a net forward through single-load buffers and inverters to its final loads"""
    inverted = False
    for _ in range(64):
        loads = net.loads(name)
        if len(loads) != 1 or loads[0][0] == "PIN":
            return loads, inverted
        master = net.master(loads[0][0])
        if not (BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master)):
            return loads, inverted
        inverted ^= bool(INVERTER_MASTER.match(master))
        outputs = [pin for pin, (direction, use) in net.masters[master]["pins"].items() if direction == "OUTPUT"]
        name = net.net_of(loads[0][0], outputs[0]) if outputs else None
        if name is None:
            return [], inverted
    return [], inverted


def reaches(net, name, wanted):
    """Whether a net reaches a pin directly or through single-load buffers, and which buffer"""
    loads = net.loads(name)
    if wanted in loads:
        return True, None
    for load in loads:
        if load[0] == "PIN":
            continue
        master = net.master(load[0])
        if not (BUFFER_MASTER.match(master) or INVERTER_MASTER.match(master)):
            continue
        outputs = [pin for pin, (direction, use) in net.masters[master]["pins"].items() if direction == "OUTPUT"]
        output = net.net_of(load[0], outputs[0]) if outputs else None
        ends, inverted = trace_forward(net, output) if output else ([], False)
        if ends == [wanted] and not inverted ^ bool(INVERTER_MASTER.match(master)):
            return True, load
    return False, None


def check_flop_scan(census, net, plan, found, chains, used):
    faults = []
    place = {}
    for chain, flops in chains.items():
        for index, flop in enumerate(flops):
            place[flop] = (chain, index)
    checked = 0
    buffered = 0
    for group in sorted(found):
        flop = found[group].get("flop")
        if flop is None:
            continue
        checked += 1
        if flop not in place:
            faults.append(f"{flop} is in no scan chain")
            continue
        chain, index = place[flop]
        flops = chains[chain]
        # Hold repair may delay the shift path, so Q can reach the next scan
        # input through a chain of single-load buffers.
        q = net.net_of(flop, "Q")
        loads = net.loads(q) if q else []
        ends, inverted = trace_forward(net, q) if q else ([], False)
        if index + 1 < len(flops):
            wanted = (flops[index + 1], "SCD")
        else:
            wanted = ("PIN", f"{plan['scan_output']}[{chain}]")
        # A used flop's Q takes new loads beside its scan path.
        if flop in used:
            reached, through = reaches(net, q, wanted) if q else (False, None)
            if not reached:
                faults.append(f"{flop} Q drives {', '.join(show(l) for l in loads) or 'nothing'}, "
                              f"none of which reaches {show(wanted)} (chain {chain})")
            elif through:
                buffered += 1
                census.say(f"  spare_flop_scan: {flop} Q reaches {show(wanted)} through {show(through)}")
        elif len(loads) != 1 or ends != [wanted] or inverted:
            faults.append(f"{flop} Q drives {', '.join(show(l) for l in loads) or 'nothing'}, "
                          f"reaching {', '.join(show(l) for l in ends) or 'nothing'}{' inverted' if inverted else ''}, "
                          f"not only {show(wanted)} (chain {chain})")
        elif loads != [wanted]:
            buffered += 1
            census.say(f"  spare_flop_scan: {flop} Q reaches {show(wanted)} through {show(loads[0])}")
        scan_data = net.net_of(flop, "SCD")
        driver, _, _, inverted = trace_back(net, scan_data) if scan_data else (None, None, None, False)
        wanted = ("PIN", f"{plan['scan_input']}[{chain}]") if index == 0 else (flops[index - 1], "Q")
        if driver != wanted or inverted:
            faults.append(f"{flop} SCD comes from {show(driver) if driver else 'nothing'}"
                          f"{' inverted' if inverted else ''}, not {show(wanted)}")
        enable = net.net_of(flop, "SCE")
        driver, _, _, inverted = trace_back(net, enable) if enable else (None, None, None, False)
        if driver != ("PIN", plan["scan_enable"]) or inverted:
            faults.append(f"{flop} SCE comes from {show(driver) if driver else 'nothing'}"
                          f"{' inverted' if inverted else ''}, not port {plan['scan_enable']}")
    census.figure("spare_flops_scan_buffered", buffered)
    taken = sum(1 for group in found if found[group].get("flop") in used)
    reach = (f"Q of {checked - taken} free ones to the next scan input only and of {taken} used ones to it "
             f"among their new loads" if used else "Q to the next scan input only")
    census.judge("spare_flop_scan", faults,
                 f"{checked} spare flops in their chains, {reach}, SCE from {plan['scan_enable']}")


def check_flop_clock(census, net, plan, found, table):
    faults = []
    running = 0
    clock_port = "clk"
    for group in sorted(found):
        flop = found[group].get("flop")
        if flop is None or group not in table:
            continue
        planned = table[group]["clock"]
        clock = net.net_of(flop, "CLK")
        if clock is None:
            faults.append(f"{flop} CLK is not connected")
            continue
        driver, source, path, inverted = trace_back(net, clock)
        if driver is None:
            faults.append(f"{flop} clock {clock} is not traced to one driver")
            continue
        if driver[0] == "PIN":
            reached = driver[1]
        elif net.master(driver[0]) == plan["clock_gate"] and driver[1] == "GCLK":
            if not fnmatch.fnmatchcase(driver[0], plan["coarse_gate"]):
                faults.append(f"{flop} sits behind the fine clock gate {driver[0]}")
                continue
            reached = source
        else:
            faults.append(f"{flop} clock {clock} is driven by {show(driver)} ({net.master(driver[0])}), "
                          f"not a clock tree buffer")
            continue
        if inverted:
            faults.append(f"{flop} clock passes an odd number of inverters")
        if reached != planned:
            faults.append(f"{flop} clock comes from {reached}, planned {planned} (group {group})")
        elif reached == clock_port:
            running += 1
        census.say(f"  spare_flop_clock: {flop} on {reached} through {len(path)} tree cells")
    census.figure("spare_flops_running_clock", running)
    census.judge("spare_flop_clock", faults, f"every spare flop on its planned clock, {running} on {clock_port}")


def check_fanout(census, net, limit):
    layout = net.layout
    checked = 0
    worst = (0, "")
    over = []
    skipped = {"supply": 0, "clock": 0}
    for name, connections in layout.nets.items():
        use = layout.net_use.get(name, "SIGNAL")
        if name in layout.supply_nets or use in ("POWER", "GROUND"):
            skipped["supply"] += 1
            continue
        loads = net.loads(name)
        if use == "CLOCK" or (loads and all(net.is_clock_pin(load) for load in loads)):
            skipped["clock"] += 1
            continue
        checked += 1
        if len(loads) > worst[0]:
            worst = (len(loads), name)
        if len(loads) > limit:
            over.append((name, len(loads)))
    census.say(f"  signal_fanout: {len(layout.supply_nets)} special nets, {skipped['supply']} supply nets "
               f"and {skipped['clock']} clock nets left out")
    census.figure("signal_nets_checked", checked)
    census.figure("signal_net_most_loads", worst[0])
    census.say(f"  signal_fanout: most loaded net {worst[1]} with {worst[0]} loads")
    census.figure("signal_nets_over_limit", len(over))
    faults = [f"net {name} has {count} loads, limit {limit}" for name, count in sorted(over)]
    census.judge("signal_fanout", faults,
                 f"{checked} signal nets, most {worst[0]} loads ({worst[1]}) <= {limit}", limit=len(faults))


def check_used(census, net, plan, found, used, strange, path):
    ties = {plan["tie_low"], plan["tie_high"]}
    faults = [f"{name} of {path} is no cell of the spare mix" for name in strange]
    present = {name for cells in found.values() for name in cells.values()}
    for name in sorted(used, key=lambda name: (used[name][0], name)):
        if name not in present:
            faults.append(f"{name} of {path} is not in the layout")
            continue
        master = net.master(name)
        pins = net.masters[master]["pins"]
        if used[name][1] == "flop":
            inputs, outputs = ["D"], []
        else:
            inputs = [pin for pin, (direction, use) in sorted(pins.items()) if direction == "INPUT" and use == "SIGNAL"]
            outputs = [pin for pin, (direction, use) in sorted(pins.items()) if direction == "OUTPUT"]
        for pin in inputs:
            signal = net.net_of(name, pin)
            drivers = net.drivers(signal) if signal else []
            tied = [d for d in drivers if d[0] != "PIN" and net.master(d[0]) in ties]
            if signal is None:
                faults.append(f"{name} {pin} is not connected")
            elif tied:
                faults.append(f"{name} {pin} is on the tie net {signal} of {show(tied[0])}")
            elif len(drivers) != 1:
                faults.append(f"{name} {pin} on {signal} is driven by "
                              f"{', '.join(show(d) for d in drivers) or 'nothing'}")
        for pin in outputs:
            signal = net.net_of(name, pin)
            if not (net.loads(signal) if signal else []):
                faults.append(f"{name} {pin} drives no load")

    # Used and free cells of the mix by kind
    kinds = {kind for kind, _ in plan["mix"]}
    taken, free = {}, {}
    for cells in found.values():
        for kind, name in cells.items():
            if kind in kinds:
                counts = taken if name in used else free
                counts[kind_key(kind)] = counts.get(kind_key(kind), 0) + 1
    census.figure("spare_used_cells", sum(taken.values()))
    census.figure("spare_used_groups", len({used[name][0] for name in used if name in present}))
    census.figure("spare_free_cells", sum(free.values()))
    for kind in dict.fromkeys(kind_key(kind) for kind, _ in plan["mix"]):
        census.figure(f"spare_used_cells_{kind}", taken.get(kind, 0))
        census.figure(f"spare_free_cells_{kind}", free.get(kind, 0))
    census.judge("spare_used", faults,
                 f"{len(used)} used spares of {path} in the layout, their inputs off the tie nets and "
                 f"their outputs loaded")


def group_boxes(net, found):
    layout = net.layout
    boxes = {}
    for group, cells in found.items():
        xs, ys = [], []
        for name in cells.values():
            component = layout.components[name]
            if component["x"] is None:
                continue
            width, height = net.masters[component["master"]]["size"]
            xs += [component["x"], component["x"] + width * layout.dbu]
            ys += [component["y"], component["y"] + height * layout.dbu]
        if xs:
            boxes[group] = (min(xs), min(ys), max(xs), max(ys))
    return boxes


def check_reach(census, net, boxes, table, pitch, row_height):
    layout = net.layout
    dbu = layout.dbu
    centres = {group: ((box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu) for group, box in boxes.items()}
    if not centres:
        census.judge("spare_reach", ["no spare group placed"], "")
        return
    bucket = pitch
    buckets = {}
    for group, (x, y) in centres.items():
        buckets.setdefault((int(x // bucket), int(y // bucket)), []).append(group)
    span = max(max(abs(a) for a in key) for key in buckets) + 2

    def nearest(x, y):
        column, level = int(x // bucket), int(y // bucket)
        best = (math.inf, None)
        for ring in range(span + 1):
            if best[0] <= (ring - 1) * bucket:
                break
            for i in range(column - ring, column + ring + 1):
                for j in range(level - ring, level + ring + 1):
                    if max(abs(i - column), abs(j - level)) != ring:
                        continue
                    for group in buckets.get((i, j), ()):
                        gx, gy = centres[group]
                        distance = math.hypot(gx - x, gy - y)
                        if distance < best[0]:
                            best = (distance, group)
        return best

    blockages = [tuple(value / dbu for value in rect) for rect in layout.hard_blockages]
    farthest = (-1.0, None, None, None)
    beyond = []
    points = 0
    for name, x0, y0, count, step in layout.rows:
        y = (y0 + row_height * dbu / 2) / dbu
        start, end = x0 / dbu, (x0 + count * step) / dbu
        steps = int((end - start) // SAMPLE_STEP_UM)
        for x in [start + k * SAMPLE_STEP_UM for k in range(steps + 1)] + [end]:
            if any(bx0 <= x <= bx1 and by0 <= y <= by1 for bx0, by0, bx1, by1 in blockages):
                continue
            points += 1
            distance, group = nearest(x, y)
            if distance > farthest[0]:
                farthest = (distance, x, y, group)
            if distance > pitch:
                beyond.append((distance, x, y, group))
    distance, x, y, group = farthest
    census.say(f"  spare_reach: {points} row points every {SAMPLE_STEP_UM:g} um on {len(layout.rows)} rows, "
               f"points under {len(layout.hard_blockages)} hard placement blockages left out")
    census.figure("spare_farthest_row_point_um", f"{distance:.1f}")

    # Worst point of each area beyond the pitch, areas 50 um apart
    shown = []
    for far, px, py, near in sorted(beyond, reverse=True):
        if len(shown) < 10 and all(math.hypot(px - sx, py - sy) > 50.0 for _, sx, sy, _ in shown):
            shown.append((far, px, py, near))
            census.say(f"  spare_reach: ({px:.1f}, {py:.1f}) um is {far:.1f} um from group {near}")
    census.say(f"  spare_reach: {len(beyond)} of {points} row points lie beyond {pitch:g} um")
    place = f"row point ({x:.1f}, {y:.1f}) um, nearest group {group} at ({centres[group][0]:.1f}, {centres[group][1]:.1f})"
    faults = [f"{distance:.1f} um from the nearest group, limit {pitch:g} um, at {place}"] if distance > pitch else []
    census.judge("spare_reach", faults, f"{distance:.1f} <= {pitch:g} um at {place}")

    shift = max((math.hypot(boxes[g][0] / dbu - table[g]["x"], boxes[g][1] / dbu - table[g]["y"]), g)
                for g in boxes if g in table)
    census.figure("spare_group_largest_shift_um", f"{shift[0]:.1f}")
    census.say(f"  spare_reach: group {shift[1]}'s lower left is {shift[0]:.1f} um from its place in the table")


def check_netlist(census, net, verilog, path):
    layout = net.layout
    faults = []
    spares = sorted(name for name in layout.components if re.match(r"spare_\d+_", name))
    for name in spares:
        if name not in verilog:
            faults.append(f"{name} is not in {path}")
            continue
        master, pins = verilog[name]
        if master != net.master(name):
            faults.append(f"{name} is {master} in the netlist, {net.master(name)} in the DEF")
            continue
        wanted = layout.instance_pins.get(name, {})
        if pins != wanted:
            differ = sorted(set(pins.items()) ^ set(wanted.items()))
            faults.append(f"{name} pins differ: {', '.join(f'{pin}={value}' for pin, value in differ[:4])}")
    for name in sorted(set(verilog) - set(layout.components)):
        faults.append(f"{name} is in the netlist but not in the DEF")
    census.judge("spare_netlist", faults, f"{len(spares)} spare instances with the same master and pins in {path}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def run(census, args):
    plan = read_plan(args.spares_script, args.settings)
    pitch = args.pitch if args.pitch is not None else plan["pitch"]
    masters, sites = read_lefs(args.lef)
    table = read_table(args.table)
    chains = read_chains(args.chains)
    layout = read_def(args.layout)
    net = Netlist(layout, masters)
    row_height = sites.get("CoreSite", (0, 0))[1]
    if not row_height:
        raise Unreadable("no CoreSite in the LEF views")
    census.say(f"READ def {args.layout}: {len(layout.components)} components, {len(layout.nets)} nets, "
               f"{len(layout.rows)} rows, {len(layout.hard_blockages)} hard placement blockages")
    census.say(f"READ table {args.table}: {len(table)} groups; chains {args.chains}: {len(chains)} chains")
    census.say(f"READ mix {args.spares_script}: {' '.join(kind for kind, _ in plan['mix'])}, "
               f"pitch {pitch:g} um")

    # Groups and counts
    gate_pins = sum(1 for kind, master in plan["mix"] if kind != "flop"
                    for direction, use in masters[master]["pins"].values()
                    if direction == "INPUT" and use == "SIGNAL")
    tie_count = -(-gate_pins // plan["tie_loads"])
    used, strange = {}, []
    if args.used_from:
        kinds = [kind for kind, _ in plan["mix"]] + [f"tielo_{tie}" for tie in range(tie_count)]
        used, strange = read_used(args.used_from, kinds)
        census.say(f"READ used {args.used_from}: {len(used)} spares in "
                   f"{len({group for group, _ in used.values()})} groups")
    found = check_groups(census, net, plan, table, tie_count, used)
    if args.used_from:
        check_used(census, net, plan, found, used, strange, args.used_from)

    # Ties, outputs, flops
    check_inputs(census, net, plan, found, used)
    check_outputs(census, net, plan, found, used)
    check_flop_scan(census, net, plan, found, chains, used)
    check_flop_clock(census, net, plan, found, table)

    # Free loads, reach and the netlist
    check_fanout(census, net, args.max_fanout)
    check_reach(census, net, group_boxes(net, found), table, pitch, row_height)
    census.say("NOTE spare_dont_touch: the DEF does not hold dont_touch, so it is not checked here")
    if not os.path.exists(args.netlist):
        raise Unreadable(f"no netlist {args.netlist}")
    check_netlist(census, net, read_verilog(args.netlist), args.netlist)


def main():
    parser = argparse.ArgumentParser(description="Spare cell census of a final DEF and its netlist")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares-script", default="flow/spares.tcl")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pitch", type=float)
    parser.add_argument("--used-from", help="change script whose text names the used spares")
    parser.add_argument("--max-fanout", type=int, default=SIGNAL_LOAD_LIMIT)
    args = parser.parse_args()
    if args.netlist is None:
        args.netlist = os.path.splitext(args.layout)[0] + ".v"

    census = Census()
    try:
        run(census, args)
    except Unreadable as error:
        census.say(f"FAIL spare_census: {error}")
        sys.exit(1)
    if census.failed:
        census.say(f"FAIL spare_census: {len(census.failed)} rule(s) failed: {' '.join(census.failed)}")
        sys.exit(1)
    census.say("PASS spare_census every rule holds")


if __name__ == "__main__":
    main()
