#!/usr/bin/env python3
# ============================================================================
# used_spare_tied.py : one input of a used spare back on a tie net
# ============================================================================

# The input leaves the change's net for the tie net of its group with the
# fewest pins, as a change that lost one connection would leave it. The
# net that it leaves keeps its other loads.

import re
import sys

GROUP  = 95
SPARE  = f"spare_{GROUP}_aoi21"
PIN    = "A1"

path = sys.argv[1]
lines = open(path).read().split("\n")
connection = f"( {SPARE} {PIN} )"


def statements(start, end):
    """Net statements as (name, header line indexes)"""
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
        yield lines[index].split()[1], header
        index = stop


def connections(header):
    return re.findall(r"\( (\S+) (\S+) \)", " ".join(lines[i] for i in header).split(" + ")[0])


start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))

current = None
ties = []
for name, header in statements(start, end):
    pins = connections(header)
    if (SPARE, PIN) in pins:
        current = (name, header)
    if re.fullmatch(rf"spare_{GROUP}_low_\d+", name):
        ties.append((len(pins), name, header))
if current is None:
    sys.exit(f"{path}: {SPARE} {PIN} is on no net")
if current[0] in {name for _, name, _ in ties}:
    sys.exit(f"{path}: {SPARE} {PIN} is on the tie net {current[0]} already")
if not ties:
    sys.exit(f"{path}: group {GROUP} has no tie nets")
count, tie, header = min(ties)

line = next(i for i in current[1] if connection in lines[i])
lines[line] = lines[line].replace(f" {connection}", "", 1)
lines[header[0]] = lines[header[0]].replace(f"- {tie} ", f"- {tie} {connection} ", 1)

open(path, "w").write("\n".join(lines))
print(f"{path}: {SPARE} {PIN} moved from {current[0]} to {tie}")
