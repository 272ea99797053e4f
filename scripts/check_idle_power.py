#!/usr/bin/env python3
# ============================================================================
# check_idle_power.py : idle against workload standard-cell power
# ============================================================================

import argparse
import os
import re
import sys

WINDOWS = ("busy", "idle")
CORNERS = ("typ", "slow")


def fail(message):
    print(f"FAIL idle_power_ratio_pct: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def figures(lines):
    found = {}
    for line in lines:
        match = re.match(r"FIGURE (\w+) (-?\d+)$", line)
        if match:
            found[match.group(1)] = int(match.group(2))
    return found


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# The workload run prints both windows in ns; the simulator takes ps.
def windows(args):
    found = figures(read_lines(args.log))
    names = [f"{window}_{end}_ns" for window in WINDOWS for end in ("start", "end")]
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"the workload run printed no {', '.join(missing)}")
    values = [found[name] for name in names]
    if not (0 <= values[0] < values[1] <= values[2] < values[3]):
        fail(f"windows out of order: {values} ns")
    print(" ".join(str(1000 * value) for value in values))


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def saif_duration(path):
    with open(path) as saif:
        for line in saif:
            match = re.match(r"\(DURATION (\d+)\)", line)
            if match:
                return int(match.group(1))
    return None


# Rows of the power report in watts; standard cells are all groups but Macro.
def power_report(path):
    lines = read_lines(path)
    rows = {}
    annotated = unannotated = None
    parasitics = None
    for line in lines:
        match = re.match(r"(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            rows[match.group(1)] = float(match.group(5))
        match = re.match(r"saif\s+(\d+)$", line)
        if match:
            annotated = int(match.group(1))
        match = re.match(r"unannotated\s+(\d+)$", line)
        if match:
            unannotated = int(match.group(1))
        match = re.match(r"POWER parasitics (\w+)$", line)
        if match:
            parasitics = match.group(1)
    if set(rows) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        fail(f"{path}: power report incomplete")
    if annotated is None or unannotated is None or parasitics is None:
        fail(f"{path}: annotation or parasitics line missing")
    return rows, annotated, unannotated, parasitics


# Goals of a release at the typical corner: option, figure and what it bounds
GOALS = (
    ("idle_max_mw", "idle_power_typ_mw", "idle"),
    ("full_max_mw", "busy_power_typ_mw", "full-load"),
)


# A goal whose figure is missing fails like one that is missed.
def judge_goals(args, found):
    missed = 0
    for option, figure, title in GOALS:
        goal = getattr(args, option)
        if goal is None:
            continue
        value = found.get(figure)
        if value is None:
            print(f"FAIL {figure}: no {title} power figure, goal at most {goal:g} mW")
            missed += 1
        elif value > goal:
            print(f"FAIL {figure}: {title} power {value:.3f} mW, goal at most {goal:g} mW")
            missed += 1
        else:
            print(f"PASS {figure} {value:.3f} <= {goal:g}")
    return missed


def report(args):
    found = {}
    try:
        reasons = ratio_report(args, found)
    except SystemExit:
        judge_goals(args, found)
        raise
    for reason in reasons:
        print(f"FAIL idle_power_ratio_pct: {reason}")
    if not reasons:
        print(f"PASS idle_power_ratio_pct {found['idle_power_ratio_pct']:.2f} <= {args.limit:g}")
    missed = judge_goals(args, found)
    if reasons or missed:
        sys.exit(1)


def ratio_report(args, found):
    directory = args.directory
    reasons = []

    workload = read_lines(os.path.join(directory, "workload.log"))
    if args.workload_status != 0 or not workload or workload[-1] != "BENCH PASS":
        reasons.append(f"the workload run on the netlist did not pass (status {args.workload_status})")

    # Each window's activity must span the window that the run printed.
    bounds = [int(value) for value in " ".join(read_lines(os.path.join(directory, "windows.txt"))).split()]
    if len(bounds) != 4:
        fail(f"{directory}/windows.txt holds {len(bounds)} bounds, not 4")
    for index, window in enumerate(WINDOWS):
        expected = bounds[2 * index + 1] - bounds[2 * index]
        path = os.path.join(directory, f"{window}.saif")
        duration = saif_duration(path) if os.path.exists(path) else None
        if duration is None:
            fail(f"no activity for the {window} window ({path})")
        if abs(duration - expected) > 0.01 * expected:
            fail(f"{window} activity spans {duration} ps, the window {expected} ps")
        print(f"POWER window {window:4s} {bounds[2 * index] / 1000:10.0f} to {bounds[2 * index + 1] / 1000:10.0f} ns")

    ratios = {}
    for corner in CORNERS:
        power = {}
        for window in WINDOWS:
            rows, annotated, unannotated, parasitics = power_report(os.path.join(directory, f"{window}_{corner}.rpt"))
            cells = rows["Total"] - rows["Macro"]
            power[window] = cells
            share = 100.0 * annotated / (annotated + unannotated)
            print(f"POWER {corner:4s} {window:4s} standard_cells_mw {1000 * cells:9.3f} "
                  f"macros_mw {1000 * rows['Macro']:8.3f} clock_mw {1000 * rows['Clock']:8.3f} "
                  f"annotated_pct {share:5.1f}")
            if share < 95.0:
                reasons.append(f"{window} activity reaches {share:.1f}% of the pins at {corner}")
        if power["busy"] <= 0:
            fail(f"no workload power at {corner}")
        ratios[corner] = 100.0 * power["idle"] / power["busy"]
        found[f"busy_power_{corner}_mw"] = 1000 * power["busy"]
        found[f"idle_power_{corner}_mw"] = 1000 * power["idle"]
        print(f"FIGURE busy_power_{corner}_mw {1000 * power['busy']:.3f}")
        print(f"FIGURE idle_power_{corner}_mw {1000 * power['idle']:.3f}")
        print(f"FIGURE idle_power_ratio_{corner}_pct {ratios[corner]:.2f}")

    figure = max(ratios.values())
    found["idle_power_ratio_pct"] = figure
    print(f"FIGURE idle_power_ratio_pct {figure:.2f}")
    if not os.path.basename(args.layout).startswith("6_final") or parasitics != "extracted":
        reasons.append(f"estimate only: {os.path.basename(args.layout)} with {parasitics} parasitics "
                       f"is not the final layout")
    if figure > args.limit:
        reasons.append(f"idle power is {figure:.2f}% of the workload's, limit {args.limit:g}%")
    return reasons


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window_parser = commands.add_parser("windows")
    window_parser.add_argument("log")
    report_parser = commands.add_parser("report")
    report_parser.add_argument("directory")
    report_parser.add_argument("--workload-status", type=int, required=True)
    report_parser.add_argument("--layout", required=True)
    report_parser.add_argument("--limit", type=float, default=15.0)
    report_parser.add_argument("--idle-max-mw", type=float, help="goal for idle power at typ")
    report_parser.add_argument("--full-max-mw", type=float, help="goal for full-load power at typ")
    args = parser.parse_args()
    if args.command == "windows":
        windows(args)
    else:
        report(args)


if __name__ == "__main__":
    main()
