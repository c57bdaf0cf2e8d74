#!/usr/bin/env python3
# ==============================================================================
# view_check.py
# Hand-off views read back against the final layout
# ==============================================================================

import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

# A model's setup, hold, clock-to-output and insertion may differ from flat
# timing by the interpolation between its table points. 5 ps is half a
# percent of the core period and below the hold uncertainty of 8 ps.
TOLERANCE_PS = 5.0
UNTIMED = 1e20
SESSION_SECONDS = 900
MACHINE_PATH = re.compile(rb"/(opt|work|var|tmp|home|root)/|(?<![\w.])build/")

results = []


def report(passed, item, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)


def check(item, function, *args):
    try:
        function(*args)
    except Exception as error:
        report(False, item, f"could not run: {type(error).__name__}: {error}")


# ------------------------------------------------------------------ LEF
def microns_to_nm(value):
    return round(float(value) * 1000)


def read_lef(path):
    tokens = re.sub(r"#[^\n]*", "", Path(path).read_text()).split()
    at = 0
    macro = None
    pins = {}
    obstructions = []
    context = []
    layer = None

    def statement():
        nonlocal at
        end = tokens.index(";", at)
        words = tokens[at:end]
        at = end + 1
        return words

    while at < len(tokens):
        head = tokens[at]
        if head == "MACRO" and not context:
            if macro:
                raise ValueError(f"{path}: more than one macro")
            macro = {"name": tokens[at + 1]}
            context = ["MACRO"]
            at += 2
        elif head == "END":
            if context and context[-1] in ("PORT", "OBS"):
                at += 1
            elif context and context[-1] == "PIN" and tokens[at + 1] == pin_name:
                at += 2
            elif context == ["MACRO"] and tokens[at + 1] == macro["name"]:
                at += 2
            elif not context and tokens[at + 1] in ("UNITS", "LIBRARY", "PROPERTYDEFINITIONS"):
                at += 2
                continue
            else:
                raise ValueError(f"{path}: unexpected END {tokens[at + 1]}")
            context.pop()
            layer = None
        elif not context:
            if head in ("UNITS", "PROPERTYDEFINITIONS"):
                at += 1
            else:
                statement()
        elif head == "PIN" and context == ["MACRO"]:
            pin_name = tokens[at + 1]
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[pin_name] = pin
            context.append("PIN")
            at += 2
        elif head == "PORT" and context[-1] == "PIN" or head == "OBS" and context[-1] == "MACRO":
            context.append(head)
            at += 1
        else:
            words = statement()
            if context[-1] == "MACRO" and head == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (microns_to_nm(words[1]), microns_to_nm(words[3]))
            elif context[-1] == "MACRO" and head in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                pass
            elif context[-1] == "PIN" and head in ("DIRECTION", "USE") and len(words) == 2:
                pin[head.lower()] = words[1]
            elif context[-1] == "PIN" and head in ("SHAPE", "PROPERTY"):
                pass
            elif context[-1] in ("PORT", "OBS") and head == "LAYER" and len(words) == 2:
                layer = words[1]
            elif context[-1] in ("PORT", "OBS") and head == "RECT" and len(words) == 5 and layer:
                box = tuple(microns_to_nm(value) for value in words[1:5])
                (pin["shapes"] if context[-1] == "PORT" else obstructions).append((layer, box))
            else:
                raise ValueError(f"{path}: unparsed statement {' '.join(words)} ;")
    if context or not macro or "size" not in macro:
        raise ValueError(f"{path}: no complete macro with a size")
    macro["pins"] = pins
    macro["obstructions"] = obstructions
    return macro


# ------------------------------------------------------------------ DEF
def orient(x, y, orientation):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orientation]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    scale = 1000 / units
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not area:
        raise ValueError(f"{path}: no rectangular DIEAREA")
    die = tuple(round(int(value) * scale) for value in area.groups())
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    tokens = section.group(2).split()
    at = 0

    def take(count):
        nonlocal at
        words = tokens[at:at + count]
        at += count
        return words

    pin = ports = None
    while at < len(tokens):
        token = take(1)[0]
        if token == "-":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[take(1)[0]] = pin
            ports = [{"rects": [], "place": None}]
        elif token == ";":
            for port in ports:
                if port["rects"] and not port["place"]:
                    raise ValueError(f"{path}: a pin port without placement")
                for layer, box in port["rects"]:
                    x, y, orientation = port["place"]
                    corners = [orient(box[0], box[1], orientation), orient(box[2], box[3], orientation)]
                    xs = sorted(x + cx for cx, cy in corners)
                    ys = sorted(y + cy for cx, cy in corners)
                    pin["shapes"].append((layer, tuple(round(v * scale) for v in (xs[0], ys[0], xs[1], ys[1]))))
        elif token == "+":
            word = take(1)[0]
            if word in ("NET", "DIRECTION", "USE"):
                value = take(1)[0]
                if word != "NET":
                    pin[word.lower()] = value
            elif word == "SPECIAL":
                continue
            elif word == "PORT":
                if ports[-1]["rects"] or ports[-1]["place"]:
                    ports.append({"rects": [], "place": None})
            elif word == "LAYER":
                layer = take(1)[0]
                words = take(8)
                if words[0] != "(" or words[3] != ")" or words[4] != "(" or words[7] != ")":
                    raise ValueError(f"{path}: unparsed LAYER of a pin: {' '.join(words)}")
                ports[-1]["rects"].append((layer, tuple(int(words[i]) for i in (1, 2, 5, 6))))
            elif word in ("PLACED", "FIXED", "COVER"):
                words = take(5)
                ports[-1]["place"] = (int(words[1]), int(words[2]), words[4])
            else:
                raise ValueError(f"{path}: unparsed pin statement + {word}")
        else:
            raise ValueError(f"{path}: unparsed token {token} in PINS")
    if len(pins) != int(section.group(1)):
        raise ValueError(f"{path}: {len(pins)} pins read of {section.group(1)}")
    return die, pins


# ------------------------------------------------------------------ GDS
def gds_layer_map(platform):
    technology = Path(platform, "KLayout", "asap7.lyt").read_text()
    layout_map = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", technology, re.S).group(1)
    found = {}
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", layout_map):
        found[name] = (int(layer), int(datatype))
    return found


def read_gds(path, layer_map):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cells()
    if len(top) != 1:
        raise ValueError(f"{path}: {len(top)} top cells")
    top = top[0]
    nm = layout.dbu * 1000
    by_number = {value: name for name, value in layer_map.items()}
    shapes = {}
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = by_number.get((info.layer, info.datatype))
        if not name or not (name.endswith((".PIN", ".LABEL")) or name == "DIEAREA"):
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.append((name, shape.text.string, round(shape.text.x * nm), round(shape.text.y * nm)))
            else:
                polygon = shape.polygon
                if not polygon.is_box():
                    raise ValueError(f"{path}: a shape on {name} is not a rectangle")
                box = polygon.bbox()
                shapes.setdefault(name, set()).add(
                    tuple(round(value * nm) for value in (box.left, box.bottom, box.right, box.top)))
    return top.name, shapes, labels


# ------------------------------------------------------------------ Verilog
def read_ports(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    order = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    widths = {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            widths[name] = (kind, msb, lsb)
            if msb:
                step = 1 if int(lsb) <= int(msb) else -1
                for bit in range(int(lsb), int(msb) + step, step):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    missing = [name for name in order if name not in widths]
    if missing:
        raise ValueError(f"{path}: ports without declaration: {' '.join(missing)}")
    instances = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w.$\[\]]*)\s*\(", module.group(2), re.M):
        if cell not in ("input", "output", "inout", "wire"):
            instances[name.lstrip("\\")] = cell
    return order, widths, ports, instances


# ------------------------------------------------------------------ Liberty
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    for match in re.finditer(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', text):
        yield match.group(0)


def read_liberty(path):
    tokens = list(liberty_tokens(Path(path).read_text()))
    at = 0
    root = Group("root", [])
    stack = [root]
    while at < len(tokens):
        name = tokens[at]
        if name == "}":
            stack.pop()
            at += 1
            if tokens[at:at + 1] == [";"]:
                at += 1
            continue
        following = tokens[at + 1] if at + 1 < len(tokens) else None
        if following == ":":
            end = tokens.index(";", at)
            stack[-1].attributes[name] = " ".join(tokens[at + 2:end]).strip('"')
            at = end + 1
        elif following == "(":
            close = tokens.index(")", at)
            arguments = [token.strip('"') for token in tokens[at + 2:close] if token != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else None
            if after == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                at = close + 2
            else:
                stack[-1].attributes.setdefault(name, arguments)
                at = close + 2 if after == ";" else close + 1
        else:
            raise ValueError(f"{path}: unparsed Liberty near {' '.join(tokens[at:at + 6])}")
    if len(stack) != 1 or len(root.groups) != 1:
        raise ValueError(f"{path}: unbalanced groups")
    return root.groups[0]


def model_pins(library, top):
    cells = [cell for cell in library.find("cell") if cell.arguments == [top]]
    if len(cells) != 1:
        raise ValueError(f"no cell {top} in library {library.arguments}")
    cell = cells[0]
    pins = {}

    def add(group, direction):
        timings = []
        for timing in group.find("timing"):
            tables = {table.kind: table for table in timing.groups}
            timings.append((timing.attributes.get("related_pin"), timing.attributes.get("timing_type", "combinational"),
                            tables))
        pins[group.arguments[0]] = {
            "direction": group.attributes.get("direction", direction),
            "capacitance": group.attributes.get("capacitance"),
            "timings": timings,
        }

    for group in cell.groups:
        if group.kind == "pin":
            add(group, None)
        elif group.kind == "bus":
            for member in group.find("pin"):
                add(member, group.attributes.get("direction"))
    supplies = {group.arguments[0] for group in cell.find("pg_pin")}
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    return pins, supplies, templates


def first_value(table, templates, path):
    template = templates.get(table.arguments[0]) if table.arguments else None
    if template is not None:
        index = template.attributes.get("index_1")
        if not index or float(index[0].split(",")[0]) != 0.0:
            raise ValueError(f"{path}: table {table.arguments[0]} starts at no zero transition")
    return float(table.attributes["values"][0].split(",")[0])


# ------------------------------------------------------------------ SDC
def sdc_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def sdc_port_clocks(commands):
    clocks = {}
    clock_ports = {}
    for command in commands:
        made = re.match(r"create_clock -name (\S+) .*\[get_ports \{?([^\s}]+)\}?\]$", command)
        if made:
            clock_ports[made.group(2)] = made.group(1)
        delay = re.match(r"set_(input|output)_delay .*-clock (?:\[get_clocks \{?)?([^\s}\]]+).*\[get_ports \{([^}]+)\}\]$", command)
        if delay:
            for port in delay.group(3).split():
                clocks.setdefault(port, set()).add(delay.group(2))
    if not clock_ports:
        raise ValueError("the functional constraints create no clock on a port")
    return clocks, clock_ports


# ------------------------------------------------------------------ timer
def run_timer(work, name, environment):
    timer = shlex.split(os.environ["VIEW_TIMER"])
    log = Path(work, f"{name}.log")
    script = Path(__file__).with_name("view_check.tcl")
    with open(log, "w") as output:
        status = subprocess.run(timer + [str(script)], stdout=output, stderr=subprocess.STDOUT,
                                env={**os.environ, **environment}, timeout=SESSION_SECONDS).returncode
    text = log.read_text()
    if status != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise RuntimeError(f"timer session {name} ended with status {status}: {tail}")
    return text


def port_slacks(text):
    found = {}
    for name, late, early, loads in re.findall(r"^VIEW_CHECK PORT (\S+) (\S+) (\S+) (\d+)$", text, re.M):
        values = []
        for value in (late, early):
            if not re.fullmatch(r"-?([\d.]+(e[-+]?\d+)?|INF)", value, re.I):
                raise RuntimeError(f"unparsed slack {value} of {name}")
            number = float(value)
            values.append(None if abs(number) >= UNTIMED else number)
        found[name] = (values[0], values[1], int(loads))
    if not found:
        raise RuntimeError("the timer gave no port slacks")
    return found


# ------------------------------------------------------------------ checks
def check_machine_words(views):
    named = []
    for path in sorted(views.iterdir()):
        found = {match.group(0).decode() for match in MACHINE_PATH.finditer(path.read_bytes())}
        named += [f"{path.name} names {word}" for word in sorted(found)]
    report(not named, "no machine path", "; ".join(named) if named else
           f"{len(list(views.iterdir()))} files name no folder of this machine")


def check_lef(lef, die, def_pins, gds):
    top_name, gds_shapes, labels = gds
    size = lef["size"]
    die_size = (die[2] - die[0], die[3] - die[1])
    outline = gds_shapes.get("DIEAREA", set())
    problems = []
    if die[:2] != (0, 0) or size != die_size:
        problems.append(f"LEF size {size} nm, DEF die {die}")
    if outline != {(0, 0) + size}:
        problems.append(f"GDS outline {sorted(outline)}, LEF size {size} nm")
    if top_name != lef["name"]:
        problems.append(f"GDS top cell {top_name}, LEF macro {lef['name']}")
    report(not problems, "lef size", "; ".join(problems) if problems else
           f"{size[0] / 1000:g} x {size[1] / 1000:g} um as the DEF die and the GDS outline")

    problems = []
    lef_pins = lef["pins"]
    for name in sorted(set(lef_pins) ^ set(def_pins)):
        problems.append(f"{name} only in the {'LEF' if name in lef_pins else 'DEF'}")
    for name in sorted(set(lef_pins) & set(def_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                problems.append(f"{name} {key} {ours[key]} in the LEF, {theirs[key]} in the DEF")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            problems.append(f"{name} at {sorted(ours['shapes'])[:2]} in the LEF, {sorted(theirs['shapes'])[:2]} in the DEF")
    report(not problems, "lef pins against def", "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
           if problems else f"{len(lef_pins)} pins alike in name, direction, use, layer and shape")

    problems = []
    pin_shapes = {}
    for name, pin in lef_pins.items():
        for layer, box in pin["shapes"]:
            pin_shapes.setdefault(f"{layer}.PIN", set()).add(box)
            if box not in gds_shapes.get(f"{layer}.PIN", set()):
                problems.append(f"{name} on {layer} at {box} has no GDS pin shape")
    for layer, boxes in gds_shapes.items():
        if layer.endswith(".PIN"):
            for box in boxes - pin_shapes.get(layer, set()):
                problems.append(f"GDS pin shape on {layer} at {box} is no LEF pin")
    labelled = set()
    for layer, text, x, y in labels:
        pin = lef_pins.get(text)
        inside = pin and any(f"{shape_layer}.LABEL" == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                             for shape_layer, box in pin["shapes"])
        if inside:
            labelled.add(text)
        else:
            problems.append(f"GDS label {text} on {layer} at ({x}, {y}) lies on no LEF shape of that pin")
    for name in sorted(set(lef_pins) - labelled):
        problems.append(f"{name} has no GDS label")
    report(not problems, "lef pins against gds", "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
           if problems else f"{sum(len(b) for b in pin_shapes.values())} pin shapes and {len(labels)} labels alike")


def check_ports(netlist_ports, lef, models):
    problems = []
    lef_signals = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_supplies = {name for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    netlist = {name: kind.upper() for name, kind in netlist_ports.items()}
    for name in sorted(set(netlist) ^ set(lef_signals)):
        problems.append(f"{name} only in the {'netlist' if name in netlist else 'LEF'}")
    for name in sorted(set(netlist) & set(lef_signals)):
        if netlist[name] != lef_signals[name]:
            problems.append(f"{name} {netlist[name].lower()} in the netlist, {lef_signals[name].lower()} in the LEF")
    for corner, (pins, supplies, _) in models.items():
        library = {name: (pin["direction"] or "").upper() for name, pin in pins.items()}
        for name in sorted(set(netlist) ^ set(library)):
            problems.append(f"{name} only in the {'netlist' if name in netlist else corner + ' Liberty'}")
        for name in sorted(set(netlist) & set(library)):
            if netlist[name] != library[name]:
                problems.append(f"{name} {netlist[name].lower()} in the netlist, {library[name].lower()} at {corner}")
        if supplies != lef_supplies:
            problems.append(f"supplies {sorted(supplies)} at {corner}, {sorted(lef_supplies)} in the LEF")
    report(not problems, "ports", "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
           if problems else f"{len(netlist)} netlist ports alike in the LEF and the {len(models)} Liberty models, "
                            f"supplies {' '.join(sorted(lef_supplies))}")


def check_model_content(corner, pins, clock_ports, flat):
    problems = []
    unconnected = []
    for name, pin in sorted(pins.items()):
        kinds = {timing_type for _, timing_type, _ in pin["timings"]}
        if pin["capacitance"] is None:
            problems.append(f"{name} has no capacitance")
        if name in clock_ports:
            for needed in ("min_clock_tree_path", "max_clock_tree_path"):
                if needed not in kinds:
                    problems.append(f"clock {name} has no {needed}")
        elif pin["direction"] == "input":
            checks = {kind.split("_")[0] for kind in kinds if kind.startswith(("setup_", "hold_"))}
            if checks != {"setup", "hold"}:
                if name in flat and flat[name][2] == 0 and not kinds:
                    unconnected.append(name)
                else:
                    problems.append(f"input {name} has {', '.join(sorted(kinds)) or 'no arc'}")
        elif pin["direction"] == "output":
            if not kinds & {"rising_edge", "falling_edge"}:
                problems.append(f"output {name} has no clock-to-output arc")
    detail = f"{len(pins)} pins with capacitance, setup and hold at the inputs, clock-to-output at the outputs, " \
             f"insertion delays at {' '.join(sorted(clock_ports))}"
    if unconnected:
        detail += f"; {len(unconnected)} inputs with no load in the netlist and no arc ({compress(unconnected)})"
    report(not problems, f"liberty content {corner}", "; ".join(problems[:8]) if problems else detail)


def compress(names):
    buses = {}
    for name in names:
        match = re.fullmatch(r"(\S+)\[(\d+)\]", name)
        key, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(key, []).append(bit)
    parts = []
    for key, bits in buses.items():
        if bits == [None]:
            parts.append(key)
        else:
            parts.append(f"{key}[{max(bits)}:{min(bits)}]" if max(bits) - min(bits) + 1 == len(bits)
                         else " ".join(f"{key}[{bit}]" for bit in bits))
    return " ".join(parts)


def check_model_timing(corner, flat, model):
    problems = []
    compared = 0
    worst = [0.0, 0.0]
    for name in sorted(set(flat) | set(model)):
        if name not in flat or name not in model:
            problems.append(f"{name} timed on one side only")
            continue
        for side, label in ((0, "setup"), (1, "hold")):
            ours, theirs = model[name][side], flat[name][side]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                problems.append(f"{name} {label} slack {ours} in the model, {theirs} flat")
                continue
            compared += 1
            difference = ours - theirs
            if abs(difference) > abs(worst[side]):
                worst[side] = difference
            if abs(difference) > TOLERANCE_PS:
                problems.append(f"{name} {label} slack {ours:.1f} ps in the model, {theirs:.1f} ps flat")
    detail = f"{compared} port slacks within {TOLERANCE_PS:g} ps of flat timing, " \
             f"largest gaps {worst[0]:+.1f} ps setup and {worst[1]:+.1f} ps hold"
    report(not problems, f"liberty timing {corner}",
           "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "") if problems else detail)


def check_insertion(corner, pins, clock_ports, latencies, templates, path):
    problems = []
    parts = []
    for port, clock in sorted(clock_ports.items()):
        if clock not in latencies:
            problems.append(f"no flat insertion of {clock}")
            continue
        early, late = latencies[clock]
        values = {}
        for related, timing_type, tables in pins[port]["timings"]:
            if timing_type in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in tables:
                values[timing_type] = first_value(tables["cell_rise"], templates, path)
        for timing_type, flat_value in (("min_clock_tree_path", early), ("max_clock_tree_path", late)):
            value = values.get(timing_type)
            if value is None or abs(value - flat_value) > TOLERANCE_PS:
                problems.append(f"{port} {timing_type} {value} in the model, {flat_value} flat")
        parts.append(f"{port} {early:.1f} to {late:.1f} ps")
    report(not problems, f"insertion {corner}", "; ".join(problems) if problems else
           "rise at the register clock pins as flat, " + ", ".join(parts))


def check_sdc(mode, sdc, work):
    commands = sdc_commands(sdc)
    objects = []
    for kind, names in re.findall(r"\[get_(ports|pins|clocks|lib_cells|cells|nets) \{([^}]*)\}\]", "\n".join(commands)):
        objects += [(kind, name) for name in names.split()]
    if not objects:
        raise ValueError(f"{sdc} names no object")
    listing = Path(work, f"sdc_{mode}.objects")
    listing.write_text("".join(f"{kind} {{{name}}}\n" for kind, name in objects))
    text = run_timer(work, f"sdc_{mode}", {"VIEW_CHECK_STEP": "sdc", "VIEW_CHECK_CORNER": "TT",
                                            "VIEW_CHECK_MODE": mode, "VIEW_CHECK_OBJECTS": str(listing)})
    reading = re.search(r"^VIEW_CHECK SDC BEGIN$(.*?)^VIEW_CHECK SDC END$", text, re.M | re.S)
    problems = []
    if not reading:
        problems.append("the constraints were not read to the end")
    else:
        problems += [line.strip() for line in reading.group(1).splitlines()
                     if re.search(r"warning|error", line, re.I) and not line.startswith("read ")]
    found = re.findall(r"^VIEW_CHECK OBJECT (\S+) (\d+) (.*)$", text, re.M)
    if len(found) != len(objects):
        problems.append(f"{len(found)} of {len(objects)} objects looked up")
    problems += [f"{kind} {name} matches nothing" for kind, count, name in found if count == "0"]
    problems = list(dict.fromkeys(problems))
    report(not problems, f"sdc {mode}", "; ".join(problems[:8]) if problems else
           f"{len(commands)} commands read with no warning, {len(objects)} objects all found")


def check_chains(table, widths, instances):
    text = Path(table).read_text()
    summary = re.findall(r"^(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(yes|no)$", text, re.M)
    listed = re.findall(r"^\s+(\d+|lockup)\s+([+-])\s+(\S+)\s+(\S+)\s+(\S+)$", text, re.M)
    problems = []
    scan_ins = int(widths.get("scan_in", ("", "-1", "0"))[1]) + 1
    if len(summary) != scan_ins:
        problems.append(f"{len(summary)} chains in the table, {scan_ins} scan inputs in the netlist")
    flops = [name for name, cell in instances.items() if cell.startswith("SDF")]
    listed_flops = [entry for entry in listed if entry[0] != "lockup"]
    if len(listed_flops) != len(flops) or sum(int(row[3]) for row in summary) != len(flops):
        problems.append(f"{len(listed_flops)} flops listed, {len(flops)} scan flops in the netlist")
    for position, polarity, clock, cell, name in listed:
        if instances.get(name) != cell:
            problems.append(f"{name} is {instances.get(name)} in the netlist, {cell} in the table")
    report(not problems, "scan chains", "; ".join(problems[:8]) if problems else
           f"{len(summary)} chains of {min(int(r[3]) for r in summary)} to {max(int(r[3]) for r in summary)} flops, "
           f"{sum(int(r[6]) for r in summary)} lockup latches, every cell in the netlist")


# ------------------------------------------------------------------ main
def main():
    views, final_def, work = (Path(argument) for argument in sys.argv[1:4])
    top = os.environ["DESIGN_TOP"]
    platform = os.environ["PLATFORM_DIR"]
    corners = os.environ["VIEW_CORNERS"].split()
    modes = os.environ["VIEW_MODES"].split()
    os.environ["VIEWS_DIR"] = str(views.resolve())
    work.mkdir(parents=True, exist_ok=True)

    files = [views / f"{top}{suffix}" for suffix in (".gds", ".lef", ".v", "_scan_chains.txt")]
    files += [views / f"{top}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    files += [views / f"{top}_{mode}.sdc" for mode in modes] + [final_def]
    missing = [str(path) for path in files if not path.is_file() or path.stat().st_size == 0]
    report(not missing, "files", f"missing or empty: {' '.join(missing)}" if missing else
           f"{len(files) - 1} views and the final DEF")
    if missing:
        return

    check("no machine path", check_machine_words, views)

    state = {}

    def load():
        state["lef"] = read_lef(views / f"{top}.lef")
        state["def"] = read_def(final_def)
        state["gds"] = read_gds(views / f"{top}.gds", gds_layer_map(platform))
        state["netlist"] = read_ports(views / f"{top}.v", top)
        state["models"] = {corner: model_pins(read_liberty(views / f"{top}_{corner}.lib"), top) for corner in corners}
    check("views parsed", load)
    if len(state) != 5:
        return
    order, widths, netlist_ports, instances = state["netlist"]

    check("lef", check_lef, state["lef"], *state["def"], state["gds"])
    check("ports", check_ports, netlist_ports, state["lef"], state["models"])
    check("scan chains", check_chains, views / f"{top}_scan_chains.txt", widths, instances)

    # The wrapper gives the model the ports of the netlist under their own names.
    wrapper = work / "model_wrapper.v"
    declarations = "".join(f"  {kind} {f'[{msb}:{lsb}] ' if msb else ''}{name};\n"
                           for name, (kind, msb, lsb) in widths.items())
    connections = ",\n".join(f"    .{name}({name})" for name in order)
    wrapper.write_text(f"module {top}_wrapper ({', '.join(order)});\n{declarations}"
                       f"  {top} block (\n{connections}\n  );\nendmodule\n")

    # Both sides run with the clocks, loads and derates of the functional
    # constraints, no driving cell and no exception, and every port at zero
    # delay from each clock that it is timed against.
    commands = sdc_commands(views / f"{top}_func.sdc")
    port_clocks, clock_ports = sdc_port_clocks(commands)
    kept = [command for command in commands if command.split()[0] in
            ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load", "set_timing_derate")]
    for corner in corners:
        def timing(corner=corner):
            pins, supplies, templates = state["models"][corner]
            clocks = {name: set(values) for name, values in port_clocks.items()}
            for name, pin in pins.items():
                for related, timing_type, _ in pin["timings"]:
                    if related in clock_ports and name not in clock_ports:
                        clocks.setdefault(name, set()).add(clock_ports[related])
            conditions = list(kept)
            for name, pin in sorted(pins.items()):
                if name in clock_ports:
                    continue
                side = "input" if pin["direction"] == "input" else "output"
                for number, clock in enumerate(sorted(clocks.get(name, ()))):
                    conditions.append(f"set_{side}_delay 0 -clock [get_clocks {{{clock}}}]"
                                      f"{' -add_delay' if number else ''} [get_ports {{{name}}}]")
            path = work / f"conditions_{corner}.sdc"
            path.write_text("\n".join(conditions) + "\n")
            sessions = {}
            for step in ("flat", "model"):
                sessions[step] = run_timer(work, f"{step}_{corner}", {
                    "VIEW_CHECK_STEP": step, "VIEW_CHECK_CORNER": corner,
                    "VIEW_CHECK_CONDITIONS": str(path), "VIEW_CHECK_WRAPPER": str(wrapper)})
            flat = port_slacks(sessions["flat"])
            model = port_slacks(sessions["model"])
            latencies = {clock: (float(early), float(late)) for clock, early, late in
                         re.findall(r"^VIEW_CHECK LATENCY (\S+) (\S+) (\S+)$", sessions["flat"], re.M)}
            check_model_content(corner, pins, clock_ports, flat)
            check_model_timing(corner, {name: value for name, value in flat.items() if name not in clock_ports},
                               {name: value for name, value in model.items() if name not in clock_ports})
            check_insertion(corner, pins, clock_ports, latencies, templates, views / f"{top}_{corner}.lib")
        check(f"liberty {corner}", timing)

    for mode in modes:
        check(f"sdc {mode}", check_sdc, mode, views / f"{top}_{mode}.sdc", work)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        report(False, "view check", f"could not run: {type(error).__name__}: {error}")
    failed = results.count(False)
    verdict = "PASS" if results and not failed else "FAIL"
    print(f"VIEW CHECK {verdict} {results.count(True)} passed, {failed} failed")
    sys.exit(0 if verdict == "PASS" else 1)
