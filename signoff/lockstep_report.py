# ==============================================================================
# lockstep_report.py
# Differing cycles of each port in reported lockstep runs
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

SUMMARY = re.compile(r"LOCKSTEP SUMMARY (\d+) core_clk edges, (\d+) cfg_clk edges, (\d+) mismatches")
PORT = re.compile(r"LOCKSTEP PORT (\w+) (\d+) changes, (\d+) unknown samples out of reset")
DIFFER = re.compile(r"LOCKSTEP DIFFER (\w+) (\d+) cycles(, first at ([\d.]+) ns on (core_clk|cfg_clk): (.+))?")
STOPPED = re.compile(r"^BENCH FAIL|^FATAL|^ERROR|: error:")


# ------------------------------------------------------------------ one run
def read_status(log, lines, timeout):
    """Return why the run did not end with BENCH PASS, or None, and its time in ms."""
    status = Path(f"{log}.status")
    if not status.is_file():
        return f"no exit status for {log}", 0
    words = status.read_text().split()
    if len(words) != 2 or not all(word.isdigit() for word in words):
        return f"unreadable exit status in {status}", 0
    code, millis = int(words[0]), int(words[1])
    if code == 124:
        return f"no end within {timeout} s, see {log}", millis
    if code != 0 or "BENCH PASS" not in lines:
        stop = next((line for line in lines if STOPPED.search(line)), "no BENCH PASS")
        return f"{stop}, see {log}", millis
    return None, millis


def read_ports(log, lines):
    """Return the edges, port changes and differences of a run, or a fault."""
    summaries = [SUMMARY.fullmatch(line) for line in lines if line.startswith("LOCKSTEP SUMMARY")]
    if len(summaries) != 1 or summaries[0] is None:
        return None, f"no single comparator summary, see {log}"
    core_edges, cfg_edges, mismatches = (int(value) for value in summaries[0].groups())
    if core_edges == 0 or cfg_edges == 0:
        return None, f"no edge of one of the clocks, see {log}"

    changes = {}
    differ = {}
    for line in lines:
        if line.startswith("LOCKSTEP PORT "):
            match = PORT.fullmatch(line)
            if match is None or match[1] in changes:
                return None, f"unparsed line: {line}"
            changes[match[1]] = int(match[2])
        elif line.startswith("LOCKSTEP DIFFER "):
            match = DIFFER.fullmatch(line)
            if match is None or match[1] in differ or (int(match[2]) > 0) != (match[3] is not None):
                return None, f"unparsed line: {line}"
            first = f"first at {match[4]} ns on {match[5]}: {match[6]}" if match[3] else ""
            differ[match[1]] = (int(match[2]), first)
        elif line.startswith("LOCKSTEP MISMATCH"):
            return None, f"run stopped on a mismatch, not reported, see {log}"

    if not changes or sorted(changes) != sorted(differ):
        return None, f"no differing count for every port, see {log}"
    if sum(cycles for cycles, _ in differ.values()) != mismatches:
        return None, f"port counts do not add up to the summary's {mismatches} mismatches, see {log}"
    return (core_edges, cfg_edges, changes, differ), None


# ------------------------------------------------------------------ report
parser = argparse.ArgumentParser()
parser.add_argument("logs")
parser.add_argument("--ports", required=True)
parser.add_argument("--timeout", required=True)
parser.add_argument("--pair", required=True)
parser.add_argument("--period", required=True)
options = parser.parse_args()

allowed = options.ports.split()
runs = [line.split() for line in Path(options.logs).read_text().splitlines() if line.strip()]
if not runs:
    print(f"LOCKSTEP REPORT FAIL no runs listed in {options.logs}")
    sys.exit(1)

failed = 0
totals = {}
changes_total = {}
for log, *args in runs:
    name = " ".join(args)
    log = Path(log)
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    faults = []
    stopped, millis = read_status(log, lines, options.timeout)
    if stopped:
        faults.append(stopped)
    ports, fault = read_ports(log, lines) if lines else (None, f"no log {log}")
    if fault:
        faults.append(fault)

    # The ports of a run that stopped early are still listed.
    edges = None
    differences = []
    if ports:
        core_edges, cfg_edges, changes, differ = ports
        edges = f"{core_edges} core_clk and {cfg_edges} cfg_clk edges, {millis / 1000:.1f} s"
        outside = [port for port, (cycles, _) in differ.items() if cycles and port not in allowed]
        if outside:
            faults.append(f"{', '.join(outside)} outside {' '.join(allowed)}")
        differences = [(port, cycles, first) for port, (cycles, first) in differ.items() if cycles]
        if not stopped:
            for port, count in changes.items():
                changes_total[port] = changes_total.get(port, 0) + count
            for port, cycles, _ in differences:
                runs_seen, cycles_seen = totals.get(port, (0, 0))
                totals[port] = (runs_seen + 1, cycles_seen + cycles)

    if faults:
        print(f"LOCKSTEP RUN FAIL {name}: " + "; ".join([edges] * bool(edges) + faults))
        failed += 1
    else:
        print(f"LOCKSTEP RUN PASS {name}: {edges}")
    for port, cycles, first in differences:
        print(f"  {port:<10s} {cycles:>7d} cycles, {first}")

# Totals over the runs that passed the bench
print(f"{'port':<10s} {'runs':>5s} {'cycles':>9s}")
for port in sorted(totals):
    print(f"{port:<10s} {totals[port][0]:>5d} {totals[port][1]:>9d}")
idle = [port for port, count in changes_total.items() if count == 0]
if idle:
    print(f"LOCKSTEP NOTE never changed in these runs: {' '.join(idle)}")

heading = f"{len(runs)} runs of {options.pair} at {options.period} ns"
if failed:
    print(f"LOCKSTEP REPORT FAIL {failed} of {heading}")
    sys.exit(1)
differing = " ".join(sorted(totals)) or "no port"
print(f"LOCKSTEP REPORT PASS {heading}, {differing} differ")
