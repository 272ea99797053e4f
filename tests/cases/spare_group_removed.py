#!/usr/bin/env python3
# ============================================================================
# spare_group_removed.py : one spare group deleted from the layout
# ============================================================================

# Every cell of the group goes with its own nets and its pins on shared
# nets. The loads of the flop's Q move to the net that fed its scan input,
# so the chain stays whole. A tie cell that repair shared with design pins
# stays, because those pins would float without it.

import re
import sys

GROUP  = 40
PREFIX = f"spare_{GROUP}_"
FLOP   = f"{PREFIX}flop"

path = sys.argv[1]
lines = open(path).read().split("\n")


def section(name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


def statements(start, end):
    """Net statements as (first line, end line, header line indexes)"""
    index = start + 1
    while index < end:
        stop = index + 1
        while stop < end and not lines[stop].startswith("    - "):
            stop += 1
        header = [index]
        if " + " not in lines[index] and not lines[index].rstrip().endswith(";"):
            for follow in range(index + 1, stop):
                header.append(follow)
                if " + " in lines[follow] or lines[follow].lstrip().startswith("+") or lines[follow].rstrip().endswith(";"):
                    break
        yield index, stop, header
        index = stop


def connections(header):
    return re.findall(r"\( (\S+) (\S+) \)", " ".join(lines[i] for i in header).split(" + ")[0])


# Group cells
start, end = section("COMPONENTS")
group = {lines[i].split()[1] for i in range(start + 1, end) if lines[i].startswith(f"    - {PREFIX}")}
if FLOP not in group:
    sys.exit(f"{path}: no {FLOP}")

# Nets: a tie cell of the group that drives other pins is kept
start, end = section("NETS")
nets = list(statements(start, end))
for first, stop, header in nets:
    pins = connections(header)
    if any(instance not in group for instance, _ in pins if instance != "PIN"):
        for instance, pin in pins:
            if instance in group and pin in ("L_HI", "L_LO"):
                group.discard(instance)
                print(f"{path}: {instance} kept, it also ties design pins")

scan_input = scan_output = None
for first, stop, header in nets:
    pins = connections(header)
    if (FLOP, "SCD") in pins:
        scan_input = first
    if (FLOP, "Q") in pins:
        scan_output = first
if scan_input is None or scan_output is None:
    sys.exit(f"{path}: {FLOP} has no scan input or output net")

moved = [f"( {instance} {pin} )" for instance, pin in connections(next(h for f, s, h in nets if f == scan_output))
         if instance not in group]
dropped = set()
for first, stop, header in nets:
    pins = connections(header)
    if not any(instance in group for instance, _ in pins):
        continue
    if first == scan_output or all(instance in group for instance, _ in pins if instance != "PIN"):
        dropped.update(range(first, stop))
        continue
    for index in header:
        for instance, pin in pins:
            if instance in group:
                lines[index] = lines[index].replace(f" ( {instance} {pin} )", "")
    if first == scan_input:
        lines[first] = lines[first].replace(f"- {lines[first].split()[1]} ", f"- {lines[first].split()[1]} {' '.join(moved)} ", 1)
removed_nets = sum(1 for first, stop, header in nets if first in dropped)
lines[start] = f"NETS {int(lines[start].split()[1]) - removed_nets} ;"

# Supply pins
start, end = section("SPECIALNETS")
for index in range(start + 1, end):
    if PREFIX in lines[index]:
        for instance in group:
            lines[index] = lines[index].replace(f" ( {instance} VDD )", "").replace(f" ( {instance} VSS )", "")
        if not lines[index].strip():
            dropped.add(index)

# Components
start, end = section("COMPONENTS")
for index in range(start + 1, end):
    if lines[index].startswith("    - ") and lines[index].split()[1] in group:
        dropped.add(index)
lines[start] = f"COMPONENTS {int(lines[start].split()[1]) - len(group)} ;"

lines = [line for index, line in enumerate(lines) if index not in dropped]
open(path, "w").write("\n".join(lines))
print(f"{path}: group {GROUP} removed, {len(group)} cells and {removed_nets} nets")
