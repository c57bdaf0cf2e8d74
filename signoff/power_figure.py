#!/usr/bin/env python3
# ==============================================================================
# power_figure.py
# Power by group and SRAM access of one or two layouts
# ==============================================================================

import argparse
import json
import pathlib
import re
import sys

WINDOWS = ("sustained", "idle")
COVERAGE_MIN = 95.0

# Clock and enable pin pairs of each SRAM master. An edge of the clock pin
# is charged only while its enable is high.
MACROS = {
    "fakeram_256x64":     (("clk", "ce_in"),),
    "fakeram7_256x32":    (("clk", "ce_in"),),
    "fakeregfile_128x64": (("wclk", "wen_in"), ("rclk", "ren_in")),
}

# Targets of the second layout against the first
IDLE_CUT_MIN      = 20.0
SUSTAINED_CUT_MIN = 5.0
IDLE_RATIO_MAX    = 15.0


class FigureError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise FigureError(f"file not found: {path}")
    return path.read_text()


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise FigureError(f"unparsed report {path}: {error}")


# ------------------------------------------------------------------ macro views
def liberty_group(text, head, name):
    match = re.search(rf"\b{head}\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{", text)
    if not match:
        return None
    depth, start = 1, match.end()
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    return None


def table_value(group, table, source):
    match = re.search(rf"\b{table}\s*\([^)]*\)\s*\{{[^}}]*?values\s*\(\s*\"([^\"]*)\"", group)
    if not match:
        raise FigureError(f"no {table} of the clock pin in {source}")
    values = {float(value) for value in match.group(1).split(",")}
    # A table that varies with slew would need the slew of each edge.
    if len(values) != 1:
        raise FigureError(f"{table} of the clock pin varies with slew in {source}")
    return values.pop()


def macro_view(platform, master):
    """Energy of each clock pin per enabled cycle (J) and leakage (W)."""
    source = pathlib.Path(platform) / "lib" / "NLDM" / f"{master}.lib"
    text = read_text(source)
    units = {}
    for key, pattern in (("voltage", r"voltage_unit\s*:\s*\"1(m?V)\""),
                         ("capacitance", r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)"),
                         ("leakage", r"leakage_power_unit\s*:\s*\"1(nW|uW|mW)\"")):
        match = re.search(pattern, text)
        if not match:
            raise FigureError(f"no {key} unit in {source}")
        units[key] = match.group(1)
    volt = {"V": 1.0, "mV": 1e-3}[units["voltage"]]
    energy_scale = {"pf": 1e-12, "ff": 1e-15}[units["capacitance"]] * volt * volt
    leakage_scale = {"nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[units["leakage"]]

    cell = liberty_group(text, "cell", master)
    if cell is None:
        raise FigureError(f"no cell {master} in {source}")
    match = re.search(r"\bcell_leakage_power\s*:\s*([0-9.eE+-]+)", cell)
    if not match:
        raise FigureError(f"no cell_leakage_power in {source}")
    leakage = float(match.group(1)) * leakage_scale

    # The view charges its clock pin on both edges of every cycle. An enabled
    # cycle is charged both, so a macro enabled on every edge costs exactly
    # what the view gives.
    energy = {}
    for clock, _ in MACROS[master]:
        pin = liberty_group(cell, "pin", clock)
        if pin is None:
            raise FigureError(f"no pin {clock} in {source}")
        power = liberty_group(pin, "internal_power", "")
        if power is None or len(re.findall(r"\binternal_power\s*\(", pin)) != 1:
            raise FigureError(f"not one internal power group on pin {clock} in {source}")
        energy[clock] = (table_value(power, "rise_power", source) +
                         table_value(power, "fall_power", source)) * energy_scale
    return energy, leakage


# ------------------------------------------------------------------ netlist
class Netlist:
    def __init__(self, path):
        self.clocks = []
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for number, line in enumerate(read_text(path).splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "clock" and len(fields) == 4:
                self.clocks.append((fields[1], float(fields[2]), fields[3]))
            elif fields[0] == "port" and len(fields) == 4:
                name, direction, net = fields[1:]
                self.ports[name] = net
                if direction == "INPUT":
                    self.driver[net] = ("port", name)
                else:
                    self.loads.setdefault(net, []).append(("port", name, False))
            elif fields[0] == "cell" and len(fields) == 4:
                self.cells[fields[1]] = (fields[2], fields[3])
                self.pins[fields[1]] = []
            elif fields[0] == "pin" and len(fields) == 6:
                cell, pin, direction, clock, net = fields[1:]
                if cell not in self.cells:
                    raise FigureError(f"{path}:{number}: pin of an unknown cell")
                self.pins[cell].append((pin, direction, clock == "1", net))
                if direction == "OUTPUT":
                    self.driver[net] = ("cell", cell, pin)
                else:
                    self.loads.setdefault(net, []).append(("cell", cell, pin, clock == "1"))
            else:
                raise FigureError(f"{path}:{number}: unparsed line")
        if not self.clocks:
            raise FigureError(f"no clock in {path}")

    def kind(self, cell):
        return self.cells[cell][1]

    def outputs(self, cell):
        return [net for _, direction, _, net in self.pins[cell] if direction == "OUTPUT"]

    def clock_inputs(self, cell):
        return [net for _, direction, clock, net in self.pins[cell] if direction == "INPUT" and clock]

    def data_input(self, cell):
        nets = [net for _, direction, _, net in self.pins[cell] if direction == "INPUT"]
        return nets[0] if len(nets) == 1 else None


def clock_network(netlist):
    """Cells whose output carries a clock, from the clock ports down."""
    network = set()
    pending = [netlist.ports[source] for _, _, source in netlist.clocks if source in netlist.ports]
    seen = set(pending)
    while pending:
        net = pending.pop()
        for load in netlist.loads.get(net, []):
            if load[0] != "cell":
                continue
            _, cell, _, clock = load
            kind = netlist.kind(cell)
            if kind in ("buffer", "inverter") or (kind == "clock_gate" and clock):
                network.add(cell)
                for output in netlist.outputs(cell):
                    if output not in seen:
                        seen.add(output)
                        pending.append(output)
    return network


def trace_clock(netlist, network, net, memo, depth=0):
    """Root port of a clock net and whether a clock gate lies on the way."""
    if net in memo:
        return memo[net]
    if depth > 200:
        raise FigureError(f"clock path loops at {net}")
    driver = netlist.driver.get(net)
    if driver is None:
        raise FigureError(f"clock net {net} has no driver")
    if driver[0] == "port":
        result = (driver[1], False)
    else:
        cell = driver[1]
        if cell not in network:
            raise FigureError(f"clock net {net} is driven by {plain(cell)}, which is not in a clock tree")
        gate = netlist.kind(cell) == "clock_gate"
        inputs = netlist.clock_inputs(cell) if gate else [netlist.data_input(cell)]
        if len(inputs) != 1 or inputs[0] is None:
            raise FigureError(f"clock path through {plain(cell)} not traced")
        root, gated = trace_clock(netlist, network, inputs[0], memo, depth + 1)
        result = (root, gated or gate)
    memo[net] = result
    return result


def units_of(netlist):
    """First hierarchical name, else that of every load, else other."""
    unit = {}
    for cell in netlist.cells:
        name = plain(cell)
        if "." in name:
            unit[cell] = name.split(".", 1)[0]
    pending = [cell for cell in netlist.cells if cell not in unit]
    changed = True
    while changed:
        changed = False
        waiting = []
        for cell in pending:
            names = set()
            ready = True
            for net in netlist.outputs(cell):
                for load in netlist.loads.get(net, []):
                    if load[0] == "port":
                        names.add("other")
                    elif load[1] in unit:
                        names.add(unit[load[1]])
                    else:
                        ready = False
            if not ready:
                waiting.append(cell)
                continue
            unit[cell] = names.pop() if len(names) == 1 else "other"
            changed = True
        pending = waiting
    for cell in pending:
        unit[cell] = "other"
    return unit


# ------------------------------------------------------------------ dump
def count_edges(dump, windows, clock_net, accesses):
    """Rising edges of the clock port, and enabled edges of each SRAM clock pin.

    An enable is read as it stood before the time step of the edge, so a
    change that the same edge causes is not seen.
    """
    codes = {}
    with open(dump, errors="replace") as stream:
        scopes = []
        for line in stream:
            if line.startswith("$scope"):
                scopes.append(line.split()[2])
            elif line.startswith("$upscope"):
                scopes.pop()
            elif line.startswith("$var") and scopes == ["kava_rbe_tb", "dut"]:
                fields = line.split()
                if fields[2] == "1" and fields[5] == "$end":
                    codes[fields[4]] = fields[3]
            elif line.startswith("$enddefinitions"):
                break

        names = {clock_net} | {net for access in accesses for net in (access["clock_net"], access["enable_net"])}
        missing = sorted(name for name in names if name not in codes)
        if missing:
            raise FigureError(f"nets not in the dump as single bits: {', '.join(missing)}")

        by_clock = {}
        for index, access in enumerate(accesses):
            by_clock.setdefault(codes[access["clock_net"]], []).append(index)
        clock_code = codes[clock_net]
        watched = set(by_clock) | {codes[access["enable_net"]] for access in accesses} | {clock_code}

        enable_code = [codes[access["enable_net"]] for access in accesses]
        clock_codes = set(by_clock) | {clock_code}
        value = {code: "x" for code in watched}
        before = dict(value)
        changed_at = {code: -1 for code in watched}
        last_end = max(end for _, end in windows.values())
        clock_edges = {name: [] for name in windows}
        enabled = {name: [0] * len(accesses) for name in windows}
        edges = {name: [0] * len(accesses) for name in windows}
        undecided = []
        time = 0
        for line in stream:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if time >= last_end:
                    break
                continue
            if head not in "01xzXZ":
                continue
            code = line[1:].rstrip("\n")
            if code not in watched:
                continue
            old = value[code]
            if changed_at[code] != time:
                before[code] = old
                changed_at[code] = time
            value[code] = head
            if code not in clock_codes:
                continue
            window = next((name for name, (start, end) in windows.items() if start <= time < end), None)
            if window is None:
                continue
            if old not in "01" or head not in "01":
                if old != head:
                    undecided.append((window, time, line.strip()))
                continue
            if old != "0" or head != "1":
                continue
            if code == clock_code:
                clock_edges[window].append(time)
            for index in by_clock.get(code, ()):
                enable = enable_code[index]
                level = before[enable] if changed_at[enable] == time else value[enable]
                edges[window][index] += 1
                if level == "1":
                    enabled[window][index] += 1
                elif level != "0":
                    undecided.append((window, time, accesses[index]["enable_net"]))
        if time < last_end:
            raise FigureError(f"the dump ends at {time} ps, before the end of the windows")
    if undecided:
        name, time, net = undecided[0]
        raise FigureError(f"{len(undecided)} clock edges or enables unknown in the windows, "
                          f"first in the {name} window at {time} ps ({net})")
    return clock_edges, edges, enabled


# ------------------------------------------------------------------ one layout
def read_layout(folder, platform):
    folder = pathlib.Path(folder)
    summary = {}
    windows = {}
    for line in read_text(folder / "summary.txt").splitlines():
        fields = line.split()
        if fields and fields[0] == "window" and len(fields) == 5:
            windows[fields[1]] = (float(fields[2]), float(fields[3]), float(fields[4]))
        elif len(fields) == 2:
            summary[fields[0]] = fields[1]
        else:
            raise FigureError(f"unparsed line in {folder / 'summary.txt'}: {line}")
    name = summary.get("layout")
    if name is None or set(windows) != set(WINDOWS):
        raise FigureError(f"incomplete summary in {folder}")
    for window, (_, _, coverage) in windows.items():
        if coverage < COVERAGE_MIN:
            raise FigureError(f"{name}: {window} window has activity on {coverage:.1f}% of the pins only")

    netlist = Netlist(folder / "netlist.txt")
    network = clock_network(netlist)

    # SRAM clock and enable pins
    views = {}
    accesses = []
    macros = sorted(cell for cell in netlist.cells if netlist.kind(cell) == "macro")
    if not macros:
        raise FigureError(f"{name}: no SRAM macro in the netlist")
    for cell in macros:
        master = netlist.cells[cell][0]
        if master not in MACROS:
            raise FigureError(f"{name}: unknown macro {master} ({plain(cell)})")
        if master not in views:
            views[master] = macro_view(platform, master)
        nets = {pin: net for pin, _, _, net in netlist.pins[cell]}
        for clock, enable in MACROS[master]:
            if clock not in nets or enable not in nets:
                raise FigureError(f"{name}: {plain(cell)} has no net on {clock} or {enable}")
            accesses.append({"cell": cell, "master": master, "clock": clock, "enable": enable,
                             "clock_net": nets[clock], "enable_net": nets[enable],
                             "energy": views[master][0][clock]})

    # Groups of the standard cells
    memo = {}
    group = {}
    sequential_loads = set()
    for cell, (master, kind) in netlist.cells.items():
        if kind == "sequential":
            clocks = netlist.clock_inputs(cell)
            if len(clocks) != 1:
                raise FigureError(f"{name}: {plain(cell)} ({master}) has {len(clocks)} clock pins")
            sequential_loads.add(clocks[0])
    for cell, (master, kind) in netlist.cells.items():
        if kind == "macro":
            continue
        if cell in network:
            if kind != "clock_gate" and any(net in sequential_loads for net in netlist.outputs(cell)):
                group[cell] = "leaf"
            else:
                group[cell] = "tree"
        elif kind == "sequential":
            _, gated = trace_clock(netlist, network, netlist.clock_inputs(cell)[0], memo)
            group[cell] = "gated" if gated else "ungated"
        else:
            group[cell] = "combinational"
    unit = units_of(netlist)

    sram_nets = sorted({access["clock_net"] for access in accesses})
    sram_drivers = {}
    for net in sram_nets:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] != "cell":
            raise FigureError(f"{name}: SRAM clock net {net} has no driving cell")
        if len(netlist.outputs(driver[1])) != 1:
            raise FigureError(f"{name}: the driver of SRAM clock net {net} has several outputs")
        sram_drivers[driver[1]] = net

    core = [clock for clock in netlist.clocks if clock[0] == "core_clk"]
    if not core or core[0][2] not in netlist.ports:
        raise FigureError(f"{name}: no core_clk port among the clocks")
    period_ps = core[0][1]
    clock_edges, edges, enabled = count_edges(
        folder / "workload.vcd",
        {window: (round(start * 1000), round(end * 1000)) for window, (start, end, _) in windows.items()},
        netlist.ports[core[0][2]], accesses)

    layout = {"name": name, "parasitics": summary.get("parasitics", ""), "windows": {}, "macros": macros,
              "masters": {cell: netlist.cells[cell][0] for cell in macros}, "accesses": accesses}

    for window in WINDOWS:
        start, end, coverage = windows[window]
        length_s = (end - start) * 1e-9
        rises = clock_edges[window]
        if len(rises) < 2:
            raise FigureError(f"{name}: fewer than two core_clk edges in the {window} window")
        run_period = (rises[-1] - rises[0]) / (len(rises) - 1)
        if abs(run_period - period_ps) > 1.0:
            raise FigureError(f"{name}: the workload ran core_clk at {run_period:.1f} ps, "
                              f"the constraints give {period_ps:.1f} ps")

        cells = {plain(entry["name"]): entry for entry in read_json(folder / f"cells_{window}.json")}
        groups = read_json(folder / f"groups_{window}.json")
        try:
            timer_cells = sum(groups[key]["total"] for key in ("Sequential", "Combinational", "Clock"))
            timer_clock = groups["Clock"]["total"]
        except (KeyError, TypeError):
            raise FigureError(f"{name}: no group totals in groups_{window}.json")
        if len(cells) != len(netlist.cells) or any(plain(cell) not in cells for cell in netlist.cells):
            raise FigureError(f"{name}: the {window} cell report and the netlist hold different cells")

        power = {}
        by_unit = {}
        sram_net_power = 0.0
        cell_sum = 0.0
        for cell, cell_group in group.items():
            entry = cells[plain(cell)]
            total = entry["total"]
            cell_sum += total
            if cell in sram_drivers:
                sram_net_power += entry["switching"]
                total -= entry["switching"]
            power[cell_group] = power.get(cell_group, 0.0) + total
            row = by_unit.setdefault(unit[cell], {})
            row[cell_group] = row.get(cell_group, 0.0) + total
        if abs(cell_sum - timer_cells) > 1e-4 * max(timer_cells, 1e-9):
            raise FigureError(f"{name}: the {window} cells add up to {cell_sum * 1e3:.4f} mW, "
                              f"the groups of the timer to {timer_cells * 1e3:.4f} mW")

        sram = {}
        for cell in macros:
            sram[cell] = {"dynamic": 0.0, "leakage": views[netlist.cells[cell][0]][1], "pins": []}
        for index, access in enumerate(accesses):
            energy = enabled[window][index] * access["energy"]
            sram[access["cell"]]["dynamic"] += energy / length_s
            sram[access["cell"]]["pins"].append((access["clock"], enabled[window][index], edges[window][index]))

        layout["windows"][window] = {
            "start": start, "end": end, "coverage": coverage, "cycles": len(rises),
            "run_period": run_period, "groups": power, "by_unit": by_unit,
            "sram_nets": sram_net_power, "cells": timer_cells, "timer_clock": timer_clock,
            "without_nets": timer_cells - sram_net_power, "sram": sram,
            "sram_total": sum(entry["dynamic"] + entry["leakage"] for entry in sram.values()),
        }

    counts = {}
    for cell, cell_group in group.items():
        if cell_group in ("gated", "ungated"):
            row = counts.setdefault(unit[cell], {"gated": 0, "ungated": 0})
            row[cell_group] += 1
    layout["flop_counts"] = counts
    layout["clock_cells"] = sum(1 for value in group.values() if value in ("tree", "leaf"))
    layout["leaf_cells"] = sum(1 for value in group.values() if value == "leaf")
    return layout


# ------------------------------------------------------------------ tables
GROUP_ROWS = (("tree", "Clock tree above the leaf buffers"),
              ("leaf", "Leaf buffers"),
              ("gated", "Flops, gated"),
              ("ungated", "Flops, ungated"),
              ("combinational", "Combinational cells"))


def table(header, rows, align=None):
    cells = [header] + rows
    widths = [max(len(str(row[index])) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                               for index, (value, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.4f}"


def layout_section(layout, number):
    name = layout["name"]
    sustained = layout["windows"]["sustained"]
    idle = layout["windows"]["idle"]
    text = []
    title = f"{number}. Layout {name}"
    text += [title, "=" * len(title), ""]
    text.append(f"The windows are {sustained['start']:g} to {sustained['end']:g} ns (sustained, "
                f"{sustained['cycles']} cycles of core_clk) and {idle['start']:g} to {idle['end']:g} ns "
                f"(idle, {idle['cycles']} cycles). The parasitics are read from {layout['parasitics']}, and "
                f"the dump gives activity to {sustained['coverage']:.1f}% and {idle['coverage']:.1f}% of the pins.")
    text.append("")

    heading = f"{number}.1 Groups"
    text += [heading, "-" * len(heading), ""]
    text.append("The groups below, in mW at TT, add up to the totals of the last rows.")
    text.append("")
    rows = []
    for key, label in GROUP_ROWS:
        rows.append([label, mw(sustained["groups"].get(key, 0.0)), mw(idle["groups"].get(key, 0.0))])
    rows.append(["Standard cells without SRAM clock-pin nets", mw(sustained["without_nets"]), mw(idle["without_nets"])])
    rows.append(["SRAM clock-pin nets (estimate)", mw(sustained["sram_nets"]), mw(idle["sram_nets"])])
    rows.append(["Standard cells", mw(sustained["cells"]), mw(idle["cells"])])
    for cell in layout["macros"]:
        label = f"SRAM {plain(cell).rsplit('.', 1)[0]} ({layout['masters'][cell]})"
        values = [window["sram"][cell]["dynamic"] + window["sram"][cell]["leakage"] for window in (sustained, idle)]
        rows.append([label, mw(values[0]), mw(values[1])])
    rows.append(["SRAMs", mw(sustained["sram_total"]), mw(idle["sram_total"])])
    rows.append(["Total", mw(sustained["cells"] + sustained["sram_total"]), mw(idle["cells"] + idle["sram_total"])])
    text.append(table(["Group", "Sustained", "Idle"], rows))
    text.append("")
    text.append("The check below sums the groups and compares the clock rows with the timer's own clock group.")
    text.append("")
    rows = [["Sum of the groups"], ["Totals"], ["Difference"], ["Clock rows and SRAM clock-pin nets"],
            ["Clock group of the timer"]]
    for window in (sustained, idle):
        parts = sum(window["groups"].values()) + window["sram_nets"] + window["sram_total"]
        whole = window["cells"] + window["sram_total"]
        clock = window["groups"].get("tree", 0.0) + window["groups"].get("leaf", 0.0) + window["sram_nets"]
        for row, value in zip(rows, (parts, whole, parts - whole, clock, window["timer_clock"])):
            row.append(mw(value))
    text.append(table(["Check", "Sustained", "Idle"], rows))
    text.append("")

    heading = f"{number}.2 Units"
    text += [heading, "-" * len(heading), ""]
    text.append("Each window is split by unit in mW. A cell whose name has no unit takes that of every "
                "cell it drives, or else counts as other.")
    text.append("")
    units = sorted(set(sustained["by_unit"]) | set(idle["by_unit"]), key=lambda unit: (unit == "other", unit))
    for window_name, window in (("Sustained", sustained), ("Idle", idle)):
        rows = []
        for unit in units:
            row = window["by_unit"].get(unit, {})
            rows.append([unit] + [mw(row.get(key, 0.0)) for key, _ in GROUP_ROWS] + [mw(sum(row.values()))])
        rows.append(["Total"] + [mw(window["groups"].get(key, 0.0)) for key, _ in GROUP_ROWS] +
                    [mw(window["without_nets"])])
        text.append(f"{window_name} window:")
        text.append("")
        text.append(table(["Unit", "Tree", "Leaf", "Gated flops", "Ungated flops", "Combinational", "Total"], rows))
        text.append("")

    heading = f"{number}.3 Flops"
    text += [heading, "-" * len(heading), ""]
    text.append(f"The flops of each unit are counted below. A gated flop takes its clock through a clock "
                f"gate. The clock trees hold {layout['clock_cells']} cells, {layout['leaf_cells']} of them "
                f"leaf buffers.")
    text.append("")
    rows = []
    for unit in sorted(layout["flop_counts"], key=lambda unit: (unit == "other", unit)):
        row = layout["flop_counts"][unit]
        rows.append([unit, row["gated"], row["ungated"], row["gated"] + row["ungated"]])
    rows.append(["Total"] + [sum(row[key] for row in layout["flop_counts"].values()) for key in ("gated", "ungated")] +
                [sum(row["gated"] + row["ungated"] for row in layout["flop_counts"].values())])
    text.append(table(["Unit", "Gated", "Ungated", "Flops"], rows))
    text.append("")

    heading = f"{number}.4 SRAM accesses"
    text += [heading, "-" * len(heading), ""]
    text.append("Each SRAM clock pin is charged its energy per cycle on the rising edges at which its enable "
                "is high, counted in the dump. The edge columns give these edges over all rising edges of the "
                "pin in the window. Leakage is that of the view.")
    text.append("")
    rows = []
    for access in layout["accesses"]:
        cell = access["cell"]
        row = [f"{plain(cell).rsplit('.', 1)[0]}", f"{access['clock']}, {access['enable']}",
               f"{access['energy'] * 1e12:.3f}"]
        for window in (sustained, idle):
            for pin, count, total in window["sram"][cell]["pins"]:
                if pin == access["clock"]:
                    row.append(f"{count} / {total}")
        rows.append(row)
    text.append(table(["SRAM", "Pins", "pJ per cycle", "Sustained edges", "Idle edges"], rows))
    text.append("")
    return "\n".join(text)


def comparison(first, second):
    """Figures of the second layout against the first, with the targets."""
    figures = []

    def ratio(a, b):
        return b / a if a > 0 else float("inf")

    for window, cut in (("idle", IDLE_CUT_MIN), ("sustained", SUSTAINED_CUT_MIN)):
        a = first["windows"][window]["without_nets"]
        b = second["windows"][window]["without_nets"]
        figures.append((f"{window} standard cells without SRAM clock-pin nets", a, b, ratio(a, b),
                        f"at most {1 - cut / 100:.2f}", ratio(a, b) <= 1 - cut / 100))
    for window in WINDOWS:
        a = first["windows"][window]["sram_total"]
        b = second["windows"][window]["sram_total"]
        figures.append((f"{window} SRAMs", a, b, ratio(a, b), "at most 1.00", b <= a))
    for window in WINDOWS:
        a = first["windows"][window]["sram_nets"]
        b = second["windows"][window]["sram_nets"]
        figures.append((f"{window} SRAM clock-pin nets", a, b, ratio(a, b), "at most 1.00", b <= a))
    return figures


def idle_ratio(layout):
    return 100.0 * layout["windows"]["idle"]["cells"] / layout["windows"]["sustained"]["cells"]


# ------------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="kit folder with lib/NLDM")
    parser.add_argument("--report", required=True, help="reStructuredText report to write")
    parser.add_argument("layouts", nargs="+", help="folder of each layout, first the base")
    args = parser.parse_args()
    if len(args.layouts) > 2:
        print("POWER FIGURE FAIL at most two layouts")
        return 1

    try:
        layouts = [read_layout(folder, args.platform) for folder in args.layouts]
    except FigureError as error:
        print(f"POWER FIGURE FAIL {error}")
        return 1

    names = [layout["name"] for layout in layouts]
    title = "Power figure of " + " and ".join(names)
    text = ["=" * len(title), title, "=" * len(title), ""]
    text.append("Standard cells are taken from the kit's Liberty at TT with the activity of each window of "
                "the workload run. The SRAM clock-pin nets are an estimate, because their load is the clock-pin "
                "capacitance of the abstract view.")
    text.append("")
    for number, layout in enumerate(layouts, 1):
        text.append(layout_section(layout, number))

    verdict = "PASS"
    if len(layouts) == 2:
        first, second = layouts
        figures = comparison(first, second)
        limit_ratio = idle_ratio(second)
        heading = f"{len(layouts) + 1}. {second['name']} against {first['name']}"
        text += [heading, "=" * len(heading), ""]
        text.append("The figures below are in mW, with the ratio of the second layout to the first.")
        text.append("")
        rows = [[label, mw(a), mw(b), f"{value:.3f}", target, "pass" if passed else "fail"]
                for label, a, b, value, target, passed in figures]
        rows.append([f"idle ratio of {second['name']}, standard cells", "", "", f"{limit_ratio:.1f}%",
                     f"at most {IDLE_RATIO_MAX:g}%", "pass" if limit_ratio <= IDLE_RATIO_MAX else "fail"])
        text.append(table(["Figure", first["name"], second["name"], "Ratio", "Target", "Result"], rows))
        text.append("")
        if not all(figure[5] for figure in figures) or limit_ratio > IDLE_RATIO_MAX:
            verdict = "FAIL"
        summary = ", ".join(f"{label} {value:.3f}" for label, _, _, value, _, _ in figures)
        missed = [f"{label} ({target})" for label, _, _, _, target, passed in figures if not passed]
        if limit_ratio > IDLE_RATIO_MAX:
            missed.append(f"idle ratio (at most {IDLE_RATIO_MAX:g}%)")
        line = (f"POWER FIGURE {verdict} {second['name']} against {first['name']}: {summary}, "
                f"idle ratio {limit_ratio:.1f}%" + (", missed " + ", ".join(missed) if missed else ""))
    else:
        layout = layouts[0]
        line = (f"POWER FIGURE PASS {layout['name']}: sustained {layout['windows']['sustained']['cells'] * 1e3:.3f} mW "
                f"and idle {layout['windows']['idle']['cells'] * 1e3:.3f} mW of standard cells, "
                f"{layout['windows']['sustained']['sram_nets'] * 1e3:.3f} and {layout['windows']['idle']['sram_nets'] * 1e3:.3f} mW "
                f"of them on SRAM clock-pin nets, SRAMs {layout['windows']['sustained']['sram_total'] * 1e3:.3f} and "
                f"{layout['windows']['idle']['sram_total'] * 1e3:.3f} mW, idle ratio {idle_ratio(layout):.1f}%")

    report = "\n".join(text).rstrip() + "\n"
    pathlib.Path(args.report).write_text(report)
    print(report)
    print(f"report {args.report}")
    print(line)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
