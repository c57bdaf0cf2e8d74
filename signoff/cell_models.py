#!/usr/bin/env python3
# ==============================================================================
# cell_models.py
# Kit cell models for every threshold flavour
# ==============================================================================

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")

parser = argparse.ArgumentParser()
parser.add_argument("kit_dir", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--clock-to-q", type=float, default=0.01)
args = parser.parse_args()

# The ORFS rewrite of a few flops (dff.v) would clash with the kit's own.
sources = sorted(path for path in args.kit_dir.glob("*.v") if path.name != "dff.v")
if not sources:
    sys.exit(f"cell_models: no cell models in {args.kit_dir}")

module_pattern = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.M | re.S)
primitive_pattern = re.compile(r"^primitive\s+\w+.*?^endprimitive", re.M | re.S)

# ------------------------------------------------------------------ collect
primitives = {}
modules = {}
for path in sources:
    text = path.read_text()
    for match in primitive_pattern.finditer(text):
        name = match.group(0).split()[1]
        primitives.setdefault(name, match.group(0))
    for match in module_pattern.finditer(text):
        modules.setdefault(match.group(1), match.group(0))

if "SDFHx1" not in modules or "altos_dff" not in primitives:
    sys.exit("cell_models: the kit models lack SDFHx1 or altos_dff")

# ------------------------------------------------------------------ write
# Flop and latch outputs get a small delay. With a zero-delay clock tree a
# flop deep in the tree would otherwise sample the new value of a flop that
# sits fewer buffers from the root, and a shift would skip a stage.
delayed_output = re.compile(r"^(\s*)buf\s*\((QN?),\s*(int_fwire_IQN?)\);", re.M)
lines = ["`timescale 1ns/1ps", ""]
lines += primitives.values()
count = 0
for name, body in modules.items():
    if "altos_dff" in body or ("altos_latch" in body and "GCLK" not in body):
        body = delayed_output.sub(rf"\1buf #({args.clock_to_q}) (\2, \3);", body)
    for flavour in FLAVOURS:
        lines.append("`celldefine")
        lines.append(body.replace(f"{name}_ASAP7_75t_R", f"{name}_ASAP7_75t_{flavour}", 1))
        lines.append("`endcelldefine")
        count += 1

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text("\n".join(lines) + "\n")
print(f"cell_models: {count} modules, {len(primitives)} primitives in {args.output}")
