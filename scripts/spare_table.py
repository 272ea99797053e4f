#!/usr/bin/env python3
# ============================================================================
# spare_table.py : integration table of the spare groups
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spare_census import (Netlist, Unreadable, flop_ties, kind_key, loose_tie, read_def, read_lefs,
                                read_plan, read_table, read_used, trace_back)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def groups(net, plan, table, used):
    layout = net.layout
    dbu = layout.dbu
    mix = {kind for kind, _ in plan["mix"]}
    members = {}
    for name in layout.components:
        match = re.match(r"spare_(\d+)_(.+)$", name)
        if match and (match.group(2) in mix or re.fullmatch(r"tielo_\d+", match.group(2))):
            members.setdefault(int(match.group(1)), {})[match.group(2)] = name
    rows = []
    counts = {}
    for group in sorted(table):
        cells = members.get(group, {})
        if "flop" not in cells:
            raise Unreadable(f"group {group} of the table has no flop in the layout")
        kinds = [(kind_key(re.sub(r"_\d+$", "", kind)), name) for kind, name in cells.items()]
        for pin, (tie_net, tie, fault) in flop_ties(net, cells["flop"], plan).items():
            if tie is None and cells["flop"] in used:
                tie = loose_tie(net, cells["flop"], pin, plan)
                if tie:
                    kinds.append(("tielo" if pin == "D" else "tiehi", tie))
            elif tie and len(net.loads(tie_net)) == 1:
                kinds.append(("tielo" if pin == "D" else "tiehi", tie))
        for kind, name in kinds:
            counts[kind] = counts.get(kind, 0) + 1
        x = min(layout.components[name]["x"] for _, name in kinds) / dbu
        y = min(layout.components[name]["y"] for _, name in kinds) / dbu

        # Flop clock, back through the tree
        clock = net.net_of(cells["flop"], "CLK")
        driver, source, _, _ = trace_back(net, clock) if clock else (None, None, None, None)
        if driver is None:
            raise Unreadable(f"the clock of {cells['flop']} is not traced")
        if driver[0] == "PIN":
            region, gate = f"``{driver[1]}``", "none, running"
        elif net.master(driver[0]) == plan["clock_gate"]:
            region, gate = f"``{source}``", f"``{driver[0]}``"
        else:
            raise Unreadable(f"the clock of {cells['flop']} comes from {driver[0]}")
        rows.append([group, f"{x:.2f}", f"{y:.2f}", region, gate, len(kinds)])
        if used:
            rows[-1].append(", ".join(kind for kind, _ in plan["mix"] if cells.get(kind) in used))
    return rows, counts


def main():
    parser = argparse.ArgumentParser(description="Integration table of the spare groups")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares-script", default="flow/spares.tcl")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used-from", help="change script whose text names the used spares")
    parser.add_argument("--release", default="1.4")
    parser.add_argument("--target", default="spare-table")
    args = parser.parse_args()

    try:
        plan = read_plan(args.spares_script, args.settings)
        masters, _ = read_lefs(args.lef)
        table = read_table(args.table)
        net = Netlist(read_def(args.layout), masters)
        used = {}
        if args.used_from:
            used, strange = read_used(args.used_from, [kind for kind, _ in plan["mix"]])
            missing = sorted(set(used) - set(net.layout.components)) + strange
            if missing:
                raise Unreadable(f"{args.used_from} names {', '.join(missing)}, no spare of the layout")
        rows, counts = groups(net, plan, table, used)
    except Unreadable as error:
        sys.exit(f"spare_table: {error}")

    running = sum(1 for row in rows if row[4] == "none, running")
    gates = {row[4] for row in rows} - {"none, running"}
    planned = max(group["cells"] for group in table.values())
    kinds = list(dict.fromkeys([kind_key(kind) for kind, _ in plan["mix"]] + ["tielo", "tiehi"]))
    banner = "=" * 75
    text = [
        f".. {banner}",
        f".. {os.path.basename(args.out)} : spare cell groups of release {args.release}",
        f".. {banner}",
        "",
        f".. Generated by scripts/spare_table.py from the final DEF {args.layout}",
        f".. (sha256 {digest(args.layout)}) and {args.table}. Do not edit by hand,",
        f".. run make {args.target} instead.",
        "",
        "=================",
        "Spare Cell Groups",
        "=================",
        "",
        f"Release {args.release} holds {len(rows)} spare cell groups on a grid with a pitch of at most",
        f"{plan['pitch']:g} um over the standard-cell rows. Every group holds the same mix of gates,",
        "one scan flop and the tie cells of their inputs. Each spare flop takes the clock",
        "of the registers around it, so it idles with them, and the groups near the",
        "registers that run in idle take the running clock ``clk``.",
        "",
        "1. Groups",
        "=========",
        "",
        "The following table gives the lower left corner of each group's cells in the",
        "final layout, the clock of its flop with the coarse gate that drives it, and its",
        f"cell count. Of these groups, {running} run on ``clk`` and {len(rows) - running} take the clocks of",
        f"{len(gates)} coarse gates.",
        "",
    ]
    header = ["Group", "x, um", "y, um", "Clock", "Coarse gate", "Cells"]
    if used:
        taken = [row for row in rows if row[-1]]
        text += [
            f"The change script ``{args.used_from}`` takes {len(used)} spare cells in {len(taken)} groups,",
            "which the last column names by kind. The other spare cells stay as inserted.",
            "",
        ]
        header.append("Used")
    text += rst_table(header, rows)
    text += [
        "",
        "2. Cells",
        "========",
        "",
        "The cells of all groups are given by kind in the following table. Repair shares",
        "the tie cell of some spare flops with design registers, and such a flop has no",
        f"tie cell of its own, so its group holds fewer than the {planned} cells of insertion.",
        "",
    ]
    if used:
        taken = {}
        for group, kind in used.values():
            taken[kind_key(kind)] = taken.get(kind_key(kind), 0) + 1
        text += [
            "The last column gives the cells of each kind that the change takes.",
            "",
        ]
        text += rst_table(["Kind", "Cells", "Used"], [[kind, counts.get(kind, 0), taken.get(kind, 0)] for kind in kinds] +
                          [["all", sum(counts.values()), len(used)]])
    else:
        text += rst_table(["Kind", "Cells"], [[kind, counts.get(kind, 0)] for kind in kinds] +
                          [["all", sum(counts.values())]])
    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")
    print(f"spare_table: {len(rows)} groups > {args.out}")


if __name__ == "__main__":
    main()
