# ============================================================================
# picture.py : floorplan picture with placement density
# ============================================================================

import os
import re
import sys

import pya


def fail(message):
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)


# Inputs come as KLayout script variables (-rd name=value).
def_file = globals()["def_file"]
image_file = globals()["image_file"]
bin_size = float(globals().get("bin_size", "40"))
width = int(globals().get("width", "1500"))
highlight_file = globals().get("highlight", "")

lef_files = [os.environ["STDCELL_LEF"]] + os.environ["SRAM_LEFS"].split()

# ----------------------------------------------------------------------------
# Cell sizes
# ----------------------------------------------------------------------------

sizes = {}
blocks = set()
for path in lef_files:
    with open(path) as lef:
        text = lef.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS\s+BLOCK", body):
            blocks.add(name)

# ----------------------------------------------------------------------------
# DEF outline, components and pins
# ----------------------------------------------------------------------------

with open(def_file) as handle:
    text = handle.read()

dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / dbu for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
placed = re.findall(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M)
if not placed:
    fail(f"picture: no placed components in {def_file}")

# Fill, decap and antenna cells carry no logic and stay out of the density.
spare = re.compile(r"sg13g2_(fill|decap|antennanp)")
macros = []
cells = []
for name, master, x, y, orient in placed:
    if master not in sizes:
        fail(f"picture: no LEF size for {master}")
    w, h = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        w, h = h, w
    box = (float(x) / dbu, float(y) / dbu, w, h)
    if master in blocks:
        macros.append((name, box))
    elif not spare.match(master):
        cells.append(box)

pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
pins = []
for block in pins_text.split(";\n"):
    name = re.search(r"^\s*- (\S+)", block, re.M)
    where = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    if name and where and "+ USE SIGNAL" in block:
        pins.append((name.group(1), float(where.group(1)) / dbu, float(where.group(2)) / dbu))
if not pins:
    fail(f"picture: no signal pins in {def_file}")

# ----------------------------------------------------------------------------
# Density by bin
# ----------------------------------------------------------------------------

columns = int((die[2] - die[0]) / bin_size) + 1
rows = int((die[3] - die[1]) / bin_size) + 1
area = [[0.0] * columns for _ in range(rows)]
for x, y, w, h in cells:
    column = min(int((x + w / 2 - die[0]) / bin_size), columns - 1)
    row = min(int((y + h / 2 - die[1]) / bin_size), rows - 1)
    area[row][column] += w * h

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")

def micron_box(x0, y0, x1, y1):
    return pya.Box(int(x0 / layout.dbu), int(y0 / layout.dbu), int(x1 / layout.dbu), int(y1 / layout.dbu))

# Five density bands, light to dark
bands = [(0.4, "#f2f0f7"), (0.55, "#cbc9e2"), (0.7, "#9e9ac8"), (0.85, "#756bb1"), (9.9, "#54278f")]
band_layers = [layout.layer(100 + index, 0) for index in range(len(bands))]
for row in range(rows):
    for column in range(columns):
        density = area[row][column] / (bin_size * bin_size)
        if density <= 0.02:
            continue
        index = next(i for i, (limit, _) in enumerate(bands) if density < limit)
        x0 = die[0] + column * bin_size
        y0 = die[1] + row * bin_size
        top.shapes(band_layers[index]).insert(micron_box(x0, y0, x0 + bin_size, y0 + bin_size))

outline_layer = layout.layer(1, 0)
top.shapes(outline_layer).insert(micron_box(*die))

macro_layer = layout.layer(2, 0)
label_layer = layout.layer(3, 0)
for name, (x, y, w, h) in macros:
    top.shapes(macro_layer).insert(micron_box(x, y, x + w, y + h))
    grid = re.search(r"g_copy\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]", name)
    gain = re.search(r"u_gain_memory(\d)", name)
    if grid:
        short = f"grid copy {'AB'[int(grid.group(1))]}, bank {grid.group(2)}"
    elif gain:
        short = f"gain memory {gain.group(1)}"
    else:
        short = "control-point list"
    top.shapes(label_layer).insert(pya.Text(short, pya.Trans(int((x + 10) / layout.dbu), int((y + h / 2 - 15) / layout.dbu))))

# Pins by group, drawn as marks across the die edge
groups = [("west_", "#1b9e77", "west stream pins"), ("east_", "#d95f02", "east stream pins"),
          ("clk", "#e7298a", "clk pin"), ("", "#666666", "rst_n and scan pins")]
pin_layers = [layout.layer(200 + index, 0) for index in range(len(groups))]
mark = 12.0
for name, x, y in pins:
    index = next(i for i, (prefix, _, _) in enumerate(groups) if name.startswith(prefix))
    top.shapes(pin_layers[index]).insert(micron_box(x - mark, y - mark, x + mark, y + mark))

# Wires of the nets named in the highlight file, drawn over the density
wire_layer = layout.layer(300, 0)
wire_count = 0
if highlight_file:
    names = set()
    with open(highlight_file) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                names.add(re.sub(r"(?<!\\)([\[\]])", r"\\\1", line.split()[0]))
    nets_text = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for block in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets_text, re.M | re.S):
        if block.group(1) not in names:
            continue
        wire_count += 1
        for layer_name, points in re.findall(r"(?:ROUTED|NEW) (Metal[1-3]) ((?:\( [-\d*]+ [-\d*]+ \) ?)+)", block.group(2)):
            corners = []
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+) \)", points):
                x = corners[-1][0] if x == "*" else float(x) / dbu
                y = corners[-1][1] if y == "*" else float(y) / dbu
                corners.append((x, y))
            for (x0, y0), (x1, y1) in zip(corners, corners[1:]):
                top.shapes(wire_layer).insert(micron_box(min(x0, x1) - 3, min(y0, y1) - 3, max(x0, x1) + 3, max(y0, y1) + 3))
    if not wire_count:
        fail(f"picture: none of the nets of {highlight_file} is in {def_file}")

# Legends below the die, density bands and then pin groups
legend_y = die[1] - 160
for index, (limit, _) in enumerate(bands):
    x0 = die[0] + index * 300
    top.shapes(band_layers[index]).insert(micron_box(x0, legend_y, x0 + 60, legend_y + 60))
    low = 0 if index == 0 else int(bands[index - 1][0] * 100)
    text = f"{low}% and over" if limit > 1 else f"{low} to {int(limit * 100)}%"
    top.shapes(label_layer).insert(pya.Text(text, pya.Trans(int((x0 + 80) / layout.dbu), int((legend_y + 15) / layout.dbu))))

legend_y = die[1] - 280
for index, (_, _, text) in enumerate(groups):
    x0 = die[0] + index * 450
    top.shapes(pin_layers[index]).insert(micron_box(x0, legend_y, x0 + 60, legend_y + 60))
    top.shapes(label_layer).insert(pya.Text(text, pya.Trans(int((x0 + 80) / layout.dbu), int((legend_y + 15) / layout.dbu))))
if wire_count:
    x0 = die[0] + len(groups) * 450
    top.shapes(wire_layer).insert(micron_box(x0, legend_y, x0 + 60, legend_y + 60))
    top.shapes(label_layer).insert(pya.Text("wires of the change", pya.Trans(int((x0 + 80) / layout.dbu), int((legend_y + 15) / layout.dbu))))
top.shapes(label_layer).insert(pya.Text(f"cell area per {bin_size:.0f} um bin, fill and decap left out",
                                        pya.Trans(int((die[0] + 1550) / layout.dbu), int((die[1] - 145) / layout.dbu))))

# ----------------------------------------------------------------------------
# Rendering
# ----------------------------------------------------------------------------

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "40")
view.set_config("text-color", "#000000")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"

colors = {1: ("#000000", -1), 2: ("#8c8c8c", 0), 3: ("#000000", -1), 300: ("#e6ab02", 0)}
for number, (_, color) in enumerate(bands):
    colors[100 + number] = (color, 0)
for number, (_, color, _) in enumerate(groups):
    colors[200 + number] = (color, 0)

for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    color, pattern = colors[info.layer]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = pya.Color(color).to_argb() if hasattr(pya, "Color") else int(color[1:], 16)
    properties.frame_color = properties.fill_color
    properties.dither_pattern = pattern if pattern >= 0 else 1
    properties.width = 2 if info.layer == 1 else 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
height = int(width * (die[3] - die[1] + 360) / (die[2] - die[0] + 80))
view.save_image(image_file, width, height)

print(f"picture: {len(cells)} cells in {columns} x {rows} bins of {bin_size:.0f} um, "
      f"{len(macros)} macros, {len(pins)} pins, {wire_count} highlighted nets > {image_file}")
