#!/usr/bin/env python3
# ============================================================================
# check_four_state.py : unknown outputs after reset from an unknown state
# ============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"FAIL unknown_output_cycles: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")

    figure = None
    checked = None
    violations = None
    done = False
    patterns = {
        "output": re.compile(r"FOURSTATE output (.+) unknown_cycles (\d+)$"),
        "checked": re.compile(r"FOURSTATE cycles_checked (\d+) packets (\d+) beats (\d+) reset_notices (\d+)$"),
        "violations": re.compile(r"FOURSTATE reset_violations (\d+)$"),
        "length": re.compile(r"FOURSTATE reset_cycles (\d+)$"),
        "unknown": re.compile(r"FOURSTATE unknown .+ at cycle \d+$"),
    }
    for line in lines:
        if line.startswith("FIGURE unknown_output_cycles "):
            figure = int(line.split()[2])
        elif line == "FOURSTATE DONE":
            done = True
        elif line.startswith("FOURSTATE FAIL") or line.startswith("FOURSTATE unknown"):
            print(line)
        elif line.startswith("FOURSTATE"):
            kind = next((name for name, pattern in patterns.items() if pattern.match(line)), None)
            if kind is None:
                fail(f"unparsed line: {line}")
            match = patterns[kind].match(line)
            if kind == "output":
                print(line)
            elif kind == "checked":
                checked = int(match.group(1))
                print(line)
            elif kind == "violations":
                violations = int(match.group(1))
            elif kind == "length":
                print(line)

    if figure is not None:
        print(f"FIGURE unknown_output_cycles {figure}")
    if args.status != 0:
        fail(f"the simulation exited with status {args.status}")
    if figure is None or checked is None or violations is None or not done:
        fail("the bench report is incomplete")
    if checked == 0:
        fail("no cycle was checked")
    if violations:
        fail(f"west_tready or east_tvalid not low in {violations} reset cycles")
    if figure:
        fail(f"{figure} output samples unknown after reset")
    print(f"PASS unknown_output_cycles 0 over {checked} cycles")


if __name__ == "__main__":
    main()
