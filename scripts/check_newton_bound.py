#!/usr/bin/env python3
# ============================================================================
# check_newton_bound.py : Newton iteration interval against its limit
# ============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"FAIL newton_iteration_cycles: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--limit", type=int, default=40)
    args = parser.parse_args()

    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")

    # Every line of the bench's own report must parse.
    figure = None
    searches = None
    cases = []
    done = False
    failures = [line for line in lines if line.startswith("NEWTON FAIL")]
    case_pattern = re.compile(r"NEWTON case (\d+) search (upper|lower) updates (\d+) "
                              r"header_updates (\d+) longest_cycles (\d+) \((.*)\)$")
    for line in lines:
        if line.startswith("FIGURE newton_iteration_cycles "):
            figure = int(line.split()[2])
        elif line.startswith("NEWTON searches "):
            searches = int(line.split()[2])
        elif line == "NEWTON DONE":
            done = True
        elif line.startswith("NEWTON case "):
            match = case_pattern.match(line)
            if not match:
                fail(f"unparsed line: {line}")
            cases.append(match.groups())
        elif line.startswith("NEWTON") and not line.startswith("NEWTON FAIL"):
            fail(f"unparsed line: {line}")

    for line in failures:
        print(line)
    if figure is not None:
        print(f"FIGURE newton_iteration_cycles {figure}")

    if args.status != 0:
        fail(f"the simulation exited with status {args.status}")
    if failures:
        fail("the bench did not reach its worst case")
    if figure is None or searches is None or not done:
        fail("the bench report is incomplete")
    if searches == 0 or len(cases) != searches:
        fail(f"{len(cases)} searches reported, {searches} announced")
    if figure > args.limit:
        fail(f"{figure} cycles between commits, limit {args.limit}")
    print(f"PASS newton_iteration_cycles {figure} <= {args.limit} over {searches} searches of eight updates")


if __name__ == "__main__":
    main()
