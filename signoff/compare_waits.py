# ==============================================================================
# compare_waits.py
# Testbench lines of two RTL copies, run by run
# ==============================================================================

import argparse
import difflib
import json
import re
import sys
import tomllib
from pathlib import Path

HEADER = re.compile(r"test (\S+), seed (\d+), core period ([\d.]+) ns, cfg phase ([\d.]+) ns")
FIGURE = re.compile(r"FIGURE [a-z0-9_]+ -?\d+(\.\d+)?")
MESSAGE = re.compile(r"(^\S+:\d+:|\b(warning|error|fatal)\b)", re.IGNORECASE)
BANNER = re.compile(r"(^|[\s(=])/[\w.-]+/|\b\d{1,2}:\d{2}:\d{2}\b")
ENTRY_KEYS = ("run", "was", "line", "review", "reason")


def plusarg(args, name):
    for word in args:
        if word.startswith(f"+{name}="):
            return word.split("=", 1)[1]
    return None


def run_name(args):
    test = plusarg(args, "test")
    seed = plusarg(args, "seed")
    return test if seed is None else f"{test}.{seed}"


# ------------------------------------------------------------------ run list
def list_runs(options):
    design = json.load(open(options.design))
    runs = [line.split() for line in design["bench"]["plusargs"]]
    for run in options.extra.split():
        test, seed = run.split(":")
        runs.append([f"+test={test}", f"+seed={seed}"])

    names = set()
    for args in runs:
        period = plusarg(args, "period_ns")
        if period is None:
            args.append(f"+period_ns={options.period}")
        elif float(period) != float(options.period):
            sys.exit(f"compare_waits: {' '.join(args)} is not at {options.period} ns")
        name = run_name(args)
        if plusarg(args, "test") is None or name in names:
            sys.exit(f"compare_waits: no single run for {' '.join(args)}")
        names.add(name)
        print(name, *args)


# ------------------------------------------------------------------ one log
def read_log(path, args, notes=()):
    """Return the header, body and last line of a bench log, or a fault.

    A line that matches one of the patterns in notes may stand outside the
    bench's lines, as a simulator banner does.
    """
    if not path.is_file():
        return None, f"log missing: {path}"
    status = path.with_suffix(".status")
    if not status.is_file():
        return None, f"exit status missing: {status}"
    code = (status.read_text().split() or ["unknown"])[0]
    if code != "0":
        return None, f"simulator exit status {code}, see {path}"

    lines = path.read_text().splitlines()
    start = next((i for i, line in enumerate(lines) if HEADER.fullmatch(line)), None)
    if start is None:
        return None, f"no test header, see {path}"
    ends = [i for i, line in enumerate(lines) if line.startswith("BENCH ")]
    if not ends or ends[-1] < start:
        return None, f"no BENCH line, see {path}"
    end = ends[-1]

    # Only simulator banners may stand outside the bench's lines.
    for i, line in enumerate(lines):
        outside = i < start or i > end
        noted = any(note.search(line) for note in notes)
        if outside and line.strip() and not noted and (MESSAGE.search(line) or not BANNER.search(line)):
            return None, f"unparsed line {i + 1}: {line}"
        inside = start < i < end
        if inside and (MESSAGE.search(line) or line.startswith("BENCH ")):
            return None, f"unparsed line {i + 1}: {line}"
        if inside and line.startswith("FIGURE") and not FIGURE.fullmatch(line):
            return None, f"unparsed line {i + 1}: {line}"

    test, seed, period, _ = HEADER.fullmatch(lines[start]).groups()
    if test != plusarg(args, "test") or seed != (plusarg(args, "seed") or "1"):
        return None, f"header names test {test} seed {seed}, see {path}"
    if float(period) != float(plusarg(args, "period_ns")):
        return None, f"ran at {period} ns, see {path}"
    return (lines[start], lines[start + 1:end], lines[end]), None


# ------------------------------------------------------------------ accepted differences
def read_accepted(path, review_path):
    if not path.is_file():
        return None, f"accepted differences missing: {path}"
    try:
        entries = tomllib.loads(path.read_text()).get("difference", [])
    except tomllib.TOMLDecodeError as error:
        return None, f"{path}: {error}"
    review = " ".join(Path(review_path).read_text().split())
    accepted = {}
    for number, entry in enumerate(entries, 1):
        if sorted(entry) != sorted(ENTRY_KEYS) or not all(isinstance(entry[key], str) for key in ENTRY_KEYS):
            return None, f"{path}: entry {number} needs exactly the strings {', '.join(ENTRY_KEYS)}"
        if not entry["reason"].strip() or "* - " + " ".join(entry["review"].split()) not in review:
            return None, f"{path}: entry {number} names no row of the design review, or no reason"
        accepted[(entry["run"], entry["was"], entry["line"])] = entry
    return accepted, None


# ------------------------------------------------------------------ comparison
def differences(reference, candidate):
    """Pairs of (reference line, candidate line), with "" for a missing line."""
    pairs = []
    matcher = difflib.SequenceMatcher(None, reference, candidate, autojunk=False)
    for tag, first, last, other_first, other_last in matcher.get_opcodes():
        if tag == "equal":
            continue
        old = reference[first:last]
        new = candidate[other_first:other_last]
        for index in range(max(len(old), len(new))):
            pairs.append((first + index, old[index] if index < len(old) else "",
                          new[index] if index < len(new) else ""))
    return pairs


def compare(options):
    runs = []
    if Path(options.runs).is_file():
        runs = [line.split() for line in Path(options.runs).read_text().splitlines() if line.strip()]
    if not runs:
        print(f"FAIL no runs listed in {options.runs}")
        print("WAITS FAIL")
        return 1

    accepted, fault = read_accepted(Path(options.accepted), options.review)
    if fault:
        print(f"FAIL {fault}")
        print("WAITS FAIL")
        return 1

    notes = [re.compile(pattern) for pattern in options.note]
    failed = 0
    used = set()
    for name, *args in runs:
        faults = []
        logs = []
        for side in (options.reference, options.candidate):
            log, fault = read_log(Path(side) / f"{name}.log", args, notes)
            logs.append(log)
            if fault:
                faults.append(fault)
        if faults:
            print(f"FAIL {name}: " + "; ".join(faults))
            failed += 1
            continue

        (header, body, last), (other_header, other_body, other_last) = logs
        pairs = differences([header] + body, [other_header] + other_body)
        open_pairs = []
        for index, was, line in pairs:
            if (name, was, line) in accepted:
                used.add((name, was, line))
            else:
                open_pairs.append((index, was, line))
        # A run that fails alike on both copies passes only where an entry
        # names its last line as both the old and the new line. A run that
        # only the reference fails passes where an entry names both last
        # lines, and its lines are compared as far as the reference got.
        failed_alike = False
        ended_apart = False
        if last != other_last:
            if other_last == "BENCH PASS" and (name, last, other_last) in accepted:
                used.add((name, last, other_last))
                ended_apart = True
            else:
                faults.append(f"reference ends with {last!r}, candidate with {other_last!r}")
        elif last != "BENCH PASS":
            if (name, last, last) in accepted:
                used.add((name, last, last))
                failed_alike = True
            else:
                faults.append(f"both end with {last!r}")
        if open_pairs:
            faults.append(f"{len(open_pairs)} differing line{'s' if len(open_pairs) != 1 else ''}")
        if faults:
            print(f"FAIL {name}: " + "; ".join(faults))
            for index, was, line in open_pairs:
                print(f"  line {index + 1:<4d} reference: {was}")
                print(f"  {'':<9s} candidate: {line}")
            failed += 1
        else:
            note = f", {len(pairs)} accepted difference{'s' if len(pairs) != 1 else ''}" if pairs else ""
            if failed_alike:
                note += ", failing alike on both as accepted"
            if ended_apart:
                note += ", failing on the reference only as accepted"
            same = len(body) - sum(1 for _, was, _ in pairs if was)
            print(f"PASS {name}: {same} bench line{'s' if same != 1 else ''} the same{note}")
            for index, was, line in pairs:
                print(f"  line {index + 1:<4d} reference: {was}")
                print(f"  {'':<9s} candidate: {line}")
            if ended_apart:
                print(f"  {'last':<9s} reference: {last}")
                print(f"  {'':<9s} candidate: {other_last}")

    for key in sorted(set(accepted) - used):
        print(f"NOTE accepted difference not seen: {key[0]}: {key[2]!r}")
    print("WAITS PASS" if failed == 0 else "WAITS FAIL")
    return 1 if failed else 0


# ------------------------------------------------------------------ command line
parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

runs_parser = commands.add_parser("runs")
runs_parser.add_argument("design")
runs_parser.add_argument("--period", required=True)
runs_parser.add_argument("--extra", default="")

compare_parser = commands.add_parser("compare")
compare_parser.add_argument("reference")
compare_parser.add_argument("candidate")
compare_parser.add_argument("--runs", required=True)
compare_parser.add_argument("--accepted", required=True)
compare_parser.add_argument("--review", required=True)
compare_parser.add_argument("--note", action="append", default=[],
                            help="pattern of a simulator line that may stand outside the bench's lines")

options = parser.parse_args()
if options.command == "runs":
    list_runs(options)
else:
    sys.exit(compare(options))
