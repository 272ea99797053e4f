#!/usr/bin/env python3
# ============================================================================
# check_routed_layout.py : router markers, open nets and slack of a layout
# ============================================================================
"""Judges the final summary that the layout flow writes for a routed layout.

The layout fails on a router DRC marker, an unrouted signal net or a scene
with negative setup or hold slack, unless signoff/pending lists the key
NAME-routing. A missing figure or a line that cannot be read also fails.
"""

import argparse
import re
import sys

LINE_FORMATS = [
    re.compile(r"^(?P<name>\w+)\s+(?P<value>-?\d+)$"),
    re.compile(r"^(?P<name>\w+)\s+(?P<value>-?\d+(\.\d+)?) (um2|%|s)$"),
    re.compile(r"^(?P<name>\w+)\s+(?P<value>-?\d+\.\d+) ns\s+(?P<total>-?\d+\.\d+) ns$"),
]

COUNTS = ["router_drc_markers", "unrouted_nets"]


def read_summary(path):
    figures = {}
    unread = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            for pattern in LINE_FORMATS:
                match = pattern.match(text)
                if match:
                    figures[match["name"]] = float(match["value"])
                    break
            else:
                unread.append(f"line {number}: {text}")
    return figures, unread


def listed_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="final summary of the layout flow")
    parser.add_argument("--name", required=True, help="layout name, as in the pending key NAME-routing")
    parser.add_argument("--pending", required=True, help="open items of the project (signoff/pending)")
    args = parser.parse_args()

    try:
        figures, unread = read_summary(args.summary)
        pending = listed_keys(args.pending)
    except OSError as error:
        print(f"FAIL {args.name}-routing: {error}")
        return 1

    # A figure that cannot be read fails whatever the pending list holds.
    broken = [f"unread {line}" for line in unread]
    failures = []
    for name in COUNTS:
        if name not in figures:
            broken.append(f"{name} missing")
        elif figures[name] != 0:
            failures.append(f"{name} {figures[name]:.0f}")
        else:
            print(f"PASS {name} 0")

    for kind in ("setup", "hold"):
        scenes = sorted(name for name in figures if name.endswith(f"_{kind}"))
        if not scenes:
            broken.append(f"no {kind} slack")
        for name in scenes:
            if figures[name] < 0:
                failures.append(f"{name} {figures[name]:+.3f} ns")
            else:
                print(f"PASS {name} {figures[name]:+.3f} ns")

    key = f"{args.name}-routing"
    if failures and not broken and key in pending:
        for failure in failures:
            print(f"OPEN {failure} (listed in {args.pending} as {key})")
        print(f"OPEN {key}: {args.summary}")
        return 0
    failures = broken + failures
    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {key}: {args.summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
