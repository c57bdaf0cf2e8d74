#!/usr/bin/env python3
# ==============================================================================
# views_compare.py
# Footprint and pins of two LEF views compared, or with --pins the pins
# alone (names, directions, edges, order and layers) of views on different
# outlines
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


# ------------------------------------------------------------------ pins alone
# For a view on another outline: each pin's edge is the die edge nearest its
# first shape, and the pins of an edge are ordered along it (west and east
# from south to north, south and north from west to east).
def pin_sides(macro):
    width, height = macro["size"]
    sides = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise ValueError(f"pin {name} has no shape")
        _, (x0, y0, x1, y1) = pin["shapes"][0]
        distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        side = min(distances, key=distances.get)
        along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
        sides[name] = (side, along, sorted({layer for layer, _ in pin["shapes"]}))
    return sides


def compare_pins(reference_path, candidate_path):
    reference = read_lef(reference_path)
    candidate = read_lef(candidate_path)
    problems = []
    if candidate["name"] != reference["name"]:
        problems.append(f"macro {candidate['name']}, {reference['name']} in the reference")
    ours, theirs = pin_sides(candidate), pin_sides(reference)
    for name in theirs:
        if name not in ours:
            problems.append(f"{name} missing")
    for name in ours:
        if name not in theirs:
            problems.append(f"{name} not in the reference")
    common = [name for name in ours if name in theirs]
    for name in common:
        for key in ("direction", "use"):
            if candidate["pins"][name][key] != reference["pins"][name][key]:
                problems.append(f"{name} {key} {candidate['pins'][name][key]}, "
                                f"{reference['pins'][name][key]} in the reference")
        if ours[name][0] != theirs[name][0]:
            problems.append(f"{name} on the {ours[name][0]} edge, {theirs[name][0]} in the reference")
        if ours[name][2] != theirs[name][2]:
            problems.append(f"{name} on {ours[name][2]}, {theirs[name][2]} in the reference")
    edges = {}
    for side in ("west", "east", "south", "north"):
        order = [name for name in sorted(common, key=lambda n: ours[n][1]) if ours[name][0] == side]
        reference_order = [name for name in sorted(common, key=lambda n: theirs[n][1]) if theirs[name][0] == side]
        edges[side] = len(order)
        if order != reference_order:
            at = next((i for i, (a, b) in enumerate(zip(order, reference_order)) if a != b), min(len(order), len(reference_order)))
            problems.append(f"{side} edge order differs at pin {at}: "
                            f"{order[at] if at < len(order) else 'end'}, "
                            f"{reference_order[at] if at < len(reference_order) else 'end'} in the reference")
    counts = ", ".join(f"{side} {count}" for side, count in edges.items())
    return problems, (f"{candidate['name']} {candidate['size'][0] / 1000:g} x {candidate['size'][1] / 1000:g} um, "
                      f"{len(common)} signal pins alike in name, direction, use, edge, order along the edge "
                      f"and layer ({counts})")


def main():
    arguments = sys.argv[1:]
    pins_only = "--pins" in arguments
    if pins_only:
        arguments.remove("--pins")
    if len(arguments) != 2:
        sys.exit("usage: views_compare.py [--pins] REFERENCE_LEF LEF")
    reference_path, candidate_path = (Path(argument) for argument in arguments)
    label = f"{candidate_path} against {reference_path}"
    for path in (reference_path, candidate_path):
        if not path.is_file() or path.stat().st_size == 0:
            print(f"VIEWS COMPARE FAIL {path} missing or empty")
            return 1
    try:
        problems, summary = (compare_pins if pins_only else compare)(reference_path, candidate_path)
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
