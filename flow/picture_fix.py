# ==============================================================================
# picture_fix.py
# Picture of the spare group 28 metal fix
# ==============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, nets_file, png_file = sys.argv[1:4]
platform = os.environ["PLATFORM_DIR"]
width_px = int(os.environ.get("PICTURE_WIDTH", "1200"))

# ------------------------------------------------------------------ group 28
GROUP_PREFIX = "spare_28_"
ARMED = "u_regport.armed$_DFF_P_"
TAKEN = ["spare_28_flop0", "spare_28_flop1", "spare_28_inv0", "spare_28_inv1",
         "spare_28_nor0", "spare_28_aoi", "spare_28_oai"]
TITLE = "group 28, release 3.1 fix"
SKIPPED = re.compile(r"FILLER|TAPCELL|DECAP")

# ------------------------------------------------------------------ look
METALS = {
    "M1": "#00a5a5",
    "M2": "#1f4fd0",
    "M3": "#d62728",
    "M4": "#2ca02c",
    "M5": "#9467bd",
    "M6": "#8c564b",
    "M7": "#e377c2",
}
CELL_COLOUR   = "#d4d4d4"
MACRO_COLOUR  = "#a8a8a8"
OUTLINE       = "#9a9a9a"
TAKEN_COLOUR  = "#ffc61a"
TAKEN_FRAME   = "#e07b00"
SPARE_COLOUR  = "#8fd68f"
SPARE_FRAME   = "#3f9f3f"
VIA_COLOUR    = "#303030"
LEADER_COLOUR = "#505050"
MARK_COLOUR   = "#ff0000"
FRAME_COLOUR  = "#202020"

# Font 2 is KLayout's sans-serif vector font, since the default bitmap font
# can neither scale nor turn.
FONT = 2
TEXT_HEIGHT = 5.4

# Close view sizes in um. The view is the window magnified onto the right of
# the die, so both panels are drawn in one layout and one image.
WINDOW_WIDTH  = 20.0
WINDOW_HEIGHT = 11.0
PANEL_WIDTH   = 400.0
PANEL_GAP     = 20.0

# Wires and vias are drawn at a fixed size on screen (in um of the close
# view), because the real 18 nm metal would be under one pixel.
WIRE_WIDTH = 1.1
VIA_SIZE   = 1.8

# ------------------------------------------------------------------ rerouted nets
wanted = []
with open(nets_file) as listing:
    for line in listing:
        words = line.split()
        if not words:
            continue
        if line.rstrip().endswith("(removed)"):
            print(f"picture_fix: {words[0]} skipped, removed")
            continue
        if len(words) != 1:
            sys.exit(f"picture_fix: cannot read line '{line.strip()}' in {nets_file}")
        if words[0] not in wanted:
            wanted.append(words[0])
if not wanted:
    sys.exit(f"picture_fix: no net listed in {nets_file}")

# ------------------------------------------------------------------ cell sizes
lef_files = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lef_files += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x32")]
sizes = {}
for lef_file in lef_files:
    macro = None
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))

# ------------------------------------------------------------------ read DEF
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

def unescape(name):
    return name.replace("\\", "")

dbu_per_um = 1000
die = None
cells = {}
masters = {}
net_words = {}
section = None
current = None
with open(def_file) as layout_def:
    for line in layout_def:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu_per_um = int(words[3])
        elif words[0] == "DIEAREA":
            die = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS":
            match = component.match(line)
            if not match or SKIPPED.match(match.group(2)):
                continue
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                sys.exit(f"picture_fix: no size for {master} in the LEFs")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            name = unescape(name)
            cells[name] = db.Box(int(x), int(y), int(x) + round(width * dbu_per_um), int(y) + round(height * dbu_per_um))
            masters[name] = master
        elif section == "NETS":
            if words[0] == "-":
                current = unescape(words[1])
                if current not in wanted:
                    current = None
                else:
                    net_words[current] = []
            if current:
                net_words[current].extend(words)
                if words[-1] == ";":
                    current = None

macros = sorted(name for name, master in masters.items() if master.startswith("fake"))
if die is None or not cells or not macros:
    sys.exit(f"picture_fix: no die, cells or SRAMs read from {def_file}")
missing = [name for name in wanted if name not in net_words]
if missing:
    sys.exit(f"picture_fix: {len(missing)} listed nets not in {def_file}: {' '.join(missing)}")

# ------------------------------------------------------------------ group cells
spares = sorted(name for name in cells if name.startswith(GROUP_PREFIX))
if not spares:
    sys.exit(f"picture_fix: no {GROUP_PREFIX}* cell in {def_file}")
absent = [name for name in TAKEN + [ARMED] if name not in cells]
if absent:
    sys.exit(f"picture_fix: not placed in {def_file}: {' '.join(absent)}")
print(f"picture_fix: {len(spares)} {GROUP_PREFIX}* cells, {len(TAKEN)} taken")

# ------------------------------------------------------------------ routing
# Route statements are split at NEW. In a statement, * repeats the
# coordinate before, a RECT patch is relative to the point before it, and a
# via name ends it.
wires = {metal: [] for metal in METALS}
vias = []

def read_point(tokens, at, last):
    end = tokens.index(")", at)
    values = tokens[at + 1:end]
    if len(values) not in (2, 3):
        raise ValueError("bad point")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), end + 1

def read_statement(net, tokens):
    metal = tokens[0]
    if metal not in METALS:
        sys.exit(f"picture_fix: net {net} is routed on {metal}, which has no colour")
    points = []
    at = 1
    while at < len(tokens):
        token = tokens[at]
        if token == "(":
            point, at = read_point(tokens, at, points[-1] if points else None)
            points.append(point)
        elif token == "RECT" and points and tokens[at + 1] == "(":
            end = tokens.index(")", at + 1)
            low_x, low_y, high_x, high_y = (int(value) for value in tokens[at + 2:end])
            x, y = points[-1]
            wires[metal].append(db.Box(x + low_x, y + low_y, x + high_x, y + high_y))
            at = end + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            at += 2
        elif token == "TAPER":
            at += 1
        elif re.match(r"^(VIA|via)\w+$", token) and points and at == len(tokens) - 1:
            vias.append(points[-1])
            at += 1
        else:
            raise ValueError(f"unexpected '{token}'")
    for start, end in zip(points, points[1:]):
        if start[0] != end[0] and start[1] != end[1]:
            raise ValueError("diagonal wire")
        wires[metal].append(db.Box(db.Point(*start), db.Point(*end)))

for net in wanted:
    words = net_words[net]
    route = None
    for at, token in enumerate(words):
        if token in ("ROUTED", "FIXED", "COVER") and words[at - 1] == "+":
            route = at + 1
            break
    if route is None:
        sys.exit(f"picture_fix: net {net} has no routing in {def_file}")
    end = route
    while words[end] not in ("+", ";"):
        end += 1
    statement = []
    count = 0
    for token in words[route:end] + ["NEW"]:
        if token != "NEW":
            statement.append(token)
            continue
        try:
            read_statement(net, statement)
        except (ValueError, IndexError, TypeError) as error:
            sys.exit(f"picture_fix: net {net}, cannot read '{' '.join(statement)}': {error}")
        statement = []
        count += 1
    print(f"picture_fix: {net:20s} {count:4d} route statements")

# ------------------------------------------------------------------ close view window
group_box = db.Box()
for name in spares + [ARMED]:
    group_box += cells[name]
window = db.Box(group_box.center().x - round(WINDOW_WIDTH / 2 * dbu_per_um),
                group_box.center().y - round(WINDOW_HEIGHT / 2 * dbu_per_um),
                group_box.center().x + round(WINDOW_WIDTH / 2 * dbu_per_um),
                group_box.center().y + round(WINDOW_HEIGHT / 2 * dbu_per_um))

# The close view sits right of the die, top edges level.
magnification = PANEL_WIDTH / WINDOW_WIDTH
panel_left = die.right + round(PANEL_GAP * dbu_per_um)
panel_top = die.top
shift_x = panel_left - round(window.left * magnification)
shift_y = panel_top - round(window.top * magnification)
to_panel = db.ICplxTrans(magnification, 0, False, shift_x, shift_y)
panel = window.transformed(to_panel)

# ------------------------------------------------------------------ layout to draw
layout = db.Layout()
layout.dbu = 1.0 / dbu_per_um
top = layout.create_cell("picture_fix")
cell_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
outline_layer = layout.layer(3, 0)
spare_layer = layout.layer(4, 0)
taken_layer = layout.layer(5, 0)
spare_frame_layer = layout.layer(6, 0)
taken_frame_layer = layout.layer(7, 0)
metal_layers = {metal: layout.layer(10 + number, 0) for number, metal in enumerate(METALS)}
via_layer = layout.layer(20, 0)
frame_layer = layout.layer(21, 0)
mark_layer = layout.layer(22, 0)
text_layer = layout.layer(23, 0)
leader_layer = layout.layer(24, 0)

def place_text(text, x_um, y_um, height=TEXT_HEIGHT, halign=db.DText.HAlignLeft, valign=db.DText.VAlignCenter):
    label = db.DText(text, db.DTrans(db.DTrans.R0, x_um, y_um))
    label.size = height
    label.font = FONT
    label.halign = halign
    label.valign = valign
    top.shapes(text_layer).insert(label)

# ------------------------------------------------------------------ whole block
for name, box in cells.items():
    top.shapes(macro_layer if name in macros else cell_layer).insert(box)
top.shapes(frame_layer).insert(die)
top.shapes(mark_layer).insert(window)

# ------------------------------------------------------------------ close view
shown = 0
for name, box in cells.items():
    if not box.overlaps(window):
        continue
    clipped = (box & window).transformed(to_panel)
    if name in macros:
        top.shapes(macro_layer).insert(clipped)
        continue
    if name in TAKEN or name == ARMED:
        top.shapes(taken_layer).insert(clipped)
        top.shapes(taken_frame_layer).insert(clipped)
    elif name.startswith(GROUP_PREFIX):
        top.shapes(spare_layer).insert(clipped)
        top.shapes(spare_frame_layer).insert(clipped)
    top.shapes(outline_layer).insert(clipped)
    shown += 1

half_wire = round(WIRE_WIDTH / magnification / 2 * dbu_per_um)
drawn = 0
routing_box = db.Box()
for metal, boxes in wires.items():
    for box in boxes:
        wide = box.enlarged(half_wire, half_wire)
        if wide.overlaps(window):
            piece = (wide & window).transformed(to_panel)
            top.shapes(metal_layers[metal]).insert(piece)
            routing_box += piece
            drawn += 1
half_via = round(VIA_SIZE / magnification / 2 * dbu_per_um)
for x, y in vias:
    if window.contains(db.Point(x, y)):
        top.shapes(via_layer).insert(db.Box(x - half_via, y - half_via, x + half_via, y + half_via).transformed(to_panel))
top.shapes(frame_layer).insert(panel)
print(f"picture_fix: close view {shown} cells, {drawn} wire pieces")

# ------------------------------------------------------------------ labels
die_um = die.to_dtype(layout.dbu)
panel_um = panel.to_dtype(layout.dbu)
window_um = window.to_dtype(layout.dbu)
place_text(f"kava_rbe, die {die_um.width():.1f} x {die_um.height():.1f} um", die_um.left, die_um.top + 6.0)
place_text(f"{TITLE}, window {WINDOW_WIDTH:.0f} x {WINDOW_HEIGHT:.0f} um at ({window_um.left:.1f}, {window_um.bottom:.1f})",
           panel_um.left, panel_um.top + 6.0)

# The taken cells are too small for their names, so each name is set in a
# row above or below the group and joined to its cell by a leader line.
group_um = group_box.transformed(to_panel).to_dtype(layout.dbu)
rows = {"above": [], "below": []}
for name in [ARMED] + TAKEN:
    cell_um = cells[name].transformed(to_panel).to_dtype(layout.dbu)
    side = "above" if cell_um.center().y >= group_um.center().y else "below"
    text = "armed flop" if name == ARMED else name.removeprefix(GROUP_PREFIX)
    rows[side].append((cell_um.center().x, text, cell_um))
routing_um = routing_box.to_dtype(layout.dbu)
for side, labels in rows.items():
    next_left = panel_um.left
    for x, text, cell_um in sorted(labels):
        half = 0.42 * TEXT_HEIGHT * len(text)
        x = max(x, next_left + half)
        next_left = x + half + 4.0
        if side == "above":
            y = min(routing_um.top + 5.0, panel_um.top - TEXT_HEIGHT - 3.0)
            start = db.DPoint(cell_um.center().x, cell_um.top)
            valign = db.DText.VAlignBottom
        else:
            y = max(routing_um.bottom - 5.0, panel_um.bottom + TEXT_HEIGHT + 3.0)
            start = db.DPoint(cell_um.center().x, cell_um.bottom)
            valign = db.DText.VAlignTop
        top.shapes(leader_layer).insert(db.DPath([start, db.DPoint(x, y)], 0.35))
        place_text(text, x, y + (1.0 if side == "above" else -1.0), halign=db.DText.HAlignCenter, valign=valign)

# Legend under the die, cells in the first column, metals in the second
row_pitch = 8.0
legend_top = die_um.bottom - 10.0
cell_legend = [
    (taken_layer, "taken spares, armed flop"),
    (spare_layer, "other spare_28 cells"),
    (outline_layer, "other cells"),
    (via_layer, "via"),
]
frames = {taken_layer: taken_frame_layer, spare_layer: spare_frame_layer}
for row, (layer, label) in enumerate(cell_legend):
    y = legend_top - row * row_pitch
    mark = db.DBox(die_um.left, y - 2.0, die_um.left + 6.0, y + 2.0)
    if layer == via_layer:
        mark = db.DBox(die_um.left + 1.8, y - 1.2, die_um.left + 4.2, y + 1.2)
    top.shapes(layer).insert(mark)
    if layer in frames:
        top.shapes(frames[layer]).insert(mark)
    place_text(label, die_um.left + 7.5, y)

metal_column = die_um.left + 0.72 * die_um.width()
for row, metal in enumerate(METALS):
    y = legend_top - row * row_pitch
    top.shapes(metal_layers[metal]).insert(db.DBox(metal_column, y - 0.8, metal_column + 9.0, y + 0.8))
    place_text(metal, metal_column + 12.0, y)

run = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(def_file))))
place_text(f"rerouted nets: {len(wanted)}", die_um.left, legend_top - 8 * row_pitch)
place_text(f"run {run}, {os.path.basename(def_file)}", die_um.left, legend_top - 9 * row_pitch)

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

show_layer(cell_layer, CELL_COLOUR)
show_layer(macro_layer, MACRO_COLOUR, FRAME_COLOUR, 1)
show_layer(outline_layer, OUTLINE, OUTLINE, 1, hollow=True)
show_layer(spare_layer, SPARE_COLOUR, SPARE_FRAME, 1)
show_layer(taken_layer, TAKEN_COLOUR, TAKEN_FRAME, 1)
for metal in METALS:
    show_layer(metal_layers[metal], METALS[metal])
show_layer(via_layer, VIA_COLOUR)

# Group cell frames go over the wires, since the wires cover most of the
# small spare cells.
show_layer(spare_frame_layer, SPARE_FRAME, SPARE_FRAME, 2, hollow=True)
show_layer(taken_frame_layer, TAKEN_FRAME, TAKEN_FRAME, 2, hollow=True)
show_layer(leader_layer, LEADER_COLOUR)
show_layer(frame_layer, FRAME_COLOUR, FRAME_COLOUR, 1, hollow=True)
show_layer(mark_layer, MARK_COLOUR, MARK_COLOUR, 2, hollow=True)
show_layer(text_layer, "#000000")

view.max_hier()
frame = db.DBox(die_um.left - 5.0, min(panel_um.bottom, legend_top - 9 * row_pitch) - 5.0,
                panel_um.right + 5.0, die_um.top + 13.0)
height_px = round(width_px * frame.height() / frame.width())
view.save_image_with_options(png_file, width_px, height_px, 0, 2, 0, frame, False)
print(f"picture_fix: wrote {png_file}, {width_px} x {height_px} px")
