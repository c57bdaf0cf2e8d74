# ==============================================================================
# picture.py
# Picture of units, SRAMs and pin sides
# ==============================================================================

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
width_px = int(os.environ.get("PICTURE_WIDTH", "800"))
# PICTURE_SCALE in pixels per um sets the width from the frame instead, so
# that two pictures share a scale; PICTURE_TITLE is written over the die.
scale_px = float(os.environ.get("PICTURE_SCALE", "0"))
title = os.environ.get("PICTURE_TITLE", "")
with_spares = os.environ.get("PICTURE_SPARES", "") == "1"
SPARE_COLOUR = "#000000"

# ------------------------------------------------------------------ units
# Colours go by instance name prefix, the more specific prefix first.
UNITS = [
    ("u_accumulator",      "u_accumulator", "#d62728"),
    ("u_staging",          "u_staging",     "#1f77b4"),
    ("g_lane[0]",          "g_lane[0]",     "#ff7f0e"),
    ("g_lane[1]",          "g_lane[1]",     "#e8c21a"),
    ("u_issue_queue",      "u_issue_queue", "#2ca02c"),
    ("u_scanner.u_layout", "u_layout",      "#e377c2"),
    ("u_scanner",          "u_scanner",     "#9467bd"),
    ("u_regport",          "u_regport",     "#8c564b"),
    ("u_recon",            "u_recon",       "#17becf"),
]
OTHER = len(UNITS)
OTHER_LABEL = "clock tree, resets, scan"
OTHER_COLOUR = "#a0a0a0"
SKIPPED = re.compile(r"FILLER|TAPCELL|DECAP")
UNNAMED = re.compile(r"_|(hold|rebuffer|remap|input|output|split|wire)\d")

# Pin groups by port name prefix
PIN_GROUPS = [
    ("sv0_", "sv0"), ("sv1_", "sv1"), ("rc_", "rc"), ("rq_", "rq"),
    ("bu_", "bu"), ("rp_", "rp"),
    ("core_", "clk, rst\nscan, test"), ("cfg_", "clk, rst\nscan, test"),
    ("scan_", "clk, rst\nscan, test"), ("test_", "clk, rst\nscan, test"),
]

# Font 2 is KLayout's sans-serif vector font, since the default bitmap font
# can neither scale nor turn.
FONT = 2
TEXT_HEIGHT = 2.8

# ------------------------------------------------------------------ cell sizes and pins
lef_files = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lef_files += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x32")]
sizes = {}
outputs = collections.defaultdict(set)
sequential = set()
for lef_file in lef_files:
    macro = pin = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                if macro.startswith("fake"):
                    sequential.add(macro)
            elif words[0] == "SIZE" and macro and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "USE" and pin and words[1] == "CLOCK":
                sequential.add(macro)

# ------------------------------------------------------------------ read DEF
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
pin_place = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")

def unescape(name):
    return name.replace("\\", "")

dbu_per_um = 1000
die = None
cells = {}
masters = {}
pins = []
nets = []
section = None
net_open = False
with open(def_file) as layout_def:
    for line in layout_def:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu_per_um = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS":
            match = component.match(line)
            if not match or SKIPPED.match(match.group(2)):
                continue
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            name = unescape(name)
            cells[name] = (int(x), int(y), int(x) + round(width * dbu_per_um), int(y) + round(height * dbu_per_um))
            masters[name] = master
        elif section == "PINS":
            if words[0] == "-":
                pins.append([words[1], None])
            match = pin_place.search(line)
            if match and pins and pins[-1][1] is None:
                pins[-1][1] = (int(match.group(1)), int(match.group(2)))
        elif section == "NETS":
            if words[0] == "-":
                nets.append((words[1], []))
                net_open = True
            elif words[0] in ("+", ";", "NEW"):
                net_open = False
            if net_open:
                head = line.split(" + ")[0]
                nets[-1][1].extend((unescape(inst), pin) for inst, pin in connection.findall(head))
                if " + " in line or line.rstrip().endswith(";"):
                    net_open = False

macros = sorted(name for name, master in masters.items() if master.startswith("fake"))
if die is None or not cells or not nets or not macros or not pins:
    sys.exit(f"picture: no die, cells, nets, SRAMs or pins read from {def_file}")

# ------------------------------------------------------------------ units of cells
def unit_of_name(name):
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix + "."):
            return index
    return None

unit = {}
for name in cells:
    index = unit_of_name(name)
    if index is not None:
        unit[name] = index
    elif not UNNAMED.match(name):
        unit[name] = OTHER

# Synthesis flattened the logic, so an unnamed cell takes the unit of the
# registers that it feeds, found backwards from every register level by
# level, by majority. Cells that feed no register take the unit of their
# nearest neighbours instead. Clock nets are left out.
drivers = collections.defaultdict(list)
neighbours = collections.defaultdict(list)
for net_name, members in nets:
    if net_name.startswith("clknet"):
        continue
    sources = [inst for inst, pin in members if inst in masters and pin in outputs[masters[inst]]]
    sinks = [inst for inst, pin in members if inst in masters and pin not in outputs[masters[inst]]]
    for sink in sinks:
        drivers[sink].extend(sources)
    if len(members) <= 24:
        for inst, _ in members:
            neighbours[inst].append(members)

def spread(frontier, reach):
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in reach(name):
                if other not in unit and masters[other] not in sequential:
                    votes[other][unit[name]] += 1
        for name, count in votes.items():
            unit[name] = count.most_common(1)[0][0]
        frontier = list(votes)

spread([name for name in unit if masters[name] in sequential and unit[name] != OTHER], lambda name: drivers[name])
spread([name for name in unit if unit[name] != OTHER],
       lambda name: [inst for members in neighbours[name] for inst, _ in members if inst in masters])
for name in cells:
    unit.setdefault(name, OTHER)

counts = collections.Counter(unit[name] for name in cells if name not in macros)
for index, (_, label, _) in enumerate(UNITS + [(None, "other", None)]):
    print(f"picture: {label:14s} {counts[index]:6d} cells")

# ------------------------------------------------------------------ layout to draw
layout = db.Layout()
layout.dbu = 1.0 / dbu_per_um
top = layout.create_cell("picture")
unit_layers = [layout.layer(index + 1, 0) for index in range(len(UNITS) + 1)]
spare_layer = layout.layer(23, 0)
macro_layer = layout.layer(20, 0)
outline_layer = layout.layer(21, 0)
text_layer = layout.layer(22, 0)

# Cells are grown a little so that a unit reads as one area at this scale.
grow = round(0.12 * dbu_per_um)
for name, box in cells.items():
    if with_spares and name.startswith("spare_"):
        continue
    if name not in macros:
        top.shapes(unit_layers[unit[name]]).insert(db.Box(*box).enlarged(grow, grow))

# Spare cells are drawn over the units, each grown to a visible mark.
spare_count = 0
if with_spares:
    spare_grow = round(0.5 * dbu_per_um)
    for name, box in cells.items():
        if name.startswith("spare_"):
            top.shapes(spare_layer).insert(db.Box(*box).enlarged(spare_grow, spare_grow))
            spare_count += 1
    if spare_count == 0:
        sys.exit(f"picture: no spare cell in {def_file}")
    print(f"picture: {'spare cells':14s} {spare_count:6d} cells")

def place_text(text, x_um, y_um, height=TEXT_HEIGHT, rotate=False, halign=db.DText.HAlignLeft):
    label = db.DText(text, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, x_um, y_um))
    label.size = height
    label.font = FONT
    label.halign = halign
    label.valign = db.DText.VAlignCenter
    top.shapes(text_layer).insert(label)

# SRAMs, labelled along their long side with the instance path, split
# into the lines that give the largest text
for name in macros:
    box = db.Box(*cells[name])
    top.shapes(macro_layer).insert(box)
    parts = name.removesuffix(".u_macro").split(".")
    choices = [[".".join(parts)], [".".join(parts[:-1]), parts[-1]], parts]
    across = box.width() * layout.dbu - 0.4
    along = box.height() * layout.dbu - 2.0

    def fitted(lines):
        return min(2.6, across / (1.3 * len(lines)), min(along / (0.85 * len(text)) for text in lines))

    lines = max((choice for choice in choices if all(choice)), key=fitted)
    height = fitted(lines)
    centre = box.center().to_dtype(layout.dbu)
    for number, text in enumerate(lines):
        offset = ((len(lines) - 1) / 2 - number) * 1.3 * height
        place_text(text, centre.x - offset, centre.y, height, rotate=True, halign=db.DText.HAlignCenter)

# ------------------------------------------------------------------ die and pins
die_box = db.DBox(*(value / dbu_per_um for value in die))
top.shapes(outline_layer).insert(db.DBox(die_box.left, die_box.bottom, die_box.right, die_box.top))
tick = 1.6
spans = {}
for pin_name, place in pins:
    group = next((label for prefix, label in PIN_GROUPS if pin_name.startswith(prefix)), None)
    if group is None or place is None:
        continue
    x, y = place[0] / dbu_per_um, place[1] / dbu_per_um
    side = min((x - die_box.left, "west"), (die_box.right - x, "east"),
               (y - die_box.bottom, "south"), (die_box.top - y, "north"))[1]
    if side == "west":
        box = db.DBox(die_box.left - tick, y - 0.06, die_box.left, y + 0.06)
    elif side == "east":
        box = db.DBox(die_box.right, y - 0.06, die_box.right + tick, y + 0.06)
    elif side == "south":
        box = db.DBox(x - 0.06, die_box.bottom - tick, x + 0.06, die_box.bottom)
    else:
        box = db.DBox(x - 0.06, die_box.top, x + 0.06, die_box.top + tick)
    top.shapes(outline_layer).insert(box)
    along = x if side in ("south", "north") else y
    low, high, _ = spans.get(group, (along, along, side))
    spans[group] = (min(low, along), max(high, along), side)

for group, (low, high, side) in spans.items():
    middle = (low + high) / 2
    if side == "south":
        place_text(group, middle, die_box.bottom - tick - 2.2, halign=db.DText.HAlignCenter)
    elif side == "north":
        place_text(group, middle, die_box.top + tick + 2.2, halign=db.DText.HAlignCenter)
    elif side == "west":
        place_text(group, die_box.left - tick - 1.0, middle, 2.4, halign=db.DText.HAlignRight)
    else:
        place_text(group, die_box.right + tick + 1.0, middle)

# ------------------------------------------------------------------ legend
legend = [(label, unit_layers[number]) for number, (_, label, _) in enumerate(UNITS)]
if with_spares:
    legend.append(("spare cells", spare_layer))
legend.append((OTHER_LABEL, unit_layers[OTHER]))
columns = 3 if with_spares else 4
column_width = die_box.width() / columns
legend_top = die_box.bottom - tick - 7.5
for number, (label, layer) in enumerate(legend):
    row, column = divmod(number, columns)
    x = die_box.left + column * column_width
    y = legend_top - row * 4.6
    top.shapes(layer).insert(db.DBox(x, y - 1.4, x + 2.8, y + 1.4))
    place_text(label, x + 4.0, y)
if title:
    # Beside another picture the die's size takes a row of its own.
    y -= 4.6
    place_text(f"die {die_box.width():.1f} x {die_box.height():.1f} um", die_box.left, y)
else:
    place_text(f"die {die_box.width():.1f} x {die_box.height():.1f} um", die_box.right, y, halign=db.DText.HAlignRight)
legend_bottom = y - 2.5

# ------------------------------------------------------------------ draw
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

for index, layer_index in enumerate(unit_layers):
    show_layer(layer_index, UNITS[index][2] if index < len(UNITS) else OTHER_COLOUR)
show_layer(macro_layer, "#dcdcdc", "#202020", 1)
show_layer(spare_layer, SPARE_COLOUR)
show_layer(outline_layer, "#202020", "#202020", 1, hollow=True)
show_layer(text_layer, "#000000")

title_room = 0.0
if title:
    title_room = 6.0
    place_text(title, die_box.left, die_box.top + tick + 7.0)
view.max_hier()
frame = db.DBox(die_box.left - 23.0, legend_bottom - 1.5, die_box.right + 7.0, die_box.top + tick + 5.0 + title_room)
if scale_px > 0:
    width_px = round(scale_px * frame.width())
height_px = round(width_px * frame.height() / frame.width())
view.save_image_with_options(png_file, width_px, height_px, 0, 2, 0, frame, False)
print(f"picture: wrote {png_file}, {width_px} x {height_px} px")
