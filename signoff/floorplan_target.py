#!/usr/bin/env python3
# ==============================================================================
# floorplan_target.py
# Starting utilization and outline of the floorplan
# ==============================================================================

import pathlib
import re
import sys

UTILIZATION      = 53.0
UTILIZATION_BAND = 1.0
ASPECT           = 1.5
ASPECT_BAND      = 0.05

# The core height is a whole number of 2.16 um periods, which moves the
# utilization by up to 1% from the set value, so the band is one point.


def fail(message):
    print(f"FLOORPLAN FAIL {message}")
    sys.exit(1)


# A base with spare groups names its final netlist after --spares, and the
# spares' area is given beside the starting utilization. A level with an
# outline of its own names its starting utilization in percent after
# --target (release 4.0 takes its own figure; 53 is the mission's).
arguments = sys.argv[1:]
if "--target" in arguments:
    at = arguments.index("--target")
    try:
        UTILIZATION = float(arguments[at + 1])
    except (IndexError, ValueError):
        sys.exit("usage: floorplan_target.py [--target PERCENT] [--spares FINAL_NETLIST] FLOORPLAN_DEF SYNTH_NETLIST LEF...")
    del arguments[at:at + 2]
spare_netlist = None
if "--spares" in arguments:
    at = arguments.index("--spares")
    if at + 1 >= len(arguments):
        sys.exit("usage: floorplan_target.py [--spares FINAL_NETLIST] FLOORPLAN_DEF SYNTH_NETLIST LEF...")
    spare_netlist = pathlib.Path(arguments[at + 1])
    del arguments[at:at + 2]
if len(arguments) < 3:
    sys.exit("usage: floorplan_target.py [--spares FINAL_NETLIST] FLOORPLAN_DEF SYNTH_NETLIST LEF...")
floorplan, netlist, *lefs = (pathlib.Path(name) for name in arguments)
for path in [floorplan, netlist, *lefs] + ([spare_netlist] if spare_netlist else []):
    if not path.is_file():
        fail(f"file not found: {path}")

# ------------------------------------------------------------------ cell sizes
sizes = {}
for lef in lefs:
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)",
                                          lef.read_text(), re.M | re.S):
        sizes[name] = float(width) * float(height)

# ------------------------------------------------------------------ synthesized area
cell_area = 0.0
macro_area = 0.0
unknown = set()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
for master, _ in instance.findall(netlist.read_text()):
    if master == "module":
        continue
    if master not in sizes:
        unknown.add(master)
    elif master.startswith("fake"):
        macro_area += sizes[master]
    else:
        cell_area += sizes[master]
if unknown:
    fail(f"cells without a LEF size in {netlist.name}: {', '.join(sorted(unknown)[:5])}")
if cell_area == 0.0 or macro_area == 0.0:
    fail(f"no cells or no macros found in {netlist.name}")

# ------------------------------------------------------------------ outline
text = floorplan.read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
if not units or not die or not rows:
    fail(f"no units, die area or rows in {floorplan.name}")
scale = float(units.group(1))
row_height = 0.270 * scale

core_left = min(int(x) for x, *_ in rows)
core_bottom = min(int(y) for _, y, *_ in rows)
core_right = max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows)
core_top = max(int(y) for _, y, *_ in rows) + row_height
core_width = (core_right - core_left) / scale
core_height = (core_top - core_bottom) / scale
die_width = (int(die.group(3)) - int(die.group(1))) / scale
die_height = (int(die.group(4)) - int(die.group(2))) / scale

utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
aspect = core_width / core_height

misses = []
if abs(utilization - UTILIZATION) > UTILIZATION_BAND:
    misses.append(f"utilization {utilization:.1f}% against {UTILIZATION:g}%")
if abs(aspect / ASPECT - 1.0) > ASPECT_BAND:
    misses.append(f"core aspect {aspect:.3f} against {ASPECT:.2f}")

# ------------------------------------------------------------------ spares
spare_text = ""
if spare_netlist:
    spare_area = 0.0
    spare_count = 0
    for master, name in instance.findall(spare_netlist.read_text()):
        if name.startswith("spare_"):
            if master not in sizes:
                fail(f"spare {name} is a {master}, which has no LEF size")
            spare_area += sizes[master]
            spare_count += 1
    if spare_count == 0:
        fail(f"no spare cell in {spare_netlist.name}")
    spare_text = (f", spares and ties {spare_count} cells, {spare_area:.1f} um2 or "
                  f"{100.0 * spare_area / (core_width * core_height):.2f} points of utilization in {spare_netlist.name}")

verdict = "FAIL" if misses else "PASS"
print(f"FLOORPLAN {verdict} utilization {utilization:.1f}% (target {UTILIZATION:g}%), core {core_width:.3f} x {core_height:.3f} um "
      f"(aspect {aspect:.3f}), die {die_width:.3f} x {die_height:.3f} um, "
      f"cells {cell_area:.1f} um2 and macros {macro_area:.1f} um2 from {netlist.name}" + spare_text
      + (f": {'; '.join(misses)}" if misses else ""))
sys.exit(1 if misses else 0)
