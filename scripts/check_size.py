#!/usr/bin/env python3
# ============================================================================
# check_size.py : synthesized cell count against the planned size
# ============================================================================

import re
import sys

# Planned size of the requirements, and the allowed multiple
PLANNED_CELLS = 105000
ALLOWED_RATIO = 1.5

netlist = sys.argv[1]
limit = int(sys.argv[2]) if len(sys.argv) > 2 else int(PLANNED_CELLS * ALLOWED_RATIO)

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
counts = {}
in_module = False
with open(netlist) as handle:
    for line in handle:
        if line.startswith("module "):
            in_module = True
            continue
        if line.startswith("endmodule"):
            in_module = False
            continue
        match = instance.match(line)
        if in_module and match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1

total = sum(counts.values())
if total == 0:
    print(f"FAIL no cell instance read from {netlist}")
    sys.exit(1)

# Buffers and ties aside
aside = sum(n for cell, n in counts.items() if re.match(r"sg13g2_(buf|tie)", cell))
logic = total - aside
print(f"cells {total}, buffers and ties {aside}, logic cells {logic}, limit {limit}")
if logic > limit:
    print(f"FAIL {logic} logic cells exceed {limit}")
    sys.exit(1)
print("PASS size")
