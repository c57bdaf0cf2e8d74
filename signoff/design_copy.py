# ==============================================================================
# design_copy.py
# Design description of a patched source copy
# ==============================================================================
"""Rewrite design.json for a patched copy of the sources.

Paths into rtl/ and tb/ are moved into the copy. With --period the core
clock takes the new period. The sign-off command adds the first clock's
period to every bench run, so the runs keep their own plusargs. Each
--design-file is added after the design files of the copy, unmoved.
"""

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy_dir")
parser.add_argument("out")
parser.add_argument("--period", type=float)
parser.add_argument("--design-file", action="append", default=[])
args = parser.parse_args()

design = json.load(open(args.source))


def move(path):
    if path.startswith(("rtl/", "tb/")):
        return args.copy_dir + "/" + path
    return path


design["files"] = [move(path) for path in design["files"]]
design["bench"]["files"] = [move(path) for path in design["bench"]["files"]]

for path in args.design_file:
    if not os.path.isfile(path):
        raise SystemExit("design_copy: design file not found: " + path)
    if path in design["files"]:
        raise SystemExit("design_copy: design file listed twice: " + path)
    design["files"].append(path)

if args.period:
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        raise SystemExit("design_copy: no single core_clk entry in " + args.source)
    clocks[0]["period_ns"] = args.period
    clocks[0]["target_ns"] = args.period

json.dump(design, open(args.out, "w"), indent=2)
