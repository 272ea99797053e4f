#!/usr/bin/env python3
# ============================================================================
# layout_record.py : worst paths and overflow for a run record
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def worst_paths(report, count):
    if not report.is_file():
        fail(f"no timing report {report}")
    paths = []
    start = end = None
    for line in report.read_text().splitlines():
        field = re.match(r"^(Startpoint|Endpoint): (\S+)", line)
        if field:
            if field.group(1) == "Startpoint":
                start = field.group(2)
            else:
                end = field.group(2)
            continue
        slack = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if slack:
            if start is None or end is None:
                fail(f"slack without start and end point in {report}")
            paths.append((float(slack.group(1)), start, end))
            start = end = None
    if len(paths) < count:
        fail(f"{report} holds {len(paths)} paths, {count} asked")
    return sorted(paths)[:count]


def overflow(report):
    if not report.is_file():
        fail(f"no congestion report {report}")
    tiles = []
    text = report.read_text()
    for block in text.split("violation type:")[1:]:
        kind = block.split("\n", 1)[0].strip()
        congestion = re.search(r"congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not congestion or not box:
            fail(f"unparsed congestion entry in {report}: {block[:80]!r}")
        tiles.append((kind, int(congestion.group(1)), [float(value) for value in box.groups()]))
    return tiles


def rst_table(paths):
    starts = [f"``{start}``" for _, start, _ in paths]
    ends = [f"``{end}``" for _, _, end in paths]
    width_start = max(len(text) for text in starts + ["Startpoint"])
    width_end = max(len(text) for text in ends + ["Endpoint"])
    rule = "=" * 9 + " " + "=" * width_start + " " + "=" * width_end
    lines = [rule, "Slack ns  " + "Startpoint".ljust(width_start) + " Endpoint", rule]
    for (slack, _, _), start, end in zip(paths, starts, ends):
        lines.append(f"{slack:+.3f}".ljust(9) + " " + start.ljust(width_start) + " " + end)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", type=Path, required=True, help="setup.rpt of the slow corner in func")
    parser.add_argument("--hold", type=Path, required=True, help="hold.rpt of the fast corner in func")
    parser.add_argument("--congestion", type=Path, nargs="+", required=True)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--rst", action="store_true", help="path tables for a run record")
    arguments = parser.parse_args()

    for title, report in (("Setup, slow corner, func", arguments.setup), ("Hold, fast corner, func", arguments.hold)):
        print(f"{title} ({report})")
        paths = worst_paths(report, arguments.count)
        if arguments.rst:
            print(rst_table(paths))
            continue
        for slack, start, end in paths:
            print(f"  {slack:+.3f} ns  {start} -> {end}")

    for report in arguments.congestion:
        tiles = overflow(report)
        print(f"Global-route overflow ({report})")
        if not tiles:
            print("  none")
            continue
        total = sum(congestion for _, congestion, _ in tiles)
        x0 = min(box[0] for _, _, box in tiles)
        y0 = min(box[1] for _, _, box in tiles)
        x1 = max(box[2] for _, _, box in tiles)
        y1 = max(box[3] for _, _, box in tiles)
        kinds = sorted({kind for kind, _, _ in tiles})
        print(f"  {len(tiles)} tiles, {total} tracks over, within ({x0:.1f}, {y0:.1f}) - ({x1:.1f}, {y1:.1f}) um, "
              f"{', '.join(kinds)}")
        windows = {}
        for _, congestion, box in tiles:
            key = (int(box[0] // 100) * 100, int(box[1] // 100) * 100)
            windows[key] = windows.get(key, 0) + congestion
        for (x, y), over in sorted(windows.items(), key=lambda item: -item[1])[:5]:
            print(f"    {over:3d} over in the 100 um window at ({x}, {y}) um")


if __name__ == "__main__":
    main()
