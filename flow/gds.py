# ============================================================================
# gds.py : GDS of the routed block with the kit's cell layouts
# ============================================================================

import os
import re
import sys

import pya

# Inputs come as KLayout script variables (-rd name=value).
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]
top = globals()["top"]

platform = os.path.dirname(os.environ["TECH_LEF"].rstrip("/"))
lef_files = [os.environ["TECH_LEF"], os.environ["STDCELL_LEF"]] + os.environ["SRAM_LEFS"].split()
cell_gds_files = [os.environ["STDCELL_GDS"]] + os.environ["SRAM_GDS"].split()

# ----------------------------------------------------------------------------
# Read the DEF
# ----------------------------------------------------------------------------

# The kit's technology file gives the layer map and the pin and label
# datatypes. Its LEF paths would count from the DEF's folder, so the LEF files
# are named here with their full paths.
technology = pya.Technology()
technology.load(os.path.join(os.path.dirname(platform), "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.map_file = os.path.abspath(os.environ["LAYER_MAP"])
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(top):
    sys.exit(f"gds: {def_file} has no cell {top}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The cells that LEF describes are emptied and filled again from the kit's
# GDS; via cells stay as the DEF made them.
lef_cells = set()
for path in lef_files[1:]:
    with open(path) as lef:
        lef_cells.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

used = set()
for cell in layout.cell(top).each_child_cell():
    used.add(layout.cell(cell).name)
for cell in layout.each_cell():
    if cell.name in lef_cells:
        cell.clear()

for path in cell_gds_files:
    layout.read(path)

empty = sorted(name for name in used & lef_cells if layout.cell(name).is_empty())
if empty:
    sys.exit("gds: no layout for " + ", ".join(empty))
missing = sorted(used - lef_cells - {cell.name for cell in layout.each_cell() if not cell.is_empty()})
missing = [name for name in missing if not name.startswith("VIA")]
if missing:
    sys.exit("gds: cells without layout: " + ", ".join(missing))

# ----------------------------------------------------------------------------
# Write the block alone
# ----------------------------------------------------------------------------

block = pya.Layout()
block.dbu = layout.dbu
block_top = block.create_cell(top)
block_top.copy_tree(layout.cell(top))
if len(list(block.each_top_cell())) != 1:
    sys.exit("gds: more than one top cell")

block.write(gds_file)
print(f"gds: wrote {gds_file} with {block.cells()} cells, top {top}")
