#!/usr/bin/env python3
# ============================================================================
# power_views.py : idle and full-load power reports for hand-off
# ============================================================================

import argparse
import collections
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_idle_power  # noqa: E402

WINDOWS = {"busy": "full_load", "idle": "idle"}
TITLES = {"busy": "full load", "idle": "idle"}
CORNERS = ("typ", "slow")
GROUPS = ("clock", "register", "combinational", "macro")
GROUP_TITLES = ("clock network", "registers", "combinational", "macros")
SHARED = "shared by several units"
TOP_LEVEL = "top level"
GATES = "coarse clock gates"
LIMIT_ANNOTATED_PCT = 95.0
TOP_COUNT = 20


def fail(message):
    print(f"FAIL power views: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell tables
# ----------------------------------------------------------------------------

Cell = collections.namedtuple("Cell", "name master group clock_gate internal switching leakage total "
                                      "output_toggle clock_toggle outputs inputs")


def read_cells(path):
    cells = []
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[0] != "instance" or len(header) != 12:
                fail(f"{path}: not a cell table")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 12:
                    fail(f"{path}: bad line {line.strip()[:80]}")
                outputs = [net for net in fields[10].split(",") if net and net != "-"]
                inputs = [net for net in fields[11].split(",") if net and net != "-"]
                cells.append(Cell(fields[0], fields[1], fields[2], fields[3] in ("1", "true"),
                                  *map(float, fields[4:10]), outputs, inputs))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return cells


# Top-level instance of a cell's name, where the name still shows it
def named_unit(name):
    first = name.split(".")[0]
    if re.fullmatch(r"u_\w+_gate|g_\w+_gate\[\d+\]", first):
        return GATES
    if first.startswith("u_") or re.fullmatch(r"g_lane\[\d+\]", first):
        return first
    return None


# Synthesis and repair give most gates and buffers new names. Such a cell is
# counted with the unit whose registers, memories, named cells or output
# ports its output cone reaches, or as shared where it reaches several.
def assign_units(cells):
    driver = {}
    for index, cell in enumerate(cells):
        for net in cell.outputs:
            driver[net] = index
    units = [None] * len(cells)
    reached = [set() for _ in cells]
    for index, cell in enumerate(cells):
        unit = named_unit(cell.name)
        if unit is None and (cell.group in ("register", "macro", "port") or "." in cell.name):
            unit = TOP_LEVEL
        units[index] = unit
    for index, cell in enumerate(cells):
        sink_unit = units[index]
        if sink_unit is None:
            continue
        stack = list(cell.inputs)
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or units[source] is not None or sink_unit in reached[source]:
                continue
            reached[source].add(sink_unit)
            stack.extend(cells[source].inputs)
    for index in range(len(cells)):
        if units[index] is None:
            found = reached[index]
            units[index] = next(iter(found)) if len(found) == 1 else (SHARED if found else TOP_LEVEL)
    return units


# ----------------------------------------------------------------------------
# Sums
# ----------------------------------------------------------------------------

def group_sums(cells):
    sums = collections.defaultdict(float)
    for cell in cells:
        if cell.group in GROUPS:
            sums[cell.group] += cell.total
    return sums


def unit_sums(cells, units):
    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for cell, unit in zip(cells, units):
        if cell.group not in GROUPS:
            continue
        row = table[unit]
        row[cell.group] += cell.total
        row["total"] += cell.total
        if cell.group == "register":
            row["registers"] += 1
            if cell.clock_toggle > 0:
                row["clocked"] += 1
        for net in cell.outputs:
            row["nets"] += 1
            if cell.output_toggle > 0:
                row["toggling"] += 1
    return table


def unit_order(table):
    tail = [SHARED, GATES, TOP_LEVEL]
    units = sorted((unit for unit in table if unit not in tail), key=lambda unit: -table[unit]["total"])
    return units + [unit for unit in tail if unit in table]


def mw(watts):
    return f"{1000 * watts:.3f}"


def uw(watts):
    return f"{1e6 * watts:.1f}"


def table_lines(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        return "  ".join(cells).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


# ----------------------------------------------------------------------------
# Checks on the inputs
# ----------------------------------------------------------------------------

def window_bounds(directory):
    try:
        values = [int(value) for value in open(os.path.join(directory, "windows.txt")).read().split()]
    except (OSError, ValueError) as error:
        fail(f"no activity windows: {error}")
    if len(values) != 4:
        fail("windows.txt holds no four bounds")
    return {"busy": values[0:2], "idle": values[2:4]}


def check_inputs(directory, bounds):
    workload = check_idle_power.read_lines(os.path.join(directory, "workload.log"))
    if not workload or workload[-1] != "BENCH PASS":
        fail("the workload run on the routed netlist did not pass")
    for window, (start, end) in bounds.items():
        path = os.path.join(directory, f"{window}.saif")
        duration = check_idle_power.saif_duration(path) if os.path.exists(path) else None
        if duration is None:
            fail(f"no activity for the {window} window ({path})")
        if abs(duration - (end - start)) > 0.01 * (end - start):
            fail(f"{window} activity spans {duration} ps, the window {end - start} ps")
    return [line for line in workload if line.startswith("BENCH")]


def group_report(path):
    try:
        rows, annotated, unannotated, parasitics = check_idle_power.power_report(path)
    except SystemExit:
        fail(f"{path}: no complete power report")
    if parasitics != "extracted":
        fail(f"{path}: parasitics {parasitics}, not extracted")
    share = 100.0 * annotated / (annotated + unannotated)
    if share < LIMIT_ANNOTATED_PCT:
        fail(f"{path}: activity on {share:.1f}% of the pins, below {LIMIT_ANNOTATED_PCT:g}%")
    return rows, share


# The cell table must add up to report_power's own groups.
def check_sums(cells, rows, name):
    names = {"clock": "Clock", "register": "Sequential", "combinational": "Combinational", "macro": "Macro"}
    sums = group_sums(cells)
    for group, row in names.items():
        if abs(sums[group] - rows[row]) > max(1e-3 * abs(rows[row]), 1e-8):
            fail(f"{name}: {group} cells add up to {sums[group]:.6e} W, report_power gives {rows[row]:.6e} W")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# The tree from clk up to the clock gates runs in every cycle. Behind each
# gate, buffers and registers run only while the gate is open.
def clock_lines(cells, clock_net):
    loads = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        for net in cell.inputs:
            loads[net].append(index)
    ungated = set()
    stack = [clock_net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for index in loads[net]:
            cell = cells[index]
            if cell.group == "clock" and not cell.clock_gate and index not in ungated:
                ungated.add(index)
                stack.extend(cell.outputs)
    parts = collections.OrderedDict((name, [0, 0, 0, 0.0, 0.0, 0.0]) for name in
                                    ("tree from clk to the gates", "clock gates", "buffers behind the gates",
                                     "registers"))
    for index, cell in enumerate(cells):
        if cell.group == "clock":
            part = "clock gates" if cell.clock_gate else \
                   "tree from clk to the gates" if index in ungated else "buffers behind the gates"
        elif cell.group == "register":
            part = "registers"
        else:
            continue
        row = parts[part]
        row[0] += 1
        row[1] += cell.clock_toggle > 0
        row[2] += cell.output_toggle > 0
        row[3] += cell.internal
        row[4] += cell.switching
        row[5] += cell.total
    rows = [[name, count, clocked, toggling, mw(internal), mw(switching), mw(total)]
            for name, (count, clocked, toggling, internal, switching, total) in parts.items()]
    return table_lines(["part", "cells", "clock in running", "output toggling", "internal", "switching",
                        "total"], rows)


def top_cells(cells, units):
    ranked = sorted(range(len(cells)), key=lambda index: -cells[index].total)[:TOP_COUNT]
    rows = []
    for index in ranked:
        cell = cells[index]
        rows.append([cell.name, cell.master, units[index], cell.group, f"{cell.output_toggle:.3f}",
                     uw(cell.internal), uw(cell.switching), uw(cell.total)])
    return table_lines(["cell", "master", "unit", "group", "toggles/cycle", "internal uW", "switching uW",
                        "total uW"], rows)


def top_nets(cells, units):
    fanout = collections.Counter(net for cell in cells for net in cell.inputs)
    ranked = sorted((index for index, cell in enumerate(cells) if cell.outputs and cell.switching > 0),
                    key=lambda index: -cells[index].switching)[:TOP_COUNT]
    rows = []
    for index in ranked:
        cell = cells[index]
        rows.append([cell.outputs[0], cell.name, units[index], fanout[cell.outputs[0]],
                     f"{cell.output_toggle:.3f}", uw(cell.switching)])
    return table_lines(["net", "driver", "unit", "loads", "toggles/cycle", "switching uW"], rows)


def write_report(args, window, bounds, bench, results):
    start, end = bounds[window]
    lines = []
    title = f"{args.top} power, {TITLES[window]} window"
    lines += [title, "=" * len(title), ""]
    lines.append(f"Workload   {args.workload} on {args.netlist}, routed netlist of {args.database}")
    lines.append(f"Database   md5 {args.database_md5}, views written at commit {args.commit}")
    lines.append(f"Parasitics {args.spef} (one extraction)")
    lines.append(f"Window     {start / 1000:.0f} to {end / 1000:.0f} ns, "
                 f"{(end - start) / 1000 / args.period:.0f} cycles of clk at {args.period:g} ns")
    lines += [f"Bench      {line}" for line in bench]
    lines.append("Units      a renamed gate or buffer counts with the unit whose registers, memories or ports "
                 "its output cone reaches")
    lines.append("Macros     SRAM power from the kit's Liberty views, an estimate")
    lines.append("")

    rows = []
    for corner in CORNERS:
        cells, units, report, share = results[corner]
        sums = group_sums(cells)
        rows.append([corner] + [mw(sums[group]) for group in GROUPS]
                    + [mw(report["Total"] - report["Macro"]), mw(report["Total"]), f"{share:.1f}"])
    lines += ["1. Groups (mW)", ""]
    lines += table_lines(["corner"] + list(GROUP_TITLES) + ["standard cells", "total", "annotated %"], rows)
    lines.append("")

    section = 2
    for corner in CORNERS:
        cells, units, report, share = results[corner]
        table = unit_sums(cells, units)
        rows = []
        for unit in unit_order(table):
            row = table[unit]
            rows.append([unit] + [mw(row[group]) for group in GROUPS] + [mw(row["total"]),
                        f"{int(row['registers'])}", f"{int(row['clocked'])}", f"{int(row['toggling'])}"])
        rows.append(["total"] + [mw(sum(table[unit][group] for unit in table)) for group in GROUPS]
                    + [mw(sum(table[unit]["total"] for unit in table)),
                       f"{int(sum(table[unit]['registers'] for unit in table))}",
                       f"{int(sum(table[unit]['clocked'] for unit in table))}",
                       f"{int(sum(table[unit]['toggling'] for unit in table))}"])
        lines += [f"{section}. Units at {corner} (mW)", ""]
        lines += table_lines(["unit"] + list(GROUP_TITLES) + ["total", "registers", "clocked",
                                                              "toggling nets"], rows)
        lines.append("")
        section += 1

    cells, units, report, share = results["typ"]
    lines += [f"{section}. Clock network and registers at typ (mW)", ""]
    lines += clock_lines(cells, args.clock)
    lines.append("")
    section += 1

    if window == "idle":
        lines += [f"{section}. Cells of highest power at typ", ""]
        lines += top_cells(cells, units)
        lines.append("")
        section += 1
        lines += [f"{section}. Nets of highest switching power at typ", ""]
        lines += top_nets(cells, units)
        lines.append("")

    path = os.path.join(args.views, f"{args.top}_power_{WINDOWS[window]}.rpt")
    with open(path, "w") as output:
        output.write("\n".join(lines))
    print(f"POWER {WINDOWS[window]} report {path}")
    for corner in CORNERS:
        cells, units, report, share = results[corner]
        sums = group_sums(cells)
        print(f"POWER {window:4s} {corner:4s} clock_mw {mw(sums['clock'])} register_mw {mw(sums['register'])} "
              f"combinational_mw {mw(sums['combinational'])} macro_mw {mw(sums['macro'])} "
              f"total_mw {mw(report['Total'])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--workload", default="+test=workload, seed 1")
    parser.add_argument("--period", type=float, default=6.25)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()
    try:
        with open(args.database, "rb") as database:
            args.database_md5 = hashlib.md5(database.read()).hexdigest()
    except OSError as error:
        fail(f"cannot read {args.database}: {error}")

    bounds = window_bounds(args.directory)
    bench = check_inputs(args.directory, bounds)
    names = units = None
    for window in WINDOWS:
        results = {}
        for corner in CORNERS:
            name = f"{window}_{corner}"
            cells = read_cells(os.path.join(args.directory, f"{name}.tsv"))
            report, share = group_report(os.path.join(args.directory, f"{name}.rpt"))
            check_sums(cells, report, name)
            if units is None:
                names = [cell.name for cell in cells]
                units = assign_units(cells)
            elif [cell.name for cell in cells] != names:
                fail(f"{name}: the cell tables of the four sessions differ")
            results[corner] = (cells, units, report, share)
        write_report(args, window, bounds, bench, results)


if __name__ == "__main__":
    main()
