#!/usr/bin/env python3
# ============================================================================
# unstitched_scan_flop.py : one scan flop left holding its own output
# ============================================================================

# The scan swap ties each scan input to the flop's own output, and the
# stitching replaces that loop. Here one flop in the middle of a chain keeps
# the loop, as it would if the stitching skipped it, so the chain is cut.

import re
import sys

CHAIN = 9

layout, chains = sys.argv[1], sys.argv[2]

flops = next(line.split()[2:] for line in open(chains) if line.split()[:1] == [str(CHAIN)])
flop = re.sub(r"([\[\]])", r"\\\1", flops[len(flops) // 2])
scan_input = f"( {flop} SCD )"
output = f"( {flop} Q )"

lines = open(layout).read().split("\n")
nets = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
found = {}
for index in range(nets, len(lines)):
    line = lines[index]
    if line.startswith("    - "):
        start = index
    if scan_input in line:
        found["scan_input"] = index
    if output in line:
        found["output"] = start
    if len(found) == 2 or line.startswith("END NETS"):
        break
if len(found) != 2:
    sys.exit(f"{layout}: no nets for {flop}")

lines[found["scan_input"]] = lines[found["scan_input"]].replace(f" {scan_input}", "")
name = lines[found["output"]].split()[1]
lines[found["output"]] = lines[found["output"]].replace(f"- {name} ", f"- {name} {scan_input} ", 1)

open(layout, "w").write("\n".join(lines))
print(f"{layout}: {flop} of chain {CHAIN} shifts its own output")
