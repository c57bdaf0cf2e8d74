# ==============================================================================
# gds.py
# GDS stream of the final layout with KLayout
# ==============================================================================

import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "fake.*"))

# ------------------------------------------------------------------ inputs
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lef_files += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x32")]
cell_layouts = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]

# ------------------------------------------------------------------ read
# LEF paths are given in full, since the technology file counts them from
# the DEF's folder and a wrong one only loses the vias with a warning.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = cell_layouts
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------ check
# The SRAMs have no layout and stay as empty cells; every other cell must
# have one.
used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted(name for name in used
                 if layout.cell(layout.cell_by_name(name)).is_empty() and not allow_empty.fullmatch(name))
empty = sorted(name for name in used if layout.cell(layout.cell_by_name(name)).is_empty())
if missing:
    sys.exit(f"cells without a layout: {' '.join(missing)}")
print(f"gds: {len(used)} cells, {len(empty)} left empty ({' '.join(empty)})")

# ------------------------------------------------------------------ write
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}")
