#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py
# SLVT share of the routed netlist
# ==============================================================================

import argparse
import pathlib
import re
import sys

LIMIT = 28.0

# A plan, where the layout has one, is reported beside the limit and never
# fails the check.
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--plan", type=float, help="planned SLVT share in percent")
args = parser.parse_args()
netlist = pathlib.Path(args.netlist)
if not netlist.is_file():
    sys.exit(f"SLVT SHARE FAIL netlist not found: {netlist}")

# Every instance of a kit cell counts, except fill, tap and decap cells,
# which carry no logic.
instance = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|L|R)\s+\S+\s*\(", re.M)
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")

counts = {"SL": 0, "L": 0, "R": 0}
physical_count = 0
for match in instance.finditer(netlist.read_text()):
    if physical.match(match.group(1)):
        physical_count += 1
    else:
        counts[match.group(2)] += 1

cells = sum(counts.values())
if cells == 0:
    sys.exit(f"SLVT SHARE FAIL no standard cells found in {netlist}")

share = 100.0 * counts["SL"] / cells
verdict = "PASS" if share <= LIMIT else "FAIL"
print(f"SLVT SHARE {verdict} {share:.1f}% ({counts['SL']} SLVT, {counts['L']} LVT, {counts['R']} RVT "
      f"of {cells} standard cells, {physical_count} fill, tap and decap cells left out, {netlist.name})")
if args.plan is not None:
    gap = share - args.plan
    position = f"{abs(gap):.1f} points {'above' if gap > 0 else 'below'} it" if abs(gap) >= 0.05 else "on it"
    print(f"SLVT PLAN {share:.1f}% against the planned {args.plan:g}%, {position}, limit {LIMIT:g}%")
sys.exit(0 if verdict == "PASS" else 1)
