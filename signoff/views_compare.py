#!/usr/bin/env python3
# ==============================================================================
# views_compare.py
# Footprint and pins of two LEF views compared
# ==============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from view_check import compress, read_lef  # noqa: E402


def shorten(problems):
    more = f" and {len(problems) - 6} more" if len(problems) > 6 else ""
    return "; ".join(problems[:6]) + more


def compare(reference_path, candidate_path):
    reference = read_lef(reference_path)
    candidate = read_lef(candidate_path)
    problems = []

    # ------------------------------------------------------------------ footprint
    if candidate["name"] != reference["name"]:
        problems.append(f"macro {candidate['name']}, {reference['name']} in the reference")
    if candidate["size"] != reference["size"]:
        problems.append(f"size {candidate['size']} nm, {reference['size']} nm in the reference")

    # ------------------------------------------------------------------ pin names and order
    reference_names = list(reference["pins"])
    candidate_names = list(candidate["pins"])
    for name in reference_names:
        if name not in candidate["pins"]:
            problems.append(f"{name} missing")
    for name in candidate_names:
        if name not in reference["pins"]:
            problems.append(f"{name} not in the reference")
    common = [name for name in candidate_names if name in reference["pins"]]
    reference_common = [name for name in reference_names if name in candidate["pins"]]
    for position, (ours, theirs) in enumerate(zip(common, reference_common)):
        if ours != theirs:
            problems.append(f"pin {position} is {ours}, {theirs} in the reference")
            break

    # ------------------------------------------------------------------ pin shapes
    moved = []
    for name in common:
        ours, theirs = candidate["pins"][name], reference["pins"][name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                problems.append(f"{name} {key} {ours[key]}, {theirs[key]} in the reference")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            moved.append(name)
    if moved:
        first = moved[0]
        problems.append(f"{len(moved)} of {len(common)} pins at other shapes ({compress(moved)}), "
                        f"{first} at {sorted(candidate['pins'][first]['shapes'])[:2]} nm, "
                        f"{sorted(reference['pins'][first]['shapes'])[:2]} nm in the reference")

    shapes = sum(len(pin["shapes"]) for pin in candidate["pins"].values())
    blockages = "alike" if sorted(candidate["obstructions"]) == sorted(reference["obstructions"]) else "differ"
    return problems, (f"{candidate['name']} {candidate['size'][0] / 1000:g} x {candidate['size'][1] / 1000:g} um, "
                      f"{len(candidate_names)} pins and {shapes} pin shapes alike in name, order, direction, "
                      f"use, layer and shape; blockages {blockages}")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_compare.py REFERENCE_LEF LEF")
    reference_path, candidate_path = (Path(argument) for argument in sys.argv[1:])
    label = f"{candidate_path} against {reference_path}"
    for path in (reference_path, candidate_path):
        if not path.is_file() or path.stat().st_size == 0:
            print(f"VIEWS COMPARE FAIL {path} missing or empty")
            return 1
    try:
        problems, summary = compare(reference_path, candidate_path)
    except Exception as error:
        print(f"VIEWS COMPARE FAIL could not run: {type(error).__name__}: {error}")
        return 1
    if problems:
        print(f"VIEWS COMPARE FAIL {label}: {shorten(problems)}")
        return 1
    print(f"VIEWS COMPARE PASS {label}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
