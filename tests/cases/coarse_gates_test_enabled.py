#!/usr/bin/env python3
# ============================================================================
# coarse_gates_test_enabled.py : coarse clock gates held open by SCE
# ============================================================================

# The test enable of every coarse clock gate is taken from a tie-high cell
# instead of scan_en, so the idle units keep their clocks in mission mode.

import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
TIE_CELL  = "sg13g2_tiehi"
TIE       = "coarse_gate_test_enable_tie"
NET       = "coarse_gate_test_enable"

path = sys.argv[1]
lines = open(path).read().split("\n")

# Coarse gates, the wrappers' u_cell instances
components = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
gates = []
location = None
for index in range(components + 1, len(lines)):
    line = lines[index]
    if line.startswith("END COMPONENTS"):
        break
    words = line.split()
    if len(words) > 2 and words[2] == GATE_CELL and words[1].endswith(".u_cell"):
        gates.append(words[1])
        location = location or re.search(r"\( (-?\d+) (-?\d+) \)", line).groups()
if not gates:
    sys.exit(f"{path}: no coarse clock gate")

count = int(lines[components].split()[1])
lines[components] = f"COMPONENTS {count + 1} ;"
lines.insert(components + 1, f"    - {TIE} {TIE_CELL} + PLACED ( {location[0]} {location[1]} ) N ;")

# Test enables moved from the scan_en tree to the tie
pins = [f"( {gate} SCE )" for gate in gates]
nets = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
moved = 0
for index in range(nets + 1, len(lines)):
    line = lines[index]
    if line.startswith("END NETS"):
        break
    if "SCE )" in line:
        for pin in pins:
            if pin in line:
                line = line.replace(f" {pin}", "")
                moved += 1
        lines[index] = line
if moved != len(gates):
    sys.exit(f"{path}: {moved} of {len(gates)} test enables found")

count = int(lines[nets].split()[1])
lines[nets] = f"NETS {count + 1} ;"
lines.insert(nets + 1, f"    - {NET} ( {TIE} L_HI ) {' '.join(pins)} + USE SIGNAL ;")

open(path, "w").write("\n".join(lines))
print(f"{path}: test enable of {len(gates)} coarse clock gates tied high")
