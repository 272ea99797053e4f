#!/usr/bin/env python3
# ============================================================================
# delayed_clock_root.py : delay cells between clk and the clock tree
# ============================================================================

# A hold repair that takes clk for a data net puts its delay cells here,
# ahead of every sink. The parasitics file is left as it was.

import re
import sys

CELL   = "sg13g2_dlygate4sd3_1"
STAGES = 6

path = sys.argv[1]
lines = open(path).read().split("\n")

# Clock pin location
pin_line = next(index for index, line in enumerate(lines) if line.startswith("    - clk + NET clk "))
x, y = next(re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line).groups()
            for line in lines[pin_line:pin_line + 8] if re.search(r"\+ (?:FIXED|PLACED) \(", line))

# Delay cells
names = [f"clock_root_delay_{stage}" for stage in range(STAGES)]
components = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
count = int(lines[components].split()[1])
lines[components] = f"COMPONENTS {count + STAGES} ;"
lines[components + 1:components + 1] = [f"    - {name} {CELL} + PLACED ( {x} {y} ) N ;" for name in names]

# Clock net split at the root
nets = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
clock = next(index for index in range(nets, len(lines)) if lines[index].startswith("    - clk ("))
end = clock + 1
while lines[end].startswith("      ( "):
    end += 1
connections = " ".join(line.strip() for line in lines[clock:end]).split(" + ")[0]
rest = " ".join(line.strip() for line in lines[clock:end])[len(connections):]
loads = re.findall(r"\( (?!PIN )\S+ \S+ \)", connections)
if not loads:
    sys.exit(f"{path}: clk drives no cell")
lines[clock:end] = [f"    - clk ( PIN clk ) ( {names[0]} A ){rest}"]

added = []
for stage in range(1, STAGES):
    added.append(f"    - clock_root_delay_net_{stage} ( {names[stage - 1]} X ) ( {names[stage]} A ) + USE CLOCK ;")
added.append(f"    - clock_root_delay_net_{STAGES} ( {names[-1]} X ) {' '.join(loads)} + USE CLOCK ;")
count = int(lines[nets].split()[1])
lines[nets] = f"NETS {count + len(added)} ;"
lines[nets + 1:nets + 1] = added

open(path, "w").write("\n".join(lines))
print(f"{path}: {STAGES} x {CELL} between clk and {len(loads)} loads")
