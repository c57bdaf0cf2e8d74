# ==============================================================================
# congestion_map.py
# Global-route congestion map: the routing guides' track use by bin
# ==============================================================================
#
# Usage: congestion_map.py DEF GUIDES PNG [REPORT]
#
# Each guide box on a routing layer counts as one track along the layer's
# preferred direction over its length. A bin's use of a layer is the tracks
# so counted over the tracks that the bin holds after the global router's
# adjustment (ROUTE_ADJUSTMENT). The map shows, by bin, the highest use of
# the horizontal layers and of the vertical layers, whichever is higher,
# with the SRAM outlines over it. The report lists the ten fullest bins.

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) not in (4, 5):
    sys.exit("usage: congestion_map.py DEF GUIDES PNG [REPORT]")
def_file, guide_file, png_file = sys.argv[1:4]
report_file = sys.argv[4] if len(sys.argv) == 5 else None
adjustment = float(os.environ.get("ROUTE_ADJUSTMENT", "0.25"))
bin_um = float(os.environ.get("CONGESTION_BIN_UM", "2.28"))
width_px = int(os.environ.get("PICTURE_WIDTH", "700"))

# ASAP7 routing layers: preferred direction and pitch in um.
LAYERS = {
    "M2": ("H", 0.036), "M3": ("V", 0.036), "M4": ("H", 0.048),
    "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064),
}

# ------------------------------------------------------------------ DEF: die and SRAMs
text = open(def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
if not units or not die:
    sys.exit(f"congestion_map: no UNITS or DIEAREA in {def_file}")
dbu = int(units.group(1))
die_x1, die_y1 = int(die.group(3)) / dbu, int(die.group(4)) / dbu

macro_sizes = {"fakeram_256x64": None, "fakeregfile_128x64": None, "fakeram7_256x32": None}
platform = os.environ["PLATFORM_DIR"]
for name in macro_sizes:
    lef = open(f"{platform}/lef/{name}.lef").read()
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", lef)
    macro_sizes[name] = (float(size.group(1)), float(size.group(2)))
macros = []
for master, x, y, orient in re.findall(
        r"^\s*-\s+\S+\s+(fake\w+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text, re.M):
    width, height = macro_sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    macros.append((int(x) / dbu, int(y) / dbu, width, height))
if len(macros) != 7:
    sys.exit(f"congestion_map: found {len(macros)} SRAMs in {def_file}, expected 7")

# ------------------------------------------------------------------ guides
columns = int(die_x1 / bin_um) + 1
rows = int(die_y1 / bin_um) + 1
demand = {layer: collections.defaultdict(float) for layer in LAYERS}
boxes = 0
with open(guide_file) as guides:
    for line in guides:
        fields = line.split()
        if len(fields) != 5 or fields[4] not in LAYERS and fields[4] != "M1":
            if len(fields) == 5:
                sys.exit(f"congestion_map: unknown layer in {line.strip()}")
            continue
        layer = fields[4]
        if layer == "M1":
            continue
        x0, y0, x1, y1 = (int(value) / dbu for value in fields[:4])
        boxes += 1
        direction, _ = LAYERS[layer]
        # Along the preferred direction the box is a wire; across it, one track.
        if direction == "H":
            along0, along1, across = x0, x1, (y0 + y1) / 2
        else:
            along0, along1, across = y0, y1, (x0 + x1) / 2
        across_bin = int(across / bin_um)
        start = int(along0 / bin_um)
        end = int(max(along0, along1 - 1e-6) / bin_um)
        for step in range(start, end + 1):
            low = max(along0, step * bin_um)
            high = min(along1, (step + 1) * bin_um)
            length = max(high - low, 0.285)
            key = (step, across_bin) if direction == "H" else (across_bin, step)
            demand[layer][key] += length / bin_um
if boxes == 0:
    sys.exit(f"congestion_map: no guide boxes read from {guide_file}")

# ------------------------------------------------------------------ use by bin
capacity = {layer: bin_um / pitch * (1.0 - adjustment) for layer, (_, pitch) in LAYERS.items()}
use = {}
for column in range(columns):
    for row in range(rows):
        key = (column, row)
        horizontal = sum(demand[l][key] for l, (d, _) in LAYERS.items() if d == "H")
        horizontal /= sum(capacity[l] for l, (d, _) in LAYERS.items() if d == "H")
        vertical = sum(demand[l][key] for l, (d, _) in LAYERS.items() if d == "V")
        vertical /= sum(capacity[l] for l, (d, _) in LAYERS.items() if d == "V")
        use[key] = max(horizontal, vertical)

# ------------------------------------------------------------------ draw
STEPS = [(0.2, "#ffffff"), (0.4, "#d9ecf7"), (0.5, "#9ecae1"), (0.6, "#fee391"),
         (0.7, "#fdae6b"), (0.8, "#f16913"), (0.9, "#d94801"), (9.9, "#7f0000")]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
step_layers = [layout.layer(100 + index, 0) for index in range(len(STEPS))]
macro_layer = layout.layer(200, 0)
outline_layer = layout.layer(201, 0)
text_layer = layout.layer(202, 0)
for (column, row), value in use.items():
    index = next(i for i, (bound, _) in enumerate(STEPS) if value < bound)
    x0, y0 = column * bin_um, row * bin_um
    top.shapes(step_layers[index]).insert(
        db.DBox(x0, y0, min(x0 + bin_um, die_x1), min(y0 + bin_um, die_y1)))
for x, y, width, height in macros:
    top.shapes(macro_layer).insert(db.DBox(x, y, x + width, y + height))
top.shapes(outline_layer).insert(db.DBox(0, 0, die_x1, die_y1))
legend_y = -6.0
for index, (bound, _) in enumerate(STEPS):
    x = index * die_x1 / len(STEPS)
    top.shapes(step_layers[index]).insert(db.DBox(x, legend_y - 1.4, x + 3.0, legend_y + 1.4))
    top.shapes(outline_layer).insert(db.DBox(x, legend_y - 1.4, x + 3.0, legend_y + 1.4))
    label = f"<{bound:.0%}" if bound < 9 else f">={STEPS[index - 1][0]:.0%}"
    text = db.DText(label, x + 3.8, legend_y)
    text.halign = db.DText.HAlignLeft
    text.valign = db.DText.VAlignCenter
    text.size = 2.6
    text.font = 2
    top.shapes(text_layer).insert(text)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()

def show_layer(layer_index, fill, frame=None, width=0, hollow=False):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

for index, (_, colour) in enumerate(STEPS):
    show_layer(step_layers[index], colour)
show_layer(macro_layer, "#202020", "#202020", 2, hollow=True)
show_layer(outline_layer, "#202020", "#202020", 1, hollow=True)
show_layer(text_layer, "#000000")
view.max_hier()
frame = db.DBox(-3.0, legend_y - 4.0, die_x1 + 3.0, die_y1 + 3.0)
height_px = round(width_px * frame.height() / frame.width())
view.save_image_with_options(png_file, width_px, height_px, 0, 2, 0, frame, False)

# ------------------------------------------------------------------ report
fullest = sorted(use.items(), key=lambda item: -item[1])[:10]
lines = [f"# Guide track use by {bin_um} um bin, {boxes} guide boxes, adjustment {adjustment}",
         f"bins_over_90pct {sum(1 for value in use.values() if value >= 0.9)}",
         f"bins_over_100pct {sum(1 for value in use.values() if value >= 1.0)}"]
for (column, row), value in fullest:
    lines.append(f"bin at ({column * bin_um:6.1f}, {row * bin_um:6.1f}) um  {value:6.1%}")
if report_file:
    open(report_file, "w").write("\n".join(lines) + "\n")
print("\n".join(lines[:3]))
print(f"congestion_map: wrote {png_file}, {width_px} x {height_px} px")
