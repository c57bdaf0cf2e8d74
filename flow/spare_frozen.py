#!/usr/bin/env python3
# ==============================================================================
# spare_frozen.py
# Frozen-check exceptions of the spare-cell base
# ==============================================================================

import argparse
import re
import sys

HEADER = """# ------------------------------------------------------------------------------
# frozen.toml
# Cells of release 1.1 that the spare-cell base changes
# ------------------------------------------------------------------------------
# Written by make spare-frozen (flow/spare_frozen.py) from the scan and swap
# reports of the base's stages. Written again after each change of the
# spare plan.

[frozen]
except = [
"""


def read_rows(path, columns):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < columns:
                sys.exit(f"{path}:{number}: {len(fields)} fields, {columns} expected")
            rows.append(fields)
    return rows


# The reports give odb names, whose brackets carry a backslash that the
# sign-off names do not.
def quoted(name):
    return '"' + name.replace("\\", "") + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scan", required=True)
    parser.add_argument("--swaps", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scan = read_rows(args.scan, 3)
    swaps = read_rows(args.swaps, 4)
    if not scan:
        sys.exit(f"{args.scan} lists no spare flop")

    lines = [HEADER]
    lines.append("    # spare groups with their tie nets, clock stubs and chain links\n")
    lines.append(f'    {quoted("spare_*"):<44} # {len(scan) // 2} groups\n')
    lines.append("    # chain flops whose scan input now comes from a spare flop\n")
    for flop, chain, successor in sorted(scan, key=lambda row: row[2]):
        if successor.startswith("spare_"):
            continue
        lines.append(f"    {quoted(successor) + ',':<44} # chain {chain}, after {flop}\n")
    lines.append("    # cells swapped to LVT for the ECO margin, same footprint and wires\n")
    for name, before, after, endpoint in sorted(swaps):
        if not re.search(r"_ASAP7_75t_R$", before) or not re.search(r"_ASAP7_75t_L$", after):
            sys.exit(f"{name}: swap {before} to {after} is not RVT to LVT")
        lines.append(f"    {quoted(name) + ',':<44} # {before} to LVT\n")
    lines.append("]\n")
    text = "".join(lines).replace('"spare_*"  ', '"spare_*", ', 1)
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
