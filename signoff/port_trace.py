# ==============================================================================
# port_trace.py
# Commands of the update flood, from port grants and from the testbench
# ==============================================================================

# Reads the events of port_monitor and the log of the same run. The flood
# with commands is the stretch of handshakes made while the command stream
# runs. The script counts the commands and completion clears granted the
# bitmap port inside that stretch and holds each gap to the rule of the Block
# specification, section 3.4, and each command's wait and order to the
# rules there. It then compares the testbench's line of the
# flood with the trace: the commands that the testbench counts must be the
# commands granted, and its cycles over the spacing those of the trace.
# One line, starting PORT TRACE PASS or PORT TRACE FAIL, gives the row of
# the run.

import re
import sys

LINE = re.compile(r"(\d+) ([\d.]+) handshake=([01]) update=([01]) command=([01]) clear=([01]) "
                  r"commands_on=([01]) command_count=(\d+) command_wait=(\d+) "
                  r"turn=([01]) held=([01])")
BENCH = re.compile(r"update flood with commands: (\d+) updates in (\d+) cycles, spacing at most (\d+), "
                   r"(\d+) cycles over 3 with (\d+) completions and (\d+) commands")
SPACING = 3
PER_OPERATION = 3
COMMAND_WAIT = 8


def fail(text):
    print(f"PORT TRACE FAIL {text}")
    sys.exit(1)


if len(sys.argv) != 4:
    sys.exit("usage: port_trace.py NAME EVENTS RUN_LOG")
name, events, log = sys.argv[1:]

# ------------------------------------------------------------------ trace
rows = []
try:
    text = open(events).read().splitlines()
except OSError as error:
    fail(f"{name}: {error}")
for number, line in enumerate(text, 1):
    match = LINE.fullmatch(line)
    if not match:
        fail(f"{name}: unparsed line {number} of {events}: {line}")
    values = match.groups()
    rows.append({"cycle": int(values[0]), "handshake": values[2] == "1", "command": values[4] == "1",
                 "clear": values[5] == "1", "on": values[6] == "1", "count": int(values[7]),
                 "wait": int(values[8]), "turn": values[9] == "1", "held": values[10] == "1"})

handshakes = [row for row in rows if row["handshake"] and row["on"]]
if len(handshakes) < 2:
    fail(f"{name}: no update flood with commands in the trace")
first, last = handshakes[0]["cycle"], handshakes[-1]["cycle"]
inside = [row for row in rows if first < row["cycle"] <= last]
commands = sum(row["command"] for row in inside)
clears = sum(row["clear"] for row in inside)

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

# A command waits at most 8 cycles for the port (Block specification,
# section 3.4), whatever the updates around it.
waits = [row["wait"] for row in rows if row["command"]]
longest = max(waits, default=0)
late = [row for row in rows if row["command"] and row["wait"] > COMMAND_WAIT]
for row in late[:3]:
    faults.append(f"command granted at cycle {row['cycle']} after waiting {row['wait']} cycles, "
                  f"bound {COMMAND_WAIT}")

# A held update goes ahead of a command that does not have the command
# turn, which an update taken while the command waited gives it.
ahead = [row for row in rows if row["command"] and row["held"] and not row["turn"]]
for row in ahead[:3]:
    faults.append(f"command granted at cycle {row['cycle']} ahead of a held update without the command turn")

# ------------------------------------------------------------------ testbench
try:
    found = [BENCH.search(line) for line in open(log)]
except OSError as error:
    fail(f"{name}: {error}")
found = [match for match in found if match]
if len(found) != 1:
    fail(f"{name}: {len(found)} lines of the update flood with commands in {log}, expected 1")
bench = [int(value) for value in found[0].groups()]
bench_excess, bench_clears, bench_commands = bench[3], bench[4], bench[5]
allowed = PER_OPERATION * (bench_clears + bench_commands)

row = (f"{name}: {commands} commands granted, {bench_commands} counted, {clears} clears granted, "
       f"{bench_clears} completions counted, {bench_excess} cycles over {SPACING}, {allowed} allowed, "
       f"longest command wait {longest} cycles")
if bench_commands != commands:
    faults.append(f"the testbench counts {bench_commands} commands where {commands} took the port")
if bench_clears != clears:
    faults.append(f"the testbench counts {bench_clears} completions where {clears} clears took the port")
if bench_excess != excess:
    faults.append(f"the testbench reads {bench_excess} cycles over {SPACING} where the trace reads {excess}")
if excess > PER_OPERATION * (commands + clears):
    faults.append(f"{excess} cycles over {SPACING} against {PER_OPERATION * (commands + clears)} "
                  f"for the grants")
if faults:
    fail(f"{row}; " + "; ".join(faults[:5]))
print(f"PORT TRACE PASS {row}")
