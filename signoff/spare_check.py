#!/usr/bin/env python3
# ==============================================================================
# spare_check.py
# Spare cell rules on a dumped layout and its table
# ==============================================================================

import argparse
import collections
import math
import re
import sys

ROLES = {
    "inv0":  ("INVx2_ASAP7_75t_R",   "INV"),
    "inv1":  ("INVx2_ASAP7_75t_R",   "INV"),
    "nand0": ("NAND2x1_ASAP7_75t_R", "NAND2"),
    "nand1": ("NAND2x1_ASAP7_75t_R", "NAND2"),
    "nor0":  ("NOR2x1_ASAP7_75t_R",  "NOR2"),
    "nor1":  ("NOR2x1_ASAP7_75t_R",  "NOR2"),
    "aoi":   ("AOI22x1_ASAP7_75t_R", "AOI22"),
    "oai":   ("OAI22x1_ASAP7_75t_R", "OAI22"),
    "xor":   ("XOR2x1_ASAP7_75t_R",  "XOR2"),
    "ao":    ("AO21x1_ASAP7_75t_R",  "AO21"),
    "buf":   ("BUFx4_ASAP7_75t_R",   "BUF"),
    "flop0": ("SDFHx1_ASAP7_75t_R",  "SDFH"),
    "flop1": ("SDFHx1_ASAP7_75t_R",  "SDFH"),
    "tielo": ("TIELOx1_ASAP7_75t_R", "TIELO"),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", "TIEHI"),
}
SPARE_TYPES = ["INV", "NAND2", "NOR2", "AOI22", "OAI22", "XOR2", "AO21", "BUF", "SDFH"]
TIED_HIGH = {"NAND2", "AOI22", "AO21"}
CLOCK_PORTS = ("core_clk", "cfg_clk")
HANDSHAKES = [
    "u_regport.armed", "u_staging.g_stream[0].ready_q", "u_staging.g_stream[1].ready_q",
    "u_recon.rc_tvalid", "u_issue_queue.out_valid", "u_scanner.bu_ready",
]
CHAINS = 16
LEAF_SINKS = 32
RULES = ["input", "table", "tied", "open", "region", "reach", "leaf", "chain", "port", "margin"]

# The table rounds places to the nanometre, one database unit, so a place
# may differ from the layout's by that rounding.
SPARE_NAME = re.compile(r"^spare_(\d{2,})_([a-z0-9]+)$")
PLACE_TOLERANCE = 0.0015
EDGE_TOLERANCE = 1e-4
LIMITED_FIX = "full-layer-release-only"


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def integer(text, where):
    if not re.fullmatch(r"-?\d+", text):
        raise InputError(f"{where}: '{text}' is not an integer")
    return int(text)


# ------------------------------------------------------------------ facts
SECTIONS = collections.OrderedDict([
    ("header",        {"layout": 2, "spef": 2, "dbu": 2, "timing": 3}),
    ("instances",     {"inst": 7}),
    ("pins",          {"pin": 5}),
    ("nets",          {"net": 4}),
    ("terminals",     {"term": 6}),
    ("clock_leaves",  {"leaf": 6}),
    ("scan_enables",  {"enable": 6}),
    ("chains",        {"chain": 5}),
    ("chain_members", {"member": 4}),
    ("handshakes",    {"handshake": 4}),
    ("flops",         {"flop": 6}),
])


class Facts:
    def __init__(self, path):
        try:
            with open(path) as channel:
                lines = channel.read().splitlines()
        except OSError as error:
            raise InputError(f"facts file {path} not readable: {error.strerror}")
        index = 0
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith("#")):
            index += 1
        if index == len(lines) or lines[index].split() != ["spare_facts", "1"]:
            raise InputError(f"{path}: no 'spare_facts 1' line ahead of the sections")

        records = {}
        index += 1
        ended = False
        while index < len(lines):
            fields = lines[index].split()
            where = f"{path}:{index + 1}"
            if fields == ["end"]:
                ended = True
                if any(line.strip() for line in lines[index + 1:]):
                    raise InputError(f"{where}: lines after 'end'")
                break
            if len(fields) != 3 or fields[0] != "section":
                raise InputError(f"{where}: line not parsed, a section header was expected")
            name = fields[1]
            if name not in SECTIONS:
                raise InputError(f"{where}: unknown section '{name}'")
            if name in records:
                raise InputError(f"{where}: section '{name}' given twice")
            count = integer(fields[2], where)
            body = lines[index + 1:index + 1 + count]
            if len(body) != count:
                raise InputError(f"{where}: section '{name}' holds {len(body)} of {count} lines")
            shapes = SECTIONS[name]
            parsed = []
            for offset, line in enumerate(body):
                row = line.split()
                line_where = f"{path}:{index + 2 + offset}"
                if not row or row[0] not in shapes or len(row) != shapes[row[0]]:
                    raise InputError(f"{line_where}: line not parsed in section '{name}': {line.strip()}")
                parsed.append((line_where, row))
            records[name] = parsed
            index += 1 + count
        if not ended:
            raise InputError(f"{path}: no 'end' line, the file is incomplete")
        missing = [name for name in SECTIONS if name not in records]
        if missing:
            raise InputError(f"{path}: section missing: {', '.join(missing)}")
        self.read(records)

    def read(self, records):
        self.header = {}
        for where, row in records["header"]:
            self.header[row[0]] = row[1:]
        for key in SECTIONS["header"]:
            if key not in self.header:
                raise InputError(f"header has no '{key}' line")

        self.instances = {}
        for where, row in records["instances"]:
            name = plain(row[1])
            if name in self.instances:
                raise InputError(f"{where}: instance {name} given twice")
            box = [number(value, where) for value in row[3:7]]
            self.instances[name] = {"master": row[2], "box": box}

        self.pins = collections.defaultdict(dict)
        for where, row in records["pins"]:
            name = plain(row[1])
            if name not in self.instances:
                raise InputError(f"{where}: pin of unknown instance {name}")
            if row[3] not in ("in", "out"):
                raise InputError(f"{where}: direction '{row[3]}' is neither in nor out")
            net = None if row[4] == "-" else plain(row[4])
            self.pins[name][row[2]] = (row[3], net)

        self.nets = {}
        for where, row in records["nets"]:
            self.nets[plain(row[1])] = {"drivers": integer(row[2], where), "loads": integer(row[3], where),
                                        "drv": [], "load": []}
        for where, row in records["terminals"]:
            net = plain(row[1])
            if net not in self.nets:
                raise InputError(f"{where}: terminal of unlisted net {net}")
            if row[2] not in ("drv", "load"):
                raise InputError(f"{where}: terminal role '{row[2]}' is neither drv nor load")
            self.nets[net][row[2]].append((plain(row[3]), row[4], row[5]))
        for net, entry in self.nets.items():
            if len(entry["drv"]) != entry["drivers"] or len(entry["load"]) != entry["loads"]:
                raise InputError(f"net {net}: terminals do not add up to its counts")

        self.leaves = {}
        for where, row in records["clock_leaves"]:
            if row[3] not in ("port", "gate", "cell", "none"):
                raise InputError(f"{where}: leaf root kind '{row[3]}' unknown")
            self.leaves[plain(row[1])] = {"sinks": integer(row[2], where), "kind": row[3],
                                          "root": plain(row[4]), "domain": row[5]}

        self.enables = {}
        for where, row in records["scan_enables"]:
            if row[3] not in ("port", "gate", "cell", "none"):
                raise InputError(f"{where}: enable source kind '{row[3]}' unknown")
            self.enables[plain(row[1])] = (row[3], plain(row[4]), integer(row[5], where))

        self.chains = {}
        for where, row in records["chains"]:
            self.chains[integer(row[1], where)] = {"flops": integer(row[2], where),
                                                   "lockups": integer(row[3], where), "end": plain(row[4])}
        self.members = {}
        for where, row in records["chain_members"]:
            self.members[plain(row[3])] = (integer(row[1], where), integer(row[2], where))

        self.handshakes = []
        for where, row in records["handshakes"]:
            inst = None if row[2] == "-" else plain(row[2])
            leaf = None if row[3] == "-" else plain(row[3])
            self.handshakes.append((plain(row[1]), inst, leaf))

        self.flops = []
        for where, row in records["flops"]:
            slack = None if row[5] == "-" else number(row[5], where)
            self.flops.append((plain(row[1]), row[2], number(row[3], where), number(row[4], where), slack))


# ------------------------------------------------------------------ table
class Table:
    def __init__(self, path, report):
        self.groups = collections.OrderedDict()
        self.cells = collections.OrderedDict()
        self.flops = {}
        self.limited = collections.OrderedDict()
        try:
            with open(path) as channel:
                lines = channel.read().splitlines()
        except OSError as error:
            report("input", f"table {path} not readable: {error.strerror}")
            return
        for line_number, line in enumerate(lines, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            where = f"{path}:{line_number}"
            try:
                self.parse(fields, where, report)
            except InputError as error:
                report("input", str(error))

    def parse(self, fields, where, report):
        kind = fields[0]
        if kind == "limited":
            self.parse_limited(fields, where, report)
            return
        shapes = {"group": 12, "cell": 6, "flop": 8}
        if kind not in shapes or len(fields) != shapes[kind]:
            raise InputError(f"{where}: line not parsed: {' '.join(fields)}")
        group = fields[1]
        if not re.fullmatch(r"\d{2,}", group):
            raise InputError(f"{where}: group '{group}' is not two or more digits")
        if kind == "group":
            if fields[2] not in ("control", "datapath"):
                raise InputError(f"{where}: group kind '{fields[2]}' is neither control nor datapath")
            x0, y0, x1, y1, cx, cy = (number(value, where) for value in fields[3:9])
            for value in fields[9:11]:
                if value != "-":
                    number(value, where)
            integer(fields[11], where)
            if x1 <= x0 or y1 <= y0:
                raise InputError(f"{where}: group {group} has an empty box")
            if group in self.groups:
                report("table", f"group {group} is listed twice")
                return
            self.groups[group] = {"kind": fields[2], "box": (x0, y0, x1, y1)}
        elif kind == "cell":
            name, master = plain(fields[2]), fields[3]
            x, y = number(fields[4], where), number(fields[5], where)
            if name in self.cells:
                report("table", f"cell {name} is listed twice")
                return
            self.cells[name] = {"group": group, "master": master, "place": (x, y)}
        else:
            name = plain(fields[2])
            if fields[4] not in CLOCK_PORTS:
                raise InputError(f"{where}: domain '{fields[4]}' is neither core_clk nor cfg_clk")
            chain = integer(fields[6], where)
            if not 0 <= chain < CHAINS:
                raise InputError(f"{where}: chain {chain} is outside 0 to {CHAINS - 1}")
            integer(fields[7], where)
            if name in self.flops:
                report("table", f"flop {name} is listed twice")
                return
            self.flops[name] = {"group": group, "leaf": plain(fields[3]), "domain": fields[4],
                                "enable": plain(fields[5]), "chain": chain}

    def parse_limited(self, fields, where, report):
        if len(fields) != 4 or fields[3] != LIMITED_FIX:
            raise InputError(f"{where}: line not parsed: {' '.join(fields)}")
        if fields[2] != "-":
            number(fields[2], where)
        name = plain(fields[1])
        if name in self.limited:
            report("table", f"limited endpoint {name} is listed twice")
            return
        self.limited[name] = fields[2]


# ------------------------------------------------------------------ margin list
# Each line names a register, its slack in ps and a reason, which runs to
# the end of the line and may hold a '#'.
class MarginList:
    def __init__(self, path, report):
        self.entries = collections.OrderedDict()
        self.readable = True
        try:
            with open(path) as channel:
                lines = channel.read().splitlines()
        except OSError as error:
            report("input", f"margin list {path} not readable: {error.strerror}")
            self.readable = False
            return
        for line_number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            where = f"{path}:{line_number}"
            try:
                self.parse(text, where, report)
            except InputError as error:
                report("input", str(error))

    def parse(self, text, where, report):
        fields = text.split(None, 2)
        if len(fields) < 2:
            raise InputError(f"{where}: line not parsed, register, slack and reason expected: {text}")
        name = plain(fields[0])
        if "/" in name:
            raise InputError(f"{where}: {name} names a pin, the list takes the register")
        slack = number(fields[1], where)
        if len(fields) < 3:
            raise InputError(f"{where}: {name} is listed without a reason")
        if name in self.entries:
            raise InputError(f"{where}: {name} is listed twice")
        self.entries[name] = {"slack": slack, "reason": fields[2]}


# ------------------------------------------------------------------ rules
class Check:
    def __init__(self, options):
        self.options = options
        self.items = []
        self.notes = []
        self.margin_list = None

    def fail(self, rule, text):
        self.items.append((rule, text))

    def run(self):
        try:
            self.facts = Facts(self.options.facts)
        except InputError as error:
            self.fail("input", str(error))
            return
        self.table = Table(self.options.table, self.fail)
        if self.options.margin_list is not None:
            self.margin_list = MarginList(self.options.margin_list, self.fail)
        self.units = set(self.options.control_units.split())
        self.reach = self.options.reach
        self.spares = self.collect()
        self.control = self.control_flops()
        self.rule_table()
        self.rule_tied()
        self.rule_open()
        self.rule_region()
        self.rule_reach()
        self.rule_leaf()
        self.rule_chain()
        self.rule_port()
        self.rule_margin()

    # Spares of the table that the layout holds, by instance name.
    def collect(self):
        found = {}
        for name, cell in self.table.cells.items():
            match = SPARE_NAME.match(name)
            if not match or match.group(2) not in ROLES or match.group(1) != cell["group"]:
                continue
            if name not in self.facts.instances:
                continue
            inst = self.facts.instances[name]
            x0, y0, x1, y1 = inst["box"]
            role = match.group(2)
            found[name] = {"group": cell["group"], "role": role, "type": ROLES[role][1],
                           "master": inst["master"], "good_master": inst["master"] == ROLES[role][0],
                           "centre": ((x0 + x1) / 2, (y0 + y1) / 2)}
        return found

    def control_flops(self):
        def bus(name):
            return re.sub(r"\[\d+\]", "[]", name.split("$", 1)[0])
        registers = [flop for flop in self.facts.flops
                     if re.match(r"(SDF|DFF)", flop[1]) and not flop[0].startswith("spare_")]
        width = collections.Counter(bus(flop[0]) for flop in registers)
        return [flop for flop in registers
                if flop[0].split(".", 1)[0] in self.units and width[bus(flop[0])] < self.options.array_bits]

    def of_role(self, group, role):
        name = f"spare_{group}_{role}"
        return name if name in self.spares else None

    # ---------------------------------------------------------------- 1 table
    def rule_table(self):
        table = self.table
        if not table.groups:
            self.fail("table", "the table lists no group")
        if not self.facts.instances:
            self.fail("table", "the layout holds no spare_* instance")
        members = collections.defaultdict(dict)
        for name, cell in table.cells.items():
            match = SPARE_NAME.match(name)
            group = cell["group"]
            if not match or match.group(2) not in ROLES or match.group(1) != group:
                self.fail("table", f"group {group}: cell {name} is not named spare_{group}_<role>")
                continue
            role = match.group(2)
            members[group][role] = name
            if group not in table.groups:
                self.fail("table", f"cell {name} belongs to group {group}, which has no group line")
            if cell["master"] != ROLES[role][0]:
                self.fail("table", f"{name} is listed as {cell['master']}, its role takes {ROLES[role][0]}")
            inst = self.facts.instances.get(name)
            if inst is None:
                self.fail("table", f"group {group}: {name} is not in the layout")
                continue
            if inst["master"] != cell["master"]:
                self.fail("table", f"{name} is a {inst['master']} in the layout, the table lists {cell['master']}")
            x, y = cell["place"]
            if abs(inst["box"][0] - x) > PLACE_TOLERANCE or abs(inst["box"][1] - y) > PLACE_TOLERANCE:
                self.fail("table", f"{name} is at ({inst['box'][0]:.3f}, {inst['box'][1]:.3f}) in the layout, "
                                   f"the table lists ({x:.3f}, {y:.3f})")
        for group in table.groups:
            absent = [role for role in ROLES if role not in members[group]]
            if absent:
                self.fail("table", f"group {group} lists no cell for {', '.join(absent)}")
            for role in ("flop0", "flop1"):
                name = f"spare_{group}_{role}"
                if name not in table.flops:
                    self.fail("table", f"group {group} has no flop line for {name}")
        for name, flop in table.flops.items():
            cell = table.cells.get(name)
            if cell is None or not name.endswith(("_flop0", "_flop1")) or cell["group"] != flop["group"]:
                self.fail("table", f"flop line of {name} matches no flop cell of group {flop['group']}")
        for name in self.facts.instances:
            if name not in table.cells:
                self.fail("table", f"{name} is in the layout but not in the table")
        self.check_limited()

    # Limited lines against the margin list
    def check_limited(self):
        limited = self.table.limited
        if self.margin_list is None:
            if limited:
                self.fail("table", f"the table marks {len(limited)} endpoints as limited, "
                                   f"but no margin list is given")
            return
        if not self.margin_list.readable:
            return
        entries = self.margin_list.entries
        for name in entries:
            if name not in limited:
                self.fail("table", f"{name} is in the margin list but not marked limited in the table")
        for name in limited:
            if name not in entries:
                self.fail("table", f"{name} is marked limited in the table but is not in the margin list")

    # ---------------------------------------------------------------- 2 tied
    def rule_tied(self):
        for name, spare in sorted(self.spares.items()):
            kind = spare["type"]
            if kind in ("TIELO", "TIEHI"):
                continue
            group = spare["group"]
            if kind == "SDFH":
                inputs = ["D"]
                polarity = "tielo"
                self.check_enable(name)
            else:
                inputs = [pin for pin, (direction, net) in sorted(self.facts.pins[name].items()) if direction == "in"]
                polarity = "tiehi" if kind in TIED_HIGH else "tielo"
                if not inputs:
                    self.fail("tied", f"{name} has no input pin in the facts")
            tie = f"spare_{group}_{polarity}"
            for pin in inputs:
                direction, net = self.facts.pins[name].get(pin, ("in", None))
                if net is None:
                    self.fail("tied", f"{name}/{pin} is on no net, it must be on {tie}")
                    continue
                entry = self.facts.nets.get(net)
                if entry is None:
                    self.fail("tied", f"{name}/{pin}: net {net} is not in the facts")
                    continue
                drivers = entry["drv"]
                if len(drivers) != 1 or drivers[0][0] != tie:
                    shown = ", ".join(f"{inst}/{pin_}" if inst != "-" else f"port {pin_}"
                                      for inst, pin_, master in drivers) or "nothing"
                    self.fail("tied", f"{name}/{pin} is on net {net} driven by {shown}, not by {tie}")

    def check_enable(self, name):
        direction, net = self.facts.pins[name].get("SE", ("in", None))
        if net is None:
            self.fail("tied", f"{name}/SE is on no net")
            return
        source = self.facts.enables.get(name)
        if source is None:
            self.fail("tied", f"{name}/SE has no traced source in the facts")
        elif source[:2] != ("port", "scan_en"):
            self.fail("tied", f"{name}/SE on net {net} reaches {source[0]} {source[1]}, "
                              f"not port scan_en through buffers and inverters")
        elif source[2] % 2:
            self.fail("tied", f"{name}/SE on net {net} is scan_en inverted, through {source[2]} inverters")

    # ---------------------------------------------------------------- 3 open
    def rule_open(self):
        for name, spare in sorted(self.spares.items()):
            kind = spare["type"]
            group = spare["group"]
            for pin, (direction, net) in sorted(self.facts.pins[name].items()):
                if direction != "out" or net is None:
                    continue
                entry = self.facts.nets.get(net)
                if entry is None:
                    self.fail("open", f"{name}/{pin}: net {net} is not in the facts")
                    continue
                loads = entry["load"]
                if kind in ("TIELO", "TIEHI"):
                    for inst, pin_, master in loads:
                        if not inst.startswith(f"spare_{group}_"):
                            target = f"port {pin_}" if inst == "-" else f"{inst}/{pin_}"
                            self.fail("open", f"{name} drives {target}, outside group {group}")
                elif kind == "SDFH":
                    continue
                elif loads:
                    shown = ", ".join(f"port {pin_}" if inst == "-" else f"{inst}/{pin_}" for inst, pin_, master in loads)
                    self.fail("open", f"{name}/{pin} drives net {net} with {len(loads)} load(s): {shown}")
            if kind == "SDFH":
                self.check_scan_output(name)

    def check_scan_output(self, name):
        direction, net = self.facts.pins[name].get("QN", ("out", None))
        if net is None:
            self.fail("open", f"{name}/QN is on no net, it must drive one scan input")
            return
        entry = self.facts.nets.get(net)
        if entry is None:
            self.fail("open", f"{name}/QN: net {net} is not in the facts")
            return
        loads = entry["load"]
        if len(loads) != 1:
            self.fail("open", f"{name}/QN drives {len(loads)} loads on net {net}, exactly one scan input is allowed")
            return
        inst, pin, master = loads[0]
        if not ((master.startswith("SDF") and pin == "SI") or (master.startswith("DLLx1") and pin == "D")
                or inst.startswith("scan_out_gate_")):
            target = f"port {pin}" if inst == "-" else f"{inst}/{pin} ({master})"
            self.fail("open", f"{name}/QN drives {target}, which is not a scan input")

    # ---------------------------------------------------------------- 4 region
    def rule_region(self):
        for name, spare in sorted(self.spares.items()):
            if spare["type"] in ("TIELO", "TIEHI"):
                continue
            group = self.table.groups.get(spare["group"])
            if group is None:
                continue
            x0, y0, x1, y1 = group["box"]
            x, y = spare["centre"]
            if not (x0 - EDGE_TOLERANCE <= x <= x1 + EDGE_TOLERANCE and y0 - EDGE_TOLERANCE <= y <= y1 + EDGE_TOLERANCE):
                self.fail("region", f"{name} has its centre at ({x:.3f}, {y:.3f}), outside the box of group "
                                    f"{spare['group']} ({x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f})")

    # ---------------------------------------------------------------- 5 reach
    # Spares are binned on a grid of the reach, so that each flop looks at
    # nine bins only.
    def binned(self, kinds):
        bins = collections.defaultdict(list)
        for name, spare in self.spares.items():
            if spare["type"] in kinds and spare["good_master"]:
                x, y = spare["centre"]
                bins[(math.floor(x / self.reach), math.floor(y / self.reach))].append(spare)
        return bins

    def near(self, bins, x, y):
        column, row = math.floor(x / self.reach), math.floor(y / self.reach)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for spare in bins.get((column + dx, row + dy), ()):
                    sx, sy = spare["centre"]
                    if abs(sx - x) + abs(sy - y) <= self.reach + 1e-9:
                        yield spare

    def rule_reach(self):
        bins = self.binned(SPARE_TYPES)
        self.covered = 0
        for name, master, x, y, slack in self.control:
            found = {spare["type"] for spare in self.near(bins, x, y)}
            absent = [kind for kind in SPARE_TYPES if kind not in found]
            if absent:
                self.fail("reach", f"{name} at ({x:.3f}, {y:.3f}) has no {', '.join(absent)} spare "
                                   f"within {self.reach:g} um")
            else:
                self.covered += 1

    # ---------------------------------------------------------------- 6 leaf
    def rule_leaf(self):
        for name, spare in sorted(self.spares.items()):
            if spare["type"] != "SDFH":
                continue
            direction, net = self.facts.pins[name].get("CLK", ("in", None))
            if net is None:
                self.fail("leaf", f"{name}/CLK is on no net")
                continue
            leaf = self.facts.leaves.get(net)
            if leaf is None:
                self.fail("leaf", f"{name}/CLK: leaf {net} has no traced root in the facts")
                continue
            if leaf["kind"] == "port" and leaf["root"] in CLOCK_PORTS:
                enable = "free"
            elif leaf["kind"] == "gate" and "u_unit_gate" in leaf["root"]:
                enable = leaf["root"]
            else:
                enable = None
                what = {"gate": "clock gate", "port": "port", "cell": "cell", "none": "no driver"}[leaf["kind"]]
                self.fail("leaf", f"{name}/CLK is on leaf {net}, driven from {what} {leaf['root']}, "
                                  f"not from a clock port or a unit gate")
            if leaf["sinks"] > LEAF_SINKS:
                self.fail("leaf", f"{name}/CLK is on leaf {net}, which holds {leaf['sinks']} clock sinks, "
                                  f"more than {LEAF_SINKS}")
            listed = self.table.flops.get(name)
            if listed is None:
                continue
            if listed["leaf"] != net:
                self.fail("leaf", f"{name}/CLK is on {net}, the table lists {listed['leaf']}")
            if leaf["domain"] != listed["domain"]:
                self.fail("leaf", f"{name} is clocked from {leaf['domain']}, the table lists {listed['domain']}")
            if enable is not None and enable != listed["enable"]:
                self.fail("leaf", f"{name} is enabled by {enable}, the table lists {listed['enable']}")

    # ---------------------------------------------------------------- 7 chain
    def rule_chain(self):
        chains = self.facts.chains
        if len(chains) != CHAINS:
            self.fail("chain", f"{len(chains)} chains traced from scan_in, {CHAINS} expected")
        for index, chain in sorted(chains.items()):
            if not chain["end"].startswith("scan_out_gate_"):
                self.fail("chain", f"chain {index} stops after {chain['flops']} flops without a scan output "
                                   f"gate ({chain['end']})")
        for name, spare in sorted(self.spares.items()):
            if spare["type"] != "SDFH":
                continue
            member = self.facts.members.get(name)
            listed = self.table.flops.get(name)
            if member is None:
                self.fail("chain", f"{name} is in no chain traced from scan_in")
            elif listed is not None and member[0] != listed["chain"]:
                self.fail("chain", f"{name} is in chain {member[0]}, the table lists chain {listed['chain']}")

    # ---------------------------------------------------------------- 8 port leaves
    def rule_port(self):
        spare_leaves = collections.defaultdict(list)
        for name, spare in self.spares.items():
            if spare["type"] == "SDFH":
                direction, net = self.facts.pins[name].get("CLK", ("in", None))
                if net is not None:
                    spare_leaves[net].append(name)
        listed = collections.defaultdict(list)
        for prefix, inst, leaf in self.facts.handshakes:
            listed[prefix].append((inst, leaf))
        for prefix in HANDSHAKES:
            if prefix not in listed:
                self.fail("port", f"no facts for the handshake flop {prefix}")
                continue
            for inst, leaf in listed[prefix]:
                if inst is None:
                    self.fail("port", f"no flop named {prefix} in the layout")
                elif leaf is None:
                    self.fail("port", f"{inst}/CLK is on no net")
                elif not spare_leaves.get(leaf):
                    self.fail("port", f"leaf {leaf} of {inst} carries no spare flop")

    # ---------------------------------------------------------------- 9 margin
    def rule_margin(self):
        bins = self.binned(SPARE_TYPES)
        margin = self.options.margin
        entries = self.margin_list.entries if self.margin_list is not None else {}
        self.within = 0
        self.untimed = 0
        self.worst = None
        self.worst_unlisted = None
        self.listed = 0
        found = set()
        for name, master, x, y, slack in self.control:
            if not any(True for spare in self.near(bins, x, y)):
                continue
            self.within += 1
            entry = entries.get(name)
            if entry is not None:
                found.add(name)
            if slack is None:
                self.untimed += 1
                if entry is not None:
                    self.notes.append(f"NOTE    {name}/D is listed at {entry['slack']:+.1f} ps but is untimed")
                continue
            if self.worst is None or slack < self.worst:
                self.worst = slack
            if entry is None and (self.worst_unlisted is None or slack < self.worst_unlisted):
                self.worst_unlisted = slack
            if slack >= margin:
                if entry is not None:
                    self.notes.append(f"NOTE    {name}/D is listed at {entry['slack']:+.1f} ps but has "
                                      f"{slack:+.1f} ps, which meets the margin of {margin:g} ps")
            elif entry is None:
                self.fail("margin", f"{name}/D has {slack:+.1f} ps of setup slack, below the margin of "
                                    f"{margin:g} ps within reach of a spare")
            else:
                self.listed += 1
                self.notes.append(f"LISTED  {name}/D has {slack:+.1f} ps (listed {entry['slack']:+.1f} ps), "
                                  f"below the margin of {margin:g} ps: {entry['reason']}")
                if slack < 0:
                    self.notes.append(f"NOTE    {name}/D has negative setup slack, which sign-off's timing fails")

        control = {flop[0] for flop in self.control}
        flops = {flop[0] for flop in self.facts.flops}
        for name in entries:
            if name in found:
                continue
            if name in control:
                why = "a control flop out of reach of every spare"
            elif name in flops:
                why = "a flop outside the control registers"
            else:
                why = "no flop of the layout"
            self.fail("margin", f"{name} is in the margin list but is {why}")

    # ---------------------------------------------------------------- verdict
    def summary(self):
        if self.items:
            return f"SPARE CHECK FAIL {len(self.items)} items"
        spares = sum(1 for spare in self.spares.values() if spare["type"] not in ("TIELO", "TIEHI"))
        chains = len({self.facts.members[name][0] for name in self.spares if name in self.facts.members})
        worst = "no timed endpoint" if self.worst is None else f"worst {self.worst:+.1f} ps"
        listed = ""
        if self.margin_list is not None:
            unlisted = "none" if self.worst_unlisted is None else f"{self.worst_unlisted:+.1f} ps"
            listed = f", {self.listed} listed below it, worst unlisted {unlisted}"
        return (f"SPARE CHECK PASS {len(self.table.groups)} groups, {spares} spares, "
                f"{self.covered} control flops within reach of all {len(SPARE_TYPES)} types, "
                f"spare flops in {chains} chains, setup within reach {worst} "
                f"(margin {self.options.margin:g} ps, {self.untimed} untimed{listed})")


def main():
    parser = argparse.ArgumentParser(description="Spare cell check of a layout against its spare table.")
    parser.add_argument("facts", help="facts file written by spare_dump.tcl")
    parser.add_argument("table", help="spare table of the flow")
    parser.add_argument("--reach", type=float, required=True, help="reach in um")
    parser.add_argument("--control-units", required=True, help="units whose small registers are control flops")
    parser.add_argument("--array-bits", type=int, required=True, help="register width from which a bus is an array")
    parser.add_argument("--margin", type=float, required=True, help="setup margin in ps")
    parser.add_argument("--margin-list", help="endpoints that may stay below the margin, with slack and reason")
    parser.add_argument("--fault", help="name of a deliberate fault that the check must catch")
    parser.add_argument("--expect", help="rule that the fault must fail")
    parser.add_argument("--allow", default="", help="rules that the fault may fail besides, comma separated")
    options = parser.parse_args()
    if options.reach <= 0:
        parser.error("--reach must be positive")

    check = Check(options)
    check.run()
    for rule, text in check.items:
        print(f"FAIL {rule:<7} {text}")
    for text in check.notes:
        print(text)
    print(check.summary())
    if options.fault is None:
        return 0 if not check.items else 1

    # A fault passes when the check fails on the expected rule and on no
    # rule outside the allowed ones.
    counts = collections.Counter(rule for rule, text in check.items)
    allowed = {options.expect} | {rule for rule in options.allow.split(",") if rule}
    shown = ", ".join(f"{rule} ({counts[rule]})" for rule in RULES if counts[rule])
    if not counts:
        print(f"SPARE FAULT {options.fault} FAIL the check passes")
        return 1
    if options.expect not in counts:
        print(f"SPARE FAULT {options.fault} FAIL the check misses {options.expect}, it fails on {shown}")
        return 1
    beyond = [rule for rule in RULES if counts[rule] and rule not in allowed]
    if beyond:
        print(f"SPARE FAULT {options.fault} FAIL the check fails on {', '.join(beyond)} beyond "
              f"{', '.join(sorted(allowed))}: {shown}")
        return 1
    print(f"SPARE FAULT {options.fault} PASS the check fails on {shown}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
