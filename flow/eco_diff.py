# ==============================================================================
# eco_diff.py
# Changed endpoints and cone copies of a functional ECO
# ==============================================================================

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

MACRO_PREFIX = "fake"
SCAN_PORTS = re.compile(r"^scan_out(\[\d+\])?$")

# ------------------------------------------------------------------ kit views
def read_lef_directions(files):
    directions = defaultdict(dict)
    for path in files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_liberty_functions(files):
    functions = defaultdict(dict)
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def kit_files():
    platform = os.environ["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_256x32")]
    libs = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ"):
            libs += sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))[:1]
    return lefs, libs


# ------------------------------------------------------------------ netlist
def layout_name(token):
    """Verilog identifier to the name that the layout database keeps."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, directions):
        self.inputs, self.outputs = [], []
        self.cells = {}
        self.drivers = {}
        self.aliases = {}
        self.read(path, directions)

    def read(self, path, directions):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
            text = re.sub(r"//[^\n]*", "", text)
        widths = {}
        token = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule")):
                continue
            kind = statement.split(None, 1)[0]
            if kind in ("input", "output", "wire"):
                match = re.match(r"(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                names = [name.strip() for name in match.group(5).split(",") if name.strip()]
                for name in names:
                    bits = [layout_name(name)]
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        widths[name] = (high, low)
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                    if kind == "input":
                        self.inputs += bits
                    elif kind == "output":
                        self.outputs += bits
                continue
            if kind == "assign":
                match = re.match(r"assign\s+(" + token + r")\s*=\s*(" + token + r")\s*$", statement + " ")
                if match:
                    self.aliases[layout_name(match.group(1).strip())] = layout_name(match.group(2).strip())
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, name, body = match.group(1), layout_name(match.group(2)), match.group(3)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body, re.S):
                if not expression:
                    continue
                if expression.startswith("{"):
                    items = [item.strip() for item in expression[1:-1].split(",")]
                    nets = [layout_name(item + " " if item.startswith("\\") else item) for item in items]
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
                elif expression.strip() in widths:
                    high, low = widths[expression.strip()]
                    for index in range(min(high, low), max(high, low) + 1):
                        pins[f"{pin}[{index - min(high, low)}]"] = f"{expression.strip()}[{index}]"
                else:
                    expression = expression.strip()
                    pins[pin] = layout_name(expression + " " if expression.startswith("\\") else expression)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    raise SystemExit(f"pin {pin} of {master} ({name}) is not in the LEF views")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise SystemExit(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)

    def master(self, name):
        return self.cells[name][0]


# ------------------------------------------------------------------ cell kinds
def kind_of(master):
    if master.startswith(MACRO_PREFIX):
        return "macro"
    for prefix, kind in (("DFF", "flop"), ("SDF", "flop"), ("ICG", "gate"), ("DLL", "latch"), ("DHL", "latch"),
                         ("TIEHI", "one"), ("TIELO", "zero"), ("BUF", "buffer"), ("HB", "buffer"),
                         ("INV", "inverter"), ("TAPCELL", "none"), ("FILLER", "none"), ("DECAP", "none")):
        if master.startswith(prefix):
            return kind
    return "logic"


def clock_pin(kind, pin):
    return (kind in ("flop", "gate", "latch") and pin == "CLK") or (kind == "macro" and pin.endswith("clk"))


# ------------------------------------------------------------------ structure keys
# Each net gets the number of its structure: a boundary (register output,
# port, macro output, constant) or a function over the numbers of its inputs.
# Buffers pass the number on and inverter pairs cancel. Equal numbers in two
# netlists mean equal logic, since both start from the same named boundary.
class Keys:
    def __init__(self, functions, directions):
        self.table = {}
        self.functions = functions
        self.directions = directions

    def number(self, item):
        return self.table.setdefault(item, len(self.table))

    def inverse(self, number):
        return self.number(("not", number))


class Structure:
    def __init__(self, netlist, keys, side):
        self.netlist = netlist
        self.keys = keys
        self.side = side
        self.memo = {}
        self.port_inputs = set(netlist.inputs)
        self.inverted = {}

    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending = [source for source in self.sources(current) if source not in self.memo]
            if pending:
                stack.extend(pending)
                if len(stack) > 10 * len(self.netlist.cells) + 1000:
                    raise SystemExit(f"combinational loop behind {net}")
                continue
            self.memo[current] = self.compute(current)
            stack.pop()
        return self.memo[net]

    def sources(self, net):
        if net in self.port_inputs or net not in self.netlist.drivers:
            return []
        cell, pin = self.netlist.drivers[net]
        master, pins = self.netlist.cells[cell]
        kind = kind_of(master)
        if kind in ("buffer", "inverter", "logic"):
            return [pins[p] for p, d in self.keys.directions[master].items() if d == "INPUT" and p in pins]
        return []

    def compute(self, net):
        keys = self.keys
        if net in self.port_inputs:
            return keys.number(("port", net))
        if net not in self.netlist.drivers:
            return keys.number(("open", self.side, net))
        cell, pin = self.netlist.drivers[net]
        master, pins = self.netlist.cells[cell]
        kind = kind_of(master)
        if kind == "flop":
            return keys.number(("flop", cell))
        if kind == "macro":
            return keys.number(("macro", cell, pin))
        if kind == "gate":
            return keys.number(("gate", cell))
        if kind == "latch":
            return keys.number(("latch", cell))
        if kind == "one":
            return keys.number(("const", 1))
        if kind == "zero":
            return keys.number(("const", 0))
        inputs = [p for p, d in keys.directions[master].items() if d == "INPUT"]
        if kind == "buffer":
            return self.memo[pins[inputs[0]]]
        if kind == "inverter":
            source = self.memo[pins[inputs[0]]]
            if source in self.inverted:
                return self.inverted[source]
            number = keys.inverse(source)
            self.inverted[number] = source
            return number
        function = keys.functions.get(master, {}).get(pin)
        if function is None:
            raise SystemExit(f"no function for {master}/{pin}")
        return keys.number(("logic", function, tuple((p, self.memo[pins[p]]) for p in sorted(inputs) if p in pins)))


# ------------------------------------------------------------------ endpoints
def endpoints(netlist):
    """Endpoint name to the net that reaches it."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        kind = kind_of(master)
        if kind == "flop" and "D" in pins:
            found[f"D {name}"] = pins["D"]
        elif kind in ("gate", "macro"):
            for pin, net in pins.items():
                if clock_pin(kind, pin):
                    continue
                if netlist_direction(netlist, master, pin) == "INPUT":
                    found[f"P {name} {pin}"] = net
    for port in netlist.outputs:
        if not SCAN_PORTS.match(port):
            found[f"O {port}"] = port
    return found


def netlist_direction(netlist, master, pin):
    return netlist.directions[master].get(pin)


def registers(netlist):
    return {name for name, (master, _) in netlist.cells.items() if kind_of(master) in ("flop", "gate", "macro", "latch")}


def clock_source(netlist, net):
    """The clock gate or port behind a clock net, through buffers and inverters."""
    for _ in range(64):
        if net in netlist.inputs:
            return net
        if net not in netlist.drivers:
            return None
        cell, pin = netlist.drivers[net]
        master, pins = netlist.cells[cell]
        kind = kind_of(master)
        if kind == "gate":
            return cell
        if kind not in ("buffer", "inverter"):
            return None
        net = pins["A"]
    return None


# ------------------------------------------------------------------ miter
# Both netlists are built into one and-inverter graph over the shared
# boundary, with one output for each common endpoint that is the exclusive
# or of its two functions. An output that reduction leaves at constant zero
# is proved equal.
class Graph:
    def __init__(self, inputs):
        self.inputs = inputs
        self.ands = []
        self.table = {}

    def conjunction(self, a, b):
        if a == 0 or b == 0 or a == b ^ 1:
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        a, b = max(a, b), min(a, b)
        if (a, b) not in self.table:
            self.ands.append((a, b))
            self.table[(a, b)] = 2 * (self.inputs + len(self.ands))
        return self.table[(a, b)]

    def disjunction(self, a, b):
        return self.conjunction(a ^ 1, b ^ 1) ^ 1

    def difference(self, a, b):
        return self.disjunction(self.conjunction(a, b ^ 1), self.conjunction(a ^ 1, b))

    def values(self, width, seed=1):
        generator = random.Random(seed)
        mask = (1 << width) - 1
        values = [0] + [generator.getrandbits(width) for _ in range(self.inputs)]
        for a, b in self.ands:
            values.append((values[a >> 1] ^ (mask if a & 1 else 0)) & (values[b >> 1] ^ (mask if b & 1 else 0)))
        return lambda literal: values[literal >> 1] ^ (mask if literal & 1 else 0)

    def simulate(self, outputs, width=1 << 16):
        """Outputs that differ under random inputs, and so are shown to differ."""
        value = self.values(width)
        return [value(o) != 0 for o in outputs]

    def write(self, path, outputs):
        with open(path, "wb") as handle:
            handle.write(f"aig {self.inputs + len(self.ands)} {self.inputs} 0 {len(outputs)} {len(self.ands)}\n".encode())
            for literal in outputs:
                handle.write(f"{literal}\n".encode())
            for index, (a, b) in enumerate(self.ands):
                node = 2 * (self.inputs + index + 1)
                for delta in (node - a, a - b):
                    while delta >= 0x80:
                        handle.write(bytes([(delta & 0x7F) | 0x80]))
                        delta >>= 7
                    handle.write(bytes([delta]))


def read_outputs(path):
    with open(path, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig":
            raise SystemExit(f"{path} is not a binary AIGER file")
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            handle.readline()
        return [int(handle.readline()) for _ in range(outputs)]


def expression(graph, text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return primary() ^ 1
        if token == "(":
            value = alternatives()
            take()
            return value
        if token in ("0", "1"):
            return int(token)
        return pins[token]

    def product():
        value = primary()
        while peek() not in (None, ")", "+", "^"):
            if peek() == "*":
                take()
            value = graph.conjunction(value, primary())
        return value

    def alternatives():
        value = product()
        while peek() in ("+", "^"):
            operator = take()
            other = product()
            value = graph.disjunction(value, other) if operator == "+" else graph.difference(value, other)
        return value

    return alternatives()


def build(graph, netlist, functions, boundary, nets):
    literals = {}
    for net in nets:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in literals:
                stack.pop()
                continue
            if current in netlist.inputs:
                literals[current] = boundary[("port", current)]
                continue
            if current not in netlist.drivers:
                literals[current] = 0
                continue
            cell, pin = netlist.drivers[current]
            master, pins = netlist.cells[cell]
            kind = kind_of(master)
            if kind in ("flop", "gate", "latch"):
                literals[current] = boundary[(kind, cell)]
                continue
            if kind == "macro":
                literals[current] = boundary[("macro", cell, pin)]
                continue
            if kind in ("one", "zero"):
                literals[current] = 1 if kind == "one" else 0
                continue
            sources = [net for p, net in pins.items() if netlist.directions[master].get(p) == "INPUT"]
            pending = [source for source in sources if source not in literals]
            if pending:
                stack.extend(pending)
                continue
            values = {p: literals[net] for p, net in pins.items() if netlist.directions[master].get(p) == "INPUT"}
            for name in re.findall(r"[A-Za-z_]\w*", functions[master][pin]):
                values.setdefault(name, 0)
            literals[current] = expression(graph, functions[master][pin], values)
            stack.pop()
    return literals


def boundary_items(golden, patched):
    items = set()
    for netlist in (golden, patched):
        items.update(("port", net) for net in netlist.inputs)
        for net, (cell, pin) in netlist.drivers.items():
            kind = kind_of(netlist.master(cell))
            if kind == "flop":
                items.add(("flop", cell))
            elif kind == "macro":
                items.add(("macro", cell, pin))
            elif kind in ("gate", "latch"):
                items.add((kind, cell))
    return sorted(items)


# ------------------------------------------------------------------ commands
def load(arguments):
    lefs, libs = kit_files()
    directions = read_lef_directions(lefs)
    functions = read_liberty_functions(libs)
    golden = Netlist(arguments.golden, directions)
    patched = Netlist(arguments.patched, directions)
    golden.directions = patched.directions = directions
    return directions, functions, golden, patched


def command_miter(arguments):
    directions, functions, golden, patched = load(arguments)
    out = os.path.dirname(os.path.abspath(arguments.out))

    golden_cells = registers(golden)
    patched_cells = registers(patched)
    golden_points = endpoints(golden)
    patched_points = endpoints(patched)
    common = sorted(set(golden_points) & set(patched_points))
    items = boundary_items(golden, patched)
    boundary = {item: 2 * (index + 1) for index, item in enumerate(items)}

    graph = Graph(len(items))
    before = build(graph, golden, functions, boundary, [golden_points[p] for p in common])
    after = build(graph, patched, functions, boundary, [patched_points[p] for p in common])
    outputs = [graph.difference(before[golden_points[p]], after[patched_points[p]]) for p in common]
    graph.write(arguments.out, outputs)
    shown = graph.simulate(outputs)
    with open(arguments.points, "w") as table:
        for point, differs in zip(common, shown):
            table.write(f"{point}\t{int(differs)}\n")

    with open(f"{out}/registers.rpt", "w") as report:
        report.write(f"{'golden_registers':<22} {len(golden_cells)}\n")
        report.write(f"{'patched_registers':<22} {len(patched_cells)}\n")
        report.write(f"{'common_points':<22} {len(common)}\n")
        report.write(f"{'graph_nodes':<22} {len(graph.ands)}\n")
        for name in sorted(patched_cells - golden_cells):
            report.write(f"new     {name} {patched.master(name)}\n")
        for name in sorted(golden_cells - patched_cells):
            report.write(f"removed {name} {golden.master(name)}\n")
    print(f"miter: {len(common)} common points, {len(graph.ands)} nodes, "
          f"{len(patched_cells - golden_cells)} new and {len(golden_cells - patched_cells)} removed registers")


def unproven_points(path, table):
    """Points not proved equal, and those of them that simulation showed to differ."""
    with open(table) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle]
    outputs = read_outputs(path)
    if len(outputs) != len(rows):
        raise SystemExit(f"{path} has {len(outputs)} outputs for {len(rows)} points")
    for (point, differs), literal in zip(rows, outputs):
        if differs == "1" and literal == 0:
            raise SystemExit(f"{point} is proved equal and shown to differ")
    unproven = {point for (point, _), literal in zip(rows, outputs) if literal != 0}
    shown = {point for point, differs in rows if differs == "1"}
    return unproven, shown


# ------------------------------------------------------------------ equal nets of the layout
# A net of a patched cone whose function some layout net already has, or its
# inverse, is taken from the layout. Candidates come from random simulation
# and each pair is proved by ABC before it is used.
def layout_matches(patched, layout, functions, cone, abc, folder):
    items = boundary_items(patched, layout)
    boundary = {item: 2 * (index + 1) for index, item in enumerate(items)}
    graph = Graph(len(items))
    layout_nets = [net for net in layout.drivers if net not in layout.aliases]
    layout_literals = build(graph, layout, functions, boundary, layout_nets)
    patched_literals = build(graph, patched, functions, boundary, cone)

    width = 1 << 12
    value = graph.values(width)
    mask = (1 << width) - 1
    signatures = {}
    for net in layout_nets:
        master = layout.master(layout.drivers[net][0])
        if kind_of(master) not in ("buffer", "inverter", "logic"):
            continue
        signatures.setdefault(value(layout_literals[net]), net)

    pairs = []
    for net in cone:
        signature = value(patched_literals[net])
        if signature in (0, mask):
            continue
        for inverted in (0, 1):
            match = signatures.get(signature ^ (mask if inverted else 0))
            if match:
                pairs.append((net, match, inverted))
                break
    if not pairs:
        return {}

    outputs = [graph.difference(patched_literals[net], layout_literals[match] ^ inverted)
               for net, match, inverted in pairs]
    graph.write(f"{folder}/layout.aig", outputs)
    command = f"read_aiger layout.aig; strash; fraig; fraig -C 100000; write_aiger layout_reduced.aig"
    if subprocess.run([abc, "-c", command], cwd=folder, stdout=subprocess.DEVNULL).returncode != 0:
        raise SystemExit("ABC failed on the layout matches")
    proved = read_outputs(f"{folder}/layout_reduced.aig")
    return {net: (match, inverted) for (net, match, inverted), literal in zip(pairs, proved) if literal == 0}


def cone_nets(netlist, roots):
    found = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in found or net in netlist.inputs or net not in netlist.drivers:
            continue
        found.add(net)
        cell, _ = netlist.drivers[net]
        master, pins = netlist.cells[cell]
        if kind_of(master) in ("buffer", "inverter", "logic"):
            stack.extend(net for p, net in pins.items() if netlist.directions[master].get(p) == "INPUT")
    return sorted(found)


def command_edits(arguments):
    directions, functions, golden, patched = load(arguments)
    layout = Netlist(arguments.layout, directions)
    layout.directions = directions
    keys = Keys(functions, directions)

    # Register and macro names must match between the netlists.
    golden_cells = registers(golden)
    patched_cells = registers(patched)
    layout_cells = registers(layout)
    added = sorted(patched_cells - golden_cells)
    removed = sorted(golden_cells - patched_cells)
    for name in added + removed:
        if kind_of((patched if name in patched_cells else golden).master(name)) != "flop":
            raise SystemExit(f"{name} is a new or removed clock gate, latch or macro, which the ECO does not handle")
    missing = sorted(golden_cells - layout_cells - {n for n in golden_cells if kind_of(golden.master(n)) == "latch"})
    if missing:
        raise SystemExit(f"registers of the golden netlist missing from the layout: {' '.join(missing[:10])}")

    # Clocks of registers on both sides.
    for name in sorted(golden_cells & patched_cells):
        master = golden.master(name)
        kind = kind_of(master)
        for pin, net in golden.cells[name][1].items():
            if clock_pin(kind, pin):
                before = clock_source(golden, net)
                after = clock_source(patched, patched.cells[name][1].get(pin, ""))
                if before != after:
                    raise SystemExit(f"clock of {name}/{pin} changes from {before} to {after}")

    changed, shown = unproven_points(arguments.reduced, arguments.points)
    undecided = changed - shown
    patched_points = endpoints(patched)
    golden_points = endpoints(golden)
    changed |= {point for point in patched_points if point not in golden_points}
    dropped = sorted(point for point in golden_points if point not in patched_points
                     and point.split()[1] not in removed)
    if dropped:
        raise SystemExit(f"endpoints gone without their register: {' '.join(dropped[:10])}")

    layout_structure = Structure(layout, keys, "layout")
    patched_structure = Structure(patched, keys, "patched")

    # Best layout net for each number: the one nearest its driver, and an
    # input port's buffered net rather than the port itself.
    depth = {}
    best = {}
    for net in list(layout.drivers) + list(layout.inputs):
        if net in layout.aliases:
            continue
        rank = 0
        source = net
        while source in layout.drivers and kind_of(layout.master(layout.drivers[source][0])) == "buffer":
            rank += 1
            source = layout.cells[layout.drivers[source][0]][1].get("A")
        if source in layout.inputs and rank == 0:
            rank = 100
        number = layout_structure.key(net)
        if net in layout.drivers and kind_of(layout.master(layout.drivers[net][0])) == "inverter" \
                and number not in layout_structure.inverted:
            rank += 10
        if number not in best or rank < depth[number]:
            best[number] = net
            depth[number] = rank

    edits = []
    new_cells = {}
    new_nets = {}
    counter = {"cell": 0, "net": 0}

    def new_net():
        counter["net"] += 1
        name = f"eco_net_{counter['net']}"
        edits.append(("net", name))
        return name

    # New registers first, so that cones which read them find their outputs.
    for name in added:
        master, pins = patched.cells[name]
        source = clock_source(patched, pins["CLK"])
        if source is None:
            raise SystemExit(f"no clock gate or port found behind {name}/CLK")
        edits.append(("flop", name, master, source))
        output = new_net()
        edits.append(("connect", name, "QN", output))
        best[patched_structure.key(pins["QN"])] = output

    def copy(net):
        number = patched_structure.key(net)
        if number in best:
            return best[number]
        if net in matches:
            match, inverted = matches[net]
            if inverted:
                counter["cell"] += 1
                name = f"eco_cell_{counter['cell']}"
                edits.append(("cell", name, arguments.inverter))
                edits.append(("connect", name, "A", match))
                match = new_net()
                edits.append(("connect", name, "Y", match))
            best[number] = match
            reused.add(net)
            return match
        if net in patched.inputs or net not in patched.drivers:
            raise SystemExit(f"net {net} of the patched netlist has no counterpart in the layout")
        cell, pin = patched.drivers[net]
        master, pins = patched.cells[cell]
        kind = kind_of(master)
        if kind == "buffer":
            result = copy(pins["A"])
            best[number] = result
            return result
        if kind not in ("inverter", "logic", "one", "zero"):
            raise SystemExit(f"{kind} {cell} of the patched netlist has no counterpart in the layout")
        if cell not in new_cells:
            counter["cell"] += 1
            new_cells[cell] = f"eco_cell_{counter['cell']}"
            edits.append(("cell", new_cells[cell], master))
            for input_pin in sorted(p for p, d in directions[master].items() if d == "INPUT" and p in pins):
                edits.append(("connect", new_cells[cell], input_pin, copy(pins[input_pin])))
        output = new_net()
        edits.append(("connect", new_cells[cell], pin, output))
        best[number] = output
        return output

    cone = cone_nets(patched, [patched_points[point] for point in changed])
    cone = [net for net in cone if patched_structure.key(net) not in best]
    matches = layout_matches(patched, layout, functions, cone, arguments.abc,
                             os.path.dirname(os.path.abspath(arguments.out)))
    reused = set()

    # Each changed endpoint is driven by a copy of its cone.
    rewired = []
    for point in sorted(changed):
        words = point.split()
        net = copy(patched_points[point])
        if words[0] == "D":
            target = (words[1], "D")
        elif words[0] == "P":
            target = (words[1], words[2])
        else:
            port = words[1]
            driver = layout.drivers.get(layout.aliases.get(port, port))
            if driver and kind_of(layout.master(driver[0])) == "buffer":
                target = (driver[0], "A")
            else:
                edits.append(("port", port, net))
                rewired.append(point)
                continue
        if target[0] not in layout.cells:
            if words[1] in added:
                edits.append(("connect", target[0], target[1], net))
                continue
            raise SystemExit(f"{target[0]} is not in the layout")
        edits.append(("rewire", target[0], target[1], net))
        rewired.append(point)

    for name in removed:
        edits.append(("remove", name))

    with open(arguments.out, "w") as handle:
        for edit in edits:
            handle.write("\t".join(edit) + "\n")

    with open(arguments.report, "w") as report:
        with open(arguments.points) as table:
            report.write(f"{'compared_endpoints':<22} {sum(1 for _ in table)}\n")
        report.write(f"{'changed_endpoints':<22} {len(changed)}\n")
        report.write(f"{'shown_by_simulation':<22} {len(shown)}\n")
        report.write(f"{'undecided_copied':<22} {len(undecided)}\n")
        report.write(f"{'new_registers':<22} {len(added)}\n")
        report.write(f"{'removed_registers':<22} {len(removed)}\n")
        report.write(f"{'layout_nets_reused':<22} {len(reused)}\n")
        report.write(f"{'copied_cells':<22} {len(new_cells)}\n")
        report.write(f"{'new_nets':<22} {counter['net']}\n\n")
        for point in sorted(changed):
            status = "new" if point not in golden_points else "changed" if point in shown else "undecided"
            report.write(f"{status:<9} {point}\n")
        for name in added:
            report.write(f"{'flop':<9} {name}\n")
        for name in removed:
            report.write(f"{'removed':<9} {name}\n")
    print(f"edits: {len(changed)} changed endpoints, {len(added)} new and {len(removed)} removed registers, "
          f"{len(new_cells)} cells copied")


# ------------------------------------------------------------------ frozen exceptions
def command_frozen(arguments):
    removed, flops = [], []
    with open(arguments.cells) as report:
        for line in report:
            words = line.split()
            if words and words[0] == "removed":
                removed.append((words[2], words[1]))
    with open(arguments.scan) as report:
        next(report)
        flops = [line.split()[0] for line in report if line.strip()]
    plain = lambda name: name.replace("\\", "")
    with open(arguments.out, "w") as toml:
        toml.write("# " + "-" * 78 + "\n")
        toml.write(f"# {os.path.basename(arguments.out)}\n")
        toml.write("# Cells of release 1.0 that the functional ECO removes or clocks anew\n")
        toml.write("# " + "-" * 78 + "\n")
        toml.write("# Written by make eco-frozen (flow/eco_diff.py frozen) from the cell and\n")
        toml.write("# scan reports of the ECO's patch stage. Written again after each new patch.\n\n")
        toml.write("[frozen]\nexcept = [\n")
        toml.write("    # gates and buffers of the replaced next-state logic, swept once they drove nothing\n")
        for name, master in sorted(removed):
            toml.write(f'    "{plain(name)}",{" " * max(1, 40 - len(plain(name)))}# {master}\n')
        toml.write("    # new flops, each on a leaf of the clock tree beside flops of its clock gate\n")
        for name in sorted(flops):
            toml.write(f'    "{plain(name)}",\n')
        toml.write("]\n")
    print(f"frozen: {len(removed)} removed cells and {len(flops)} new flops")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    miter = commands.add_parser("miter")
    edits = commands.add_parser("edits")
    frozen = commands.add_parser("frozen")
    frozen.add_argument("--cells", required=True)
    frozen.add_argument("--scan", required=True)
    frozen.add_argument("--out", required=True)
    for sub in (miter, edits):
        sub.add_argument("--golden", required=True)
        sub.add_argument("--patched", required=True)
        sub.add_argument("--points", required=True)
    miter.add_argument("--out", required=True)
    edits.add_argument("--layout", required=True)
    edits.add_argument("--reduced", required=True)
    edits.add_argument("--out", required=True)
    edits.add_argument("--report", required=True)
    edits.add_argument("--abc", required=True)
    edits.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    arguments = parser.parse_args()
    {"miter": command_miter, "edits": command_edits, "frozen": command_frozen}[arguments.command](arguments)


if __name__ == "__main__":
    main()
