#!/usr/bin/env python3
# ============================================================================
# idle_clock_parts.py : idle clock power by tree part and unit
# ============================================================================

import argparse
import collections
import csv
import re
import sys

PARTS = ("trunk", "gates", "behind_gates", "registers")


def fail(message):
    print(f"FAIL idle_clock_parts: {message}")
    sys.exit(1)


def read_cells(path):
    try:
        with open(path) as table:
            rows = list(csv.DictReader(table, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    needed = {"instance", "master", "group", "clock_gate", "total_w", "clock_toggle", "outputs", "inputs"}
    if not rows or not needed <= set(rows[0]):
        fail(f"{path} lacks the columns {sorted(needed)}")
    return rows


def unit_of(name):
    match = re.match(r"(g_lane\[\d+\]|[A-Za-z0-9_]+)\.", name)
    if not match or not match.group(1).startswith(("u_", "g_")):
        return "top"
    return match.group(1)


def register_group(name):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"(\\?\[\d+\\?\])+$", "", name)
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Clock cells reached from the clock port without a gate form the trunk; the
# rest of the clock group lies behind a gate.
def trunk_cells(rows, clock):
    drivers = collections.defaultdict(list)
    for row in rows:
        if row["group"] == "clock" and row["clock_gate"] != "1":
            for net in row["inputs"].split(","):
                drivers[net].append(row)
    trunk = set()
    frontier = [clock]
    while frontier:
        net = frontier.pop()
        for row in drivers.get(net, []):
            if row["instance"] not in trunk:
                trunk.add(row["instance"])
                frontier.extend(n for n in row["outputs"].split(",") if n and n != "-")
    return trunk


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="cell power table of the idle window")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--registers", action="store_true", help="list running registers by group")
    args = parser.parse_args()

    rows = read_cells(args.power)
    trunk = trunk_cells(rows, args.clock)
    if not trunk:
        fail(f"no clock buffer is driven from {args.clock}")

    count = collections.Counter()
    clocked = collections.Counter()
    power = collections.Counter()
    running = collections.defaultdict(collections.Counter)
    units = collections.Counter()
    gates_by_unit = collections.Counter()
    for row in rows:
        try:
            toggle = float(row["clock_toggle"])
            total = float(row["total_w"])
        except ValueError:
            fail(f"unparsed figure for {row['instance']}")
        if row["clock_gate"] == "1":
            part = "gates"
        elif row["group"] == "clock":
            part = "trunk" if row["instance"] in trunk else "behind_gates"
        elif row["group"] == "register":
            part = "registers"
        else:
            continue
        count[part] += 1
        if toggle > 0:
            clocked[part] += 1
            power[part] += total
            if part == "registers":
                units[unit_of(row["instance"])] += 1
                running[unit_of(row["instance"])][register_group(row["instance"])] += 1
            if part == "gates":
                gates_by_unit[unit_of(row["instance"])] += 1

    print(f"{'part':<14} {'clocked':>8} {'of':>7} {'mW':>8}")
    for part in PARTS:
        print(f"{part:<14} {clocked[part]:>8} {count[part]:>7} {1000 * power[part]:>8.3f}")
    total = sum(power[part] for part in PARTS)
    print(f"{'clock network':<14} {sum(clocked.values()):>8} {sum(count.values()):>7} {1000 * total:>8.3f}")
    print()
    print(f"{'unit':<16} {'running registers':>18}")
    for unit, number in sorted(units.items()):
        print(f"{unit:<16} {number:>18}")
    if args.registers:
        print()
        for unit in sorted(running):
            for group, number in sorted(running[unit].items()):
                print(f"{unit:<16} {number:>5} {group}")
    print(f"FIGURE idle_clock_uw {round(1e6 * total)}")
    print(f"FIGURE running_registers {clocked['registers']}")
    print(f"FIGURE running_gates {clocked['gates']}")


if __name__ == "__main__":
    main()
