#!/usr/bin/env python3
# ============================================================================
# spare_loaded_output.py : a spare NAND2 output driving a design pin
# ============================================================================

# The first design cell input A on a signal net of three or more pins is
# moved onto a new net from the Y output of one spare NAND2, as a change
# that used the gate and left its own driver in place would do.

import re
import sys

SPARE = "spare_40_nand2_a"
NET   = f"{SPARE}_loaded"

path = sys.argv[1]
lines = open(path).read().split("\n")

if any(f"( {SPARE} Y )" in line for line in lines):
    sys.exit(f"{path}: {SPARE} Y is already connected")
if not any(line.startswith(f"    - {SPARE} ") for line in lines):
    sys.exit(f"{path}: no {SPARE}")

# Design pin to move, with the header lines of its net
nets = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
found = None
index = nets + 1
while found is None and not lines[index].startswith("END NETS"):
    end = index + 1
    while not lines[end].startswith("    - ") and not lines[end].startswith("END NETS"):
        end += 1
    header = [i for i in range(index, end) if i == index or lines[i].lstrip().startswith("(")]
    text = " ".join(lines[i] for i in header).split(" + ")[0]
    pins = re.findall(r"\( (\S+) (\S+) \)", text)
    if "+ USE SIGNAL" in " ".join(lines[i] for i in header) and len(pins) >= 3:
        for instance, pin in pins:
            if pin == "A" and instance != "PIN" and not instance.startswith("spare_"):
                found = (header, instance)
                break
    index = end
if found is None:
    sys.exit(f"{path}: no design input A on a signal net of three pins")
header, instance = found

connection = f"( {instance} A )"
line = next(i for i in header if connection in lines[i])
lines[line] = lines[line].replace(f" {connection}", "", 1)

count = int(lines[nets].split()[1])
lines[nets] = f"NETS {count + 1} ;"
lines.insert(nets + 1, f"    - {NET} ( {SPARE} Y ) {connection} + USE SIGNAL ;")

open(path, "w").write("\n".join(lines))
print(f"{path}: {SPARE} Y drives {instance} A")
