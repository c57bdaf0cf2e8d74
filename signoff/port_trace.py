# ==============================================================================
# port_trace.py
# Update spacing of the command flood from port grants
# ==============================================================================

import re
import sys

LINE = re.compile(r"(\d+) ([\d.]+) handshake=([01]) update=([01]) command=([01]) clear=([01]) "
                  r"commands_on=([01]) command_count=(\d+)")
SPACING = 3
PER_OPERATION = 3

if len(sys.argv) != 2:
    sys.exit("usage: port_trace.py EVENTS")

rows = []
try:
    text = open(sys.argv[1]).read().splitlines()
except OSError as error:
    print(f"PORT TRACE FAIL {error}")
    sys.exit(1)
for number, line in enumerate(text, 1):
    match = LINE.fullmatch(line)
    if not match:
        print(f"PORT TRACE FAIL unparsed line {number}: {line}")
        sys.exit(1)
    values = match.groups()
    rows.append({"cycle": int(values[0]), "handshake": values[2] == "1", "command": values[4] == "1",
                 "clear": values[5] == "1", "on": values[6] == "1", "count": int(values[7])})

# The flood with commands is the stretch of handshakes made while the
# command stream runs.
handshakes = [row for row in rows if row["handshake"] and row["on"]]
if len(handshakes) < 2:
    print("PORT TRACE FAIL no update flood with commands in the trace")
    sys.exit(1)
first, last = handshakes[0]["cycle"], handshakes[-1]["cycle"]
inside = [row for row in rows if first < row["cycle"] <= last]
commands = sum(row["command"] for row in inside)
clears = sum(row["clear"] for row in inside)
counted = handshakes[-1]["count"] - handshakes[0]["count"]

# Each gap may exceed the spacing by 3 cycles for each command or clear
# granted inside it.
excess = 0
faults = []
for before, after in zip(handshakes, handshakes[1:]):
    gap = after["cycle"] - before["cycle"]
    operations = sum(row["command"] or row["clear"] for row in inside
                     if before["cycle"] < row["cycle"] <= after["cycle"])
    excess += max(0, gap - SPACING)
    if gap - SPACING > PER_OPERATION * operations:
        faults.append(f"gap of {gap} cycles at cycle {after['cycle']} with {operations} operations")

summary = (f"{len(handshakes)} updates in cycles {first} to {last}, {excess} cycles over {SPACING}, "
           f"{commands} commands and {clears} clears granted, {counted} commands counted by the testbench, "
           f"allowance {PER_OPERATION * (commands + clears)}")
if faults or excess > PER_OPERATION * (commands + clears):
    print(f"PORT TRACE FAIL {summary}; " + "; ".join(faults[:5]))
    sys.exit(1)
print(f"PORT TRACE PASS {summary}")
