#!/usr/bin/env python3
# ============================================================================
# grade_description.py : design description of a speed grade
# ============================================================================
"""Writes a copy of a design description with every clock at a new period."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="design description to copy")
    parser.add_argument("output", help="design description to write")
    parser.add_argument("--clock", required=True, help="clock port to change")
    parser.add_argument("--period", required=True, type=float, help="period in ns")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == args.clock]
    if len(clocks) != 1:
        sys.exit(f"grade_description: expected one clock {args.clock}, found {len(clocks)}")
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
