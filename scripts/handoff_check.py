#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_check.py: hand-off views against layout, sign-off and budgets
# ------------------------------------------------------------------

import argparse
import fnmatch
import json
import math
import re
import sys
import tkinter
from collections import defaultdict
from pathlib import Path

# The specification's pin plan: ports by edge, and the layer of each edge
PIN_EDGES = [("west", ["fft_*", "sample_*"]),
             ("east", ["est_*"]),
             ("north", ["corr_*", "sync_*"]),
             ("south", ["clk", "rst_n", "scan_*"])]
EDGE_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}
SUPPLY_LAYER = "TopMetal1"

CORNERS = {"slow": {"voltage": 1.08, "temperature": 125.0, "signoff": "slow_1p08V_125C"},
           "fast": {"voltage": 1.32, "temperature": -40.0, "signoff": "fast_1p32V_m40C"}}


class Failures:
    def __init__(self):
        self.lines = []

    def check(self, condition, message):
        if not condition:
            self.lines.append(message)
        return condition


def bus_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def edge_of(port):
    for edge, patterns in PIN_EDGES:
        if any(fnmatch.fnmatchcase(bus_name(port)[0], pattern) for pattern in patterns):
            return edge
    return None


# ==================================================================
# LEF
# ==================================================================

def lef_tokens(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0]
            for token in line.replace(";", " ; ").split():
                yield number, token


def read_lef(path, dbu=1000):
    """Routing layers, and each macro's size, pins and obstructions, in database units."""
    tokens = list(lef_tokens(path))
    layers = []
    macros = {}
    position = 0

    def word(offset=0):
        return tokens[position + offset][1]

    def statement():
        nonlocal position
        words = []
        while word() != ";":
            words.append(word())
            position += 1
        position += 1
        return words

    def box(values):
        if len(values) != 4:
            raise ValueError(f"{path}:{tokens[position - 1][0]}: RECT with {len(values)} values")
        x1, y1, x2, y2 = (int(round(float(value) * dbu)) for value in values)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def skip_to_end(name):
        nonlocal position
        while not (word() == "END" and word(1) == name):
            position += 1
        position += 2

    def read_pin(name):
        nonlocal position
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        layer = None
        while not (word() == "END" and word(1) == name):
            if word() == "PORT":
                position += 1
            elif word() == "END":
                position += 1
            elif word() == "LAYER":
                layer = statement()[1]
            elif word() == "RECT":
                pin["shapes"].append((layer, box(statement()[1:])))
            elif word() in ("POLYGON", "PATH", "VIA"):
                raise ValueError(f"{path}:{tokens[position][0]}: pin {name} has a {word()}, which this check does not read")
            else:
                words = statement()
                if words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
        position += 2
        return pin

    def read_obstructions(macro):
        nonlocal position
        position += 1
        layer = None
        while word() != "END":
            if word() == "LAYER":
                layer = statement()[1]
            elif word() == "RECT":
                macro["obstructions"][layer].append(box(statement()[1:]))
            else:
                raise ValueError(f"{path}:{tokens[position][0]}: OBS holds {word()}, which this check does not read")
        position += 1

    while position < len(tokens):
        keyword = word().upper()
        if keyword == "LAYER":
            name = word(1)
            start = position
            skip_to_end(name)
            if any(tokens[index][1] == "TYPE" and tokens[index + 1][1] == "ROUTING" for index in range(start, position)):
                layers.append(name)
        elif keyword in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE"):
            skip_to_end(word(1))
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            skip_to_end(keyword)
        elif keyword == "END" and word(1) == "LIBRARY":
            break
        elif keyword == "MACRO":
            name = word(1)
            position += 2
            macro = {"size": None, "class": None, "pins": {}, "obstructions": defaultdict(list)}
            while not (word() == "END" and word(1) == name):
                if word() == "PIN":
                    pin_name = word(1)
                    position += 2
                    macro["pins"][pin_name] = read_pin(pin_name)
                elif word() == "OBS":
                    read_obstructions(macro)
                else:
                    words = statement()
                    if words[0] == "SIZE":
                        macro["size"] = (int(round(float(words[1]) * dbu)), int(round(float(words[3]) * dbu)))
                    elif words[0] == "CLASS":
                        macro["class"] = " ".join(words[1:])
            position += 2
            macros[name] = macro
        else:
            statement()
    return layers, macros


# ==================================================================
# DEF
# ==================================================================

def transform(box, origin, orientation):
    """A pin's box relative to its placement point, turned by the DEF orientation."""
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orientation]
    points = [turned(x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    """Die, units, pins with their shapes, and the master of every component."""
    die = None
    dbu = None
    pins = {}
    masters = defaultdict(int)
    section = None
    record = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    if len(numbers) != 4:
                        raise ValueError(f"{path}: DIEAREA is not a rectangle: {stripped}")
                    die = tuple(numbers)
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("PINS "):
                    section = "PINS"
                elif stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                    if pins and masters:
                        break
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            record += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = record.split()
            record = ""
            if section == "COMPONENTS":
                masters[words[2]] += 1
            else:
                name = words[1]
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                layer_boxes = []
                origin = None
                orientation = None
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "DIRECTION":
                        pin["direction"] = words[index + 1]
                    elif word == "USE":
                        pin["use"] = words[index + 1]
                    elif word == "LAYER":
                        numbers = [int(words[index + position]) for position in (3, 4, 7, 8)]
                        layer_boxes.append((words[index + 1], tuple(numbers)))
                        index += 9
                        continue
                    elif word in ("PLACED", "FIXED"):
                        origin = (int(words[index + 2]), int(words[index + 3]))
                        orientation = words[index + 5]
                    elif word in ("POLYGON", "VIA"):
                        raise ValueError(f"{path}: pin {name} has a {word}, which this check does not read")
                    index += 1
                if origin is None:
                    raise ValueError(f"{path}: pin {name} is not placed")
                for layer, box in layer_boxes:
                    pin["shapes"].append((layer, transform(box, origin, orientation)))
                pins[name] = pin
    if die is None or dbu is None or not pins or not masters:
        raise ValueError(f"{path}: no die, units, pins or components")
    return {"die": die, "dbu": dbu, "pins": pins, "masters": dict(masters)}


# ==================================================================
# Liberty
# ==================================================================

LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}():;,])|([^\s{}():;,"]+))')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise ValueError(f"{path}: cannot read Liberty near {text[position:position + 40]!r}")
        position = match.end()
        token = match.group(1) or match.group(2) or match.group(3)
        if token is not None:
            tokens.append(token)

    index = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def parse_body(group):
        nonlocal index
        while tokens[index] != "}":
            name = tokens[index]
            if tokens[index + 1] == ":":
                group.attributes[name] = value(tokens[index + 2])
                index += 3
                if tokens[index] == ";":
                    index += 1
            elif tokens[index + 1] == "(":
                index += 2
                arguments = []
                while tokens[index] != ")":
                    if tokens[index] != ",":
                        arguments.append(value(tokens[index]))
                    index += 1
                index += 1
                if tokens[index] == "{":
                    index += 1
                    child = Group(name, arguments)
                    parse_body(child)
                    group.groups.append(child)
                else:
                    group.complex[name].append(arguments)
                    if tokens[index] == ";":
                        index += 1
            else:
                raise ValueError(f"{path}: unexpected Liberty token {name!r}")
        index += 1

    if tokens[0] != "library" or tokens[1] != "(":
        raise ValueError(f"{path}: not a Liberty library")
    root = Group("root", [])
    tokens.append("}")
    parse_body(root)
    return root.children("library")[0]


def liberty_pins(cell):
    """Every bit pin of a cell, by name, with bus pins taken from their bus."""
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            if "direction" not in pin.attributes:
                pin.attributes["direction"] = bus.attributes.get("direction")
            pins[pin.name] = pin
    return pins


def table_values(table):
    rows = [row for arguments in table.complex["values"] for row in arguments]
    return [[float(number) for number in row.split(",")] for row in rows]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if point <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            share = (point - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])


def one_dimensional(library, table, point):
    templates = {group.name: group for group in library.children("lu_table_template")}
    index = table.complex.get("index_1") or templates[table.name].complex.get("index_1")
    axis = [float(number) for number in index[0][0].split(",")]
    values = table_values(table)
    if len(values) != 1 or len(values[0]) != len(axis):
        raise ValueError(f"table {table.kind}({table.name}) is not one row over its index")
    return interpolate(axis, values[0], point)


# ==================================================================
# Netlist, SPEF, SDC and settings
# ==================================================================

def read_netlist(path, module):
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule", text, re.S)
    if not match:
        raise ValueError(f"{path}: no module {module}")
    body = match.group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(number) for number in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    masters = defaultdict(int)
    for master in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+\S+\s*\(\s*\.", body, re.M):
        masters[master] += 1
    return ports, dict(masters)


def spef_header(path):
    header = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                break
            if line.startswith("*"):
                key, _, rest = line.partition(" ")
                header[key] = rest.strip()
    return header


def spef_body_equal(first, second):
    """Whether two SPEF files agree from their design flow line on, past the date."""
    def body(path):
        data = Path(path).read_bytes()
        start = data.find(b"*DESIGN_FLOW")
        if start < 0:
            raise ValueError(f"{path}: no *DESIGN_FLOW line")
        return data[start:]
    return body(first) == body(second)


def spef_capacitance(path):
    unit = None
    total = 0.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
    if unit is None:
        raise ValueError(f"{path}: no *C_UNIT")
    return total * unit


def read_sdc(path, ports):
    """Clock, budgets and exceptions of an SDC, read by Tcl with the timer's commands as stubs."""
    interpreter = tkinter.Tcl()
    found = {"period": None, "uncertainty": {}, "input": {}, "output": {}, "case": {},
             "false_hold": set(), "max_delay": {}, "driving_cell": False}

    def get_ports(*arguments):
        direction = None
        if len(arguments) == 3 and arguments[0] == "-filter":
            filter_match = re.fullmatch(r"direction\s*==\s*(input|output)", arguments[1].strip())
            if not filter_match:
                raise ValueError(f"{path}: get_ports filter {arguments[1]!r} is not read by this check")
            direction = filter_match.group(1).upper()
        elif len(arguments) != 1:
            raise ValueError(f"{path}: get_ports {' '.join(arguments)} is not read by this check")
        names = []
        for pattern in interpreter.splitlist(arguments[-1]):
            # Brackets in a port pattern are the bus index, not a set
            expression = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))
            hits = [port for port in ports if expression.fullmatch(port)
                    and (direction is None or ports[port] == direction)]
            if not hits:
                raise ValueError(f"{path}: get_ports {pattern} matches no port")
            names += hits
        return " ".join(names)

    def options(arguments):
        words = list(arguments)
        flags = {}
        rest = []
        while words:
            word = words.pop(0)
            if word in ("-max", "-min", "-add_delay", "-hold", "-setup", "-ignore_clock_latency", "-rise", "-fall"):
                flags[word] = True
            elif word.startswith("-"):
                flags[word] = words.pop(0)
            else:
                rest.append(word)
        return flags, rest

    def ports_of(rest):
        return [name for item in rest for name in interpreter.splitlist(item)]

    def create_clock(*arguments):
        flags, _ = options(arguments)
        found["period"] = float(flags["-period"])

    def uncertainty(*arguments):
        flags, rest = options(arguments)
        found["uncertainty"]["setup" if "-setup" in flags else "hold"] = float(rest[0])

    def port_delay(kind):
        def record(*arguments):
            flags, rest = options(arguments)
            value = float(rest[0])
            for name in ports_of(rest[1:]):
                found[kind].setdefault(name, {})["max" if "-max" in flags else "min"] = value
        return record

    def case(value, objects):
        for name in interpreter.splitlist(objects):
            found["case"][name] = value

    def false_path(*arguments):
        flags, _ = options(arguments)
        if "-hold" in flags and "-from" in flags:
            found["false_hold"].update(interpreter.splitlist(flags["-from"]))

    def max_delay(*arguments):
        flags, rest = options(arguments)
        if "-ignore_clock_latency" in flags and "-from" in flags:
            for name in interpreter.splitlist(flags["-from"]):
                found["max_delay"][name] = float(rest[0])

    def driving_cell(*arguments):
        found["driving_cell"] = True

    commands = {
        "get_ports": get_ports,
        "all_inputs": lambda *arguments: " ".join(name for name, kind in ports.items() if kind == "INPUT"),
        "all_outputs": lambda *arguments: " ".join(name for name, kind in ports.items() if kind == "OUTPUT"),
        "get_clocks": lambda *arguments: arguments[-1],
        "get_pins": lambda *arguments: "",
        "current_design": lambda *arguments: "",
        "create_clock": create_clock,
        "set_clock_uncertainty": uncertainty,
        "set_input_delay": port_delay("input"),
        "set_output_delay": port_delay("output"),
        "set_case_analysis": case,
        "set_false_path": false_path,
        "set_max_delay": max_delay,
        "set_driving_cell": driving_cell,
    }
    for command in ("set_max_fanout", "set_max_transition", "set_max_capacitance", "set_timing_derate", "set_load"):
        commands[command] = lambda *arguments: ""

    # Tcl drops a Python error's text, so it is kept aside and raised again
    errors = []

    def guarded(function):
        def call(*arguments):
            try:
                result = function(*arguments)
            except Exception as error:
                errors.append(error)
                raise
            return "" if result is None else result
        return call

    for name, function in commands.items():
        interpreter.createcommand(name, guarded(function))
    try:
        interpreter.eval(f"source {{{path}}}")
    except tkinter.TclError as error:
        if errors:
            raise errors[0] from None
        raise ValueError(f"{path}: {error}: {interpreter.eval('set errorInfo')}") from None
    if found["period"] is None:
        raise ValueError(f"{path}: no clock period")
    return found


def read_settings(path):
    interpreter = tkinter.Tcl()
    interpreter.eval(f"source {{{path}}}")
    return interpreter


# ==================================================================
# Chip-level test top
# ==================================================================

def write_top(lef_path, macro_name, verilog_path, top_name):
    _, macros = read_lef(lef_path)
    macro = macros[macro_name]
    buses = defaultdict(list)
    directions = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base, index = bus_name(name)
        buses[base].append(index)
        directions[base] = pin["direction"].lower()
    lines = [f"module {top_name} ({', '.join(sorted(buses))});"]
    for base in sorted(buses):
        indices = buses[base]
        width = "" if indices == [None] else f" [{max(indices)}:{min(indices)}]"
        lines.append(f"    {directions[base]}{width} {base};")
    lines.append(f"    {macro_name} u_macro (")
    lines.append(",\n".join(f"        .{base}({base})" for base in sorted(buses)))
    lines.append("    );")
    lines.append("endmodule")
    Path(verilog_path).write_text("\n".join(lines) + "\n")
    print(f"{verilog_path}: {top_name} with {len(buses)} ports around {macro_name}")


# ==================================================================
# Checks
# ==================================================================

# The interface description's budgets: port patterns, input and output
# delay in ns, in the order in which the first match binds
INTERFACE_BUDGETS = [("fft_*", 4.73, 4.73), ("sample_*", 2.90, 2.90), ("est_*", 3.30, 3.30),
                     ("corr_*", 3.60, 3.60), ("sync_*", 3.60, 3.60), ("*", 3.60, 3.60)]
INTERFACE_PERIOD_NS = 7.27

# The 150 MHz grade's budgets, in the same order, each link at about its
# share of the 6.666 ns period
GRADE_150_BUDGETS = [("fft_*", 4.34, 4.34), ("sample_*", 2.66, 2.66), ("est_*", 3.03, 3.03),
                     ("corr_*", 3.31, 3.31), ("sync_*", 3.31, 3.31), ("*", 3.31, 3.31)]

# Speed grades in MHz: the hand-off's functional SDC, period and budgets.
# One layout and one set of models serve both, and each grade has a
# sign-off run of its own.
GRADES = {"137.5": {"sdc": "_func.sdc",     "period": INTERFACE_PERIOD_NS, "budgets": INTERFACE_BUDGETS},
          "150":   {"sdc": "_150_func.sdc", "period": 6.666,               "budgets": GRADE_150_BUDGETS}}

# Groups of the port timing table
PORT_GROUPS = [("fft_* in", ["fft_*"], "INPUT"), ("fft_ready", ["fft_ready"], "OUTPUT"),
               ("sample_* in", ["sample_*"], "INPUT"), ("sample_ready", ["sample_ready"], "OUTPUT"),
               ("est_ready", ["est_ready"], "INPUT"), ("est_* out", ["est_*"], "OUTPUT"),
               ("corr_ready", ["corr_ready"], "INPUT"), ("corr_*, sync_* out", ["corr_*", "sync_*"], "OUTPUT"),
               ("rst_n", ["rst_n"], "INPUT"), ("scan_en", ["scan_en"], "INPUT"),
               ("scan_in", ["scan_in*"], "INPUT"), ("scan_out", ["scan_out*"], "OUTPUT")]

# IHP SG13G2 GDS layer of active area, which every drawn cell holds
ACTIVE_LAYER = (1, 0)


def read_table(path, width):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < width:
                raise ValueError(f"{path}:{number}: line not understood: {line.rstrip()}")
            rows.append(fields)
    return rows


def port_slacks(path):
    slacks = {}
    constants = {}
    for fields in read_table(path, 7):
        if fields[0] != "port":
            raise ValueError(f"{path}: line not understood: {' '.join(fields)}")
        _, port, direction, constant, corner, side, slack = fields[:7]
        constants[port] = constant
        slacks[(port, corner, side)] = None if slack == "none" else float(slack)
    return slacks, constants


def signoff_port_slacks(path):
    """The sign-off's slack at each output, and at each input where it starts an endpoint's worst path."""
    slacks = {}
    for fields in read_table(path, 1):
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ValueError(f"{path}: slack line not understood: {' '.join(fields)}")
        _, path_delay, _, at_port, slack, end, start = fields
        port = end if at_port == "1" else (start if "/" not in start else None)
        if port is None:
            continue
        key = (port, "setup" if path_delay == "max" else "hold")
        slacks[key] = min(slacks.get(key, math.inf), float(slack))
    return slacks


def sha256(path):
    import hashlib
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check(arguments):
    failures = Failures()
    handoff = Path(arguments.handoff)
    grade = GRADES[arguments.grade]
    constraint_views = [entry["sdc"] for entry in GRADES.values()] + ["_shift.sdc"]
    views = {suffix: handoff / f"{arguments.design}{suffix}" for suffix in
             [".lef", ".v", ".gds", "_slow.lib", "_fast.lib", "_slow.spef", "_fast.spef"] + constraint_views}

    print("== views")
    for suffix, path in views.items():
        present = path.is_file() and path.stat().st_size > 0
        failures.check(present, f"view {path} is missing or empty")
        print(f"{'ok  ' if present else 'FAIL'} {path}")
    if failures.lines:
        return failures

    report = json.loads((Path(arguments.signoff) / "report.json").read_text())
    layout_hash = report["inputs"].get(arguments.def_file)
    same_layout = layout_hash == sha256(arguments.def_file)
    failures.check(same_layout, f"sign-off in {arguments.signoff} is not of {arguments.def_file}")
    failures.check(report["verdict"] == "PASS", f"sign-off in {arguments.signoff} gave {report['verdict']}")
    print(f"sign-off {arguments.signoff}: {report['verdict']}, of this DEF: {same_layout}")
    for suffix in constraint_views:
        committed = Path(arguments.constraints) / f"{arguments.design}{suffix}"
        failures.check(views[suffix].read_bytes() == committed.read_bytes(), f"{views[suffix]} differs from {committed}")

    # The grade's sign-off timed the committed SDC of the grade
    committed = Path(arguments.constraints) / f"{arguments.design}{grade['sdc']}"
    timed = [digest for name, digest in report["inputs"].items() if Path(name).name == committed.name]
    same_constraints = timed == [sha256(committed)]
    failures.check(same_constraints, f"sign-off in {arguments.signoff} did not time {committed} as committed")
    print(f"grade {arguments.grade} MHz: {views[grade['sdc']].name}, period {grade['period']} ns, "
          f"sign-off of this SDC: {same_constraints}")

    print("\n== abstract")
    layers, macro, layout, settings = check_abstract(arguments, views, failures)
    print("\n== GDS")
    check_gds(arguments, views[".gds"], arguments.design, macro, layout, failures)
    print("\n== netlist")
    check_netlist(arguments, views, macro, layout, settings, failures)
    print("\n== parasitics")
    check_parasitics(arguments, views, report, failures)
    print("\n== timing models")
    timing = check_models(arguments, views, macro, report, failures)
    print("\n== port timing")
    check_port_timing(arguments, timing, macro, failures)
    print("\n== chip-level test")
    check_physical(read_table(Path(arguments.work) / "physical.tsv", 1), macro, failures)
    return failures


def signal_pins(macro):
    return {name: pin["direction"] for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}


def check_abstract(arguments, views, failures):
    """The LEF against the DEF, the database, the pin plan and the grid settings."""
    layers, _ = read_lef(arguments.tech_lef)
    macros = read_lef(views[".lef"])[1]
    if not failures.check(arguments.design in macros, f"{views['.lef']} has no macro {arguments.design}"):
        raise SystemExit(f"FAIL {views['.lef']} has no macro {arguments.design}")
    macro = macros[arguments.design]
    layout = read_def(arguments.def_file)
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    dbu = layout["dbu"]
    failures.check(dbu == 1000, f"{arguments.def_file}: {dbu} units a micron, the LEF reader takes 1000")
    failures.check(die[:2] == (0, 0), f"{arguments.def_file}: die does not start at the origin")
    failures.check(macro["class"] == "BLOCK", f"LEF class is {macro['class']}, not BLOCK")
    failures.check(macro["size"] == (width, height),
                   f"LEF size {macro['size']} differs from the die {width} x {height}")
    print(f"size {macro['size'][0] / dbu:.2f} x {macro['size'][1] / dbu:.2f} um, die {width / dbu:.2f} x {height / dbu:.2f} um")

    # The database holds the same outline and pins as its DEF
    database = defaultdict(list)
    database_die = None
    for fields in read_table(Path(arguments.work) / "database.tsv", 5):
        if fields[0] == "die":
            database_die = tuple(int(value) for value in fields[1:5])
        else:
            database[fields[1]].append((fields[2], tuple(int(value) for value in fields[3:7])))
    failures.check(database_die == die, f"database die {database_die}, DEF die {die}")
    failures.check({name: sorted(shapes) for name, shapes in database.items()}
                   == {name: sorted(pin["shapes"]) for name, pin in layout["pins"].items()},
                   "the database's pin shapes differ from its DEF's")
    print(f"database and DEF agree on the outline and {len(database)} pins")

    # Signal pins on their edges and layers
    failures.check(set(macro["pins"]) == set(layout["pins"]),
                   "LEF and DEF pins differ: " + " ".join(sorted(set(macro["pins"]) ^ set(layout["pins"]))))
    spans = defaultdict(list)
    for name, pin in sorted(macro["pins"].items()):
        placed = layout["pins"].get(name)
        if placed is None:
            continue
        failures.check(pin["direction"] == placed["direction"] and pin["use"] == placed["use"],
                       f"pin {name}: LEF {pin['direction']} {pin['use']}, DEF {placed['direction']} {placed['use']}")
        failures.check(sorted(pin["shapes"]) == sorted(placed["shapes"]), f"pin {name}: LEF shapes differ from the DEF's")
        if pin["use"] != "SIGNAL":
            continue
        edge = edge_of(name)
        if not failures.check(edge is not None, f"pin {name} is on no edge of the pin plan"):
            continue
        if not failures.check(len(pin["shapes"]) == 1, f"pin {name} has {len(pin['shapes'])} shapes"):
            continue
        layer, (x1, y1, x2, y2) = pin["shapes"][0]
        touches = {"west": x1 == 0, "east": x2 == width, "south": y1 == 0, "north": y2 == height}
        sides = [side for side, touching in touches.items() if touching]
        failures.check(sides == [edge], f"pin {name} is on the {'/'.join(sides) or 'inside'} edge, the plan puts it {edge}")
        failures.check(layer == EDGE_LAYERS[edge], f"pin {name} is on {layer}, the {edge} edge takes {EDGE_LAYERS[edge]}")
        spans[edge].append(((x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2, layer))
    print("edge    pins  layer    span (um)")
    for edge, _ in PIN_EDGES:
        centres = [centre for centre, _ in spans[edge]]
        if centres:
            layer_names = sorted({layer for _, layer in spans[edge]})
            print(f"{edge:6s}  {len(centres):4d}  {'/'.join(layer_names):7s}  {min(centres) / dbu:.2f} to {max(centres) / dbu:.2f}")

    # Supply straps at the grid's width and pitch
    settings = read_settings(arguments.settings)
    strap_width = round(float(settings.eval("set topmetal1_width_um")) * dbu)
    strap_pitch = round(float(settings.eval("set topmetal1_pitch_um")) * dbu)
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        if not failures.check(pin is not None and pin["use"] == use, f"{net} is not a {use} pin"):
            continue
        shape_layers = {layer for layer, _ in pin["shapes"]}
        failures.check(shape_layers == {SUPPLY_LAYER}, f"{net} pin shapes on {sorted(shape_layers)}, not {SUPPLY_LAYER} alone")
        lefts = sorted(box[0] for _, box in pin["shapes"])
        widths = {box[2] - box[0] for _, box in pin["shapes"]}
        pitches = {right - left for left, right in zip(lefts, lefts[1:])}
        failures.check(widths == {strap_width}, f"{net} straps are {sorted(widths)} wide, the grid's are {strap_width}")
        failures.check(pitches == {strap_pitch}, f"{net} straps stand {sorted(pitches)} apart, the grid's pitch is {strap_pitch}")
        print(f"{net}: {len(lefts)} {SUPPLY_LAYER} straps, {min(widths) / dbu:.2f} um wide, "
              f"pitch {min(pitches, default=0) / dbu:.2f} um, first at x = {lefts[0] / dbu:.2f} um")

    # Obstructions up to the supply layer, the chip's layers left free
    below = layers[:layers.index(SUPPLY_LAYER) + 1]
    above = layers[layers.index(SUPPLY_LAYER) + 1:]
    failures.check(sorted(macro["obstructions"]) == sorted(below),
                   f"obstructions on {sorted(macro['obstructions'])}, expected {below}")
    for layer, boxes in macro["obstructions"].items():
        failures.check(boxes == [(0, 0, width, height)], f"obstruction on {layer} is not the whole outline")
    used_above = [name for name, pin in macro["pins"].items() for layer, _ in pin["shapes"] if layer in above]
    failures.check(not used_above and not set(macro["obstructions"]) & set(above),
                   f"the LEF uses {', '.join(above)}: {' '.join(used_above)}")
    print(f"obstructions on {', '.join(sorted(macro['obstructions'], key=layers.index))}; nothing on {', '.join(above)}")
    return layers, macro, layout, settings


def check_netlist(arguments, views, macro, layout, settings, failures):
    # fill and decap cells carry no logic, and the hand-off netlist leaves
    # both out
    fill_patterns = list(settings.splitlist(settings.eval("set fill_cells")))
    fill_patterns.append(settings.eval("set decap_cell"))

    def is_fill(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in fill_patterns)

    ports, masters = read_netlist(views[".v"], arguments.design)
    failures.check(ports == {name: direction.lower() for name, direction in signal_pins(macro).items()},
                   "netlist ports differ from the LEF's signal pins")
    fill = sorted(master for master in masters if is_fill(master))
    failures.check(not fill, f"netlist holds fill or decap cells: {' '.join(fill)}")
    placed = sum(count for master, count in layout["masters"].items() if not is_fill(master))
    failures.check(sum(masters.values()) == placed,
                   f"netlist has {sum(masters.values())} instances, the DEF {placed} besides fill and decap")
    print(f"{len(ports)} ports, {sum(masters.values())} instances, DEF {placed} besides "
          f"{sum(layout['masters'].values()) - placed} fill and decap cells")


def check_parasitics(arguments, views, report, failures):
    for corner, facts in CORNERS.items():
        own = views[f"_{corner}.spef"]
        theirs = Path(arguments.signoff) / "parasitics" / f"{facts['signoff']}.spef"
        header = spef_header(own)
        same = spef_body_equal(own, theirs)
        total = spef_capacitance(own)
        recorded = report["figures"].get(f"wire_capacitance_{facts['signoff']}_pf")
        failures.check(header.get("*DESIGN") == f'"{arguments.design}"', f"{own}: design {header.get('*DESIGN')}")
        failures.check(same, f"{own} differs from sign-off's {theirs}")
        failures.check(recorded is not None and abs(total - recorded) <= 1e-6 * recorded,
                       f"{own}: {total:.3f} pF of wire, sign-off recorded {recorded}")
        print(f"{corner}: C_UNIT {header.get('*C_UNIT')}, {total:.1f} pF of wire (sign-off {recorded}), "
              f"{'equal to' if same else 'DIFFERENT from'} sign-off's SPEF")


def check_models(arguments, views, macro, report, failures):
    """Pins and arcs of both models, their clock tree, and the budgets in the constraints."""
    work = Path(arguments.work)
    ports = signal_pins(macro)
    constraints = read_sdc(views[GRADES[arguments.grade]["sdc"]], ports)
    slacks, constants = port_slacks(work / "timing.tsv")
    held = {port for port, value in constants.items() if value in ("0", "1")}
    clock_pin = {fields[1]: (float(fields[2]), float(fields[3]) - constraints["period"])
                 for fields in read_table(work / "physical.tsv", 1) if fields[0] == "clock"}
    insertion = {}
    for corner, facts in CORNERS.items():
        library = read_liberty(views[f"_{corner}.lib"])
        failures.check(float(library.attributes.get("nom_voltage", "nan")) == facts["voltage"]
                       and float(library.attributes.get("nom_temperature", "nan")) == facts["temperature"],
                       f"{corner} model is at {library.attributes.get('nom_voltage')} V, "
                       f"{library.attributes.get('nom_temperature')} C")
        cells = {cell.name: cell for cell in library.children("cell")}
        if not failures.check(arguments.design in cells, f"{corner} model has no cell {arguments.design}"):
            continue
        pins = liberty_pins(cells[arguments.design])
        failures.check(set(pins) == set(ports),
                       f"{corner} model pins differ from the LEF's: {' '.join(sorted(set(pins) ^ set(ports)))}")
        for name, direction in sorted(ports.items()):
            pin = pins.get(name)
            if pin is None:
                continue
            failures.check(pin.attributes.get("direction", "").upper() == direction,
                           f"{corner} model: {name} is {pin.attributes.get('direction')}")
            if name == "clk" or name in held:
                continue
            kinds = defaultdict(int)
            for timing in pin.children("timing"):
                if timing.attributes.get("related_pin") == "clk":
                    kinds[timing.attributes.get("timing_type")] += 1
            if direction == "INPUT":
                failures.check(kinds["setup_rising"] or kinds["recovery_rising"],
                               f"{corner} model: input {name} has no setup_rising arc")
                failures.check(kinds["hold_rising"] or name in constraints["false_hold"],
                               f"{corner} model: input {name} has no hold_rising arc")
            else:
                failures.check(kinds["rising_edge"], f"{corner} model: output {name} has no clock-to-output arc")

        clock = pins.get("clk")
        arcs = {timing.attributes.get("timing_type"): timing for timing in clock.children("timing")} if clock else {}
        for kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
            failures.check(kind in arcs, f"{corner} model: clk has no {kind}")
        if "minimum_period" in arcs:
            period = max(value for table in arcs["minimum_period"].groups for row in table_values(table) for value in row)
            failures.check(period <= constraints["period"],
                           f"{corner} model: minimum period {period:.3f} ns above the clock's {constraints['period']}")
            print(f"{corner}: {len(pins)} pins, minimum period {period:.3f} ns")
        if "min_clock_tree_path" in arcs and "max_clock_tree_path" in arcs and corner in clock_pin:
            slew, arrival = clock_pin[corner]
            early = one_dimensional(library, arcs["min_clock_tree_path"].children("cell_rise")[0], slew)
            late = one_dimensional(library, arcs["max_clock_tree_path"].children("cell_rise")[0], slew)
            insertion[corner] = (slew, arrival, early, late)
            mean = report["figures"].get(f"clock_arrival_clk_func_{facts['signoff']}_ns")
            failures.check(0 < early <= late, f"{corner} model: clock tree from {early:.3f} to {late:.3f} ns")
            failures.check(mean is not None and early <= mean <= late + arrival,
                           f"{corner}: sign-off's mean port-register arrival {mean} lies outside the model's "
                           f"clock tree {early:.3f} to {late + arrival:.3f} ns")

    print("corner  pin slew  pin arrival  tree min  tree max  sign-off mean (ns)")
    for corner, (slew, arrival, early, late) in insertion.items():
        mean = report["figures"].get(f"clock_arrival_clk_func_{CORNERS[corner]['signoff']}_ns")
        shown = "missing" if mean is None else f"{mean:.3f}"
        print(f"{corner:6s}  {slew:8.4f}  {arrival:11.4f}  {early:8.3f}  {late:8.3f}  {shown}")

    check_budgets(constraints, ports, held, arguments.grade, failures)
    return {"constraints": constraints, "slacks": slacks, "held": held, "insertion": insertion}


def check_budgets(constraints, ports, held, grade_name, failures):
    """The grade's period and budgets in its constraints."""
    grade = GRADES[grade_name]
    period = grade["period"]
    failures.check(constraints["period"] == period,
                   f"clock period {constraints['period']} ns, the {grade_name} MHz grade's is {period}")
    for name, direction in sorted(ports.items()):
        if name in held or name == "clk":
            continue
        budget = next(entry for entry in grade["budgets"] if fnmatch.fnmatchcase(name, entry[0]))
        wanted = budget[1] if direction == "INPUT" else budget[2]
        if name in constraints["max_delay"]:
            failures.check(abs(constraints["max_delay"][name] - (period - wanted)) < 1e-9,
                           f"{name}: bound {constraints['max_delay'][name]} ns, the {grade_name} MHz grade "
                           f"leaves {period - wanted:.3f}")
            continue
        given = constraints["input" if direction == "INPUT" else "output"].get(name, {})
        failures.check(given.get("max") == wanted and given.get("min") == 0.0,
                       f"{name}: constraints give {given}, the {grade_name} MHz grade's budget is {wanted} ns")


def check_port_timing(arguments, timing, macro, failures):
    """Each port's slack through the models against its budget, flat timing and sign-off."""
    constraints, slacks, held, insertion = (timing[key] for key in ("constraints", "slacks", "held", "insertion"))
    ports = signal_pins(macro)
    flat, _ = port_slacks(Path(arguments.work) / "flat.tsv")
    recorded = {corner: signoff_port_slacks(Path(arguments.signoff) / "timing" / "func" / facts["signoff"] / "sta.tsv")
                for corner, facts in CORNERS.items()}
    for port in ports:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                if port != "clk":
                    failures.check((port, corner, side) in slacks and (port, corner, side) in flat,
                                   f"{port}: the layout tool gave no {corner} {side} figure")

    bounds = {"slow": "setup", "fast": "hold"}
    compared = defaultdict(int)
    for (port, corner, side), slack in sorted(slacks.items()):
        if port in held:
            failures.check(slack is None, f"{port} is held constant, yet the model times it ({corner} {side})")
            continue
        if slack is None:
            failures.check(side == "hold" and port in constraints["false_hold"],
                           f"{port}: no {side} path at the {corner} corner through the model")
            continue
        failures.check(slack >= 0, f"{port}: {side} slack {slack:+.4f} ns at the {corner} corner misses the budget")
        if bounds[corner] != side:
            continue
        # A bound without clock latency credits none, while the model's
        # arc holds it: the latest clock arrival inside comes off.
        if port in constraints["max_delay"]:
            slack -= insertion[corner][3] if corner in insertion else math.inf
        reference = flat.get((port, corner, side))
        if reference is not None:
            failures.check(slack <= reference,
                           f"{port}: the {corner} model gives {slack:+.4f} ns {side} slack, flat timing {reference:+.4f}")
            compared["flat"] += 1
        theirs = recorded[corner].get((port, side))
        if theirs is not None:
            failures.check(slack <= theirs, f"{port}: the {corner} model gives {slack:+.4f} ns {side} slack, "
                                            f"sign-off {theirs:+.4f}")
            compared["sign-off"] += 1
    print(f"compared with flat timing at {compared['flat']} port figures, with sign-off's at {compared['sign-off']}")
    print_port_table(slacks, flat, recorded, constraints, ports, held, insertion)


def print_port_table(slacks, flat, recorded, constraints, signal_ports, held, insertion):
    def worst(table, ports, corner, side):
        values = [table.get((port, corner, side)) for port in ports]
        values = [value for value in values if value is not None]
        return f"{min(values):+.3f}" if values else "-"

    def recorded_worst(ports, corner, side):
        values = [recorded[corner].get((port, side)) for port in ports]
        values = [value for value in values if value is not None]
        return f"{min(values):+.3f}" if values else "-"

    print("Slack in ns through the models (model), flat with sign-off's parasitics (flat) and as sign-off")
    print("recorded it (sign-off; '-' where no worst path of an endpoint starts at the port).")
    print(f"{'ports':20s} {'budget':>7s}  {'slow setup: model  flat  sign-off':>34s}  "
          f"{'fast hold: model  flat  sign-off':>33s}  {'fast setup':>10s}  {'slow hold':>9s}")
    for label, patterns, direction in PORT_GROUPS:
        ports = [name for name, kind in signal_ports.items() if kind == direction and name not in held
                 and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not ports:
            continue
        first = ports[0]
        if first in constraints["max_delay"]:
            budget = f"{constraints['max_delay'][first]:.2f}b"
            model = dict(slacks)
            for corner in ("slow", "fast"):
                if corner in insertion:
                    model[(first, corner, "setup")] = slacks[(first, corner, "setup")] - insertion[corner][3]
        else:
            budget = f"{constraints['input' if direction == 'INPUT' else 'output'][first]['max']:.2f}"
            model = slacks
        print(f"{label:20s} {budget:>7s}  {worst(model, ports, 'slow', 'setup'):>18s} "
              f"{worst(flat, ports, 'slow', 'setup'):>6s} {recorded_worst(ports, 'slow', 'setup'):>8s}  "
              f"{worst(model, ports, 'fast', 'hold'):>17s} {worst(flat, ports, 'fast', 'hold'):>6s} "
              f"{recorded_worst(ports, 'fast', 'hold'):>8s}  {worst(model, ports, 'fast', 'setup'):>10s}  "
              f"{worst(model, ports, 'slow', 'hold'):>9s}")
    print("A budget marked b is a bound without clock latency; its model slack is taken less the")
    print("model's latest clock arrival inside, which the model's arc credits.")


def check_gds(arguments, path, design, macro, layout, failures):
    import klayout.db as db

    gds = db.Layout()
    gds.read(str(path))
    dbu = layout["dbu"]
    if gds.dbu * dbu != 1.0:
        failures.check(False, f"{path}: {gds.dbu} um a unit, the DEF {1 / dbu}")
        return
    top = gds.cell(design)
    if not failures.check(top is not None, f"{path} has no cell {design}"):
        return
    failures.check(gds.top_cell().name == design, f"{path}: top cell is {gds.top_cell().name}")
    box = top.bbox()
    outline = (box.left, box.bottom, box.right, box.top)
    failures.check(outline == (0, 0) + macro["size"], f"{path}: cell box {outline}, LEF size {macro['size']}")

    mapping = {}
    for line in Path(arguments.map).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and not line.startswith("#"):
            mapping[(words[0], words[1])] = (int(words[2]), int(words[3]))
    boundary = gds.find_layer(*mapping[("DIEAREA", "ALL")])
    boundaries = [] if boundary is None else [shape.bbox() for shape in top.shapes(boundary).each()]
    failures.check([(item.left, item.bottom, item.right, item.top) for item in boundaries] == [(0, 0) + macro["size"]],
                   f"{path}: boundary shapes {boundaries}")

    labels = defaultdict(list)
    pin_shapes = defaultdict(set)
    for (name, kind), numbers in mapping.items():
        if name == "NAME" and kind.endswith("/PIN"):
            index = gds.find_layer(*numbers)
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_text():
                        labels[shape.text_string].append((kind.split("/")[0], shape.text_pos.x, shape.text_pos.y))
        elif kind == "PIN,LEFPIN":
            index = gds.find_layer(*numbers)
            if index is not None:
                for shape in top.shapes(index).each():
                    item = shape.bbox()
                    pin_shapes[name].add((item.left, item.bottom, item.right, item.top))
    for name, pin in sorted(macro["pins"].items()):
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            failures.check((x1, y1, x2, y2) in pin_shapes[layer], f"{path}: no {layer} pin shape of {name} at its LEF box")
        inside = [(layer, x, y) for layer, x, y in labels.get(name, [])
                  if any(layer == shape_layer and x1 <= x <= x2 and y1 <= y <= y2
                         for shape_layer, (x1, y1, x2, y2) in pin["shapes"])]
        failures.check(inside, f"{path}: no label {name} on one of its pin shapes")
    print(f"cell {design} {box.width() / dbu:.2f} x {box.height() / dbu:.2f} um, "
          f"{sum(len(places) for places in labels.values())} pin labels, "
          f"{sum(len(shapes) for shapes in pin_shapes.values())} pin shapes")

    # Every master of the layout is drawn, the kit's SRAMs at their LEF size
    sizes = {}
    for lef in arguments.cell_lef:
        for name, master in read_lef(lef)[1].items():
            sizes[name] = master
    active = gds.find_layer(*ACTIVE_LAYER)
    drawn = 0
    for master, count in sorted(layout["masters"].items()):
        cell = gds.cell(master)
        if not failures.check(cell is not None and not cell.is_empty(), f"{path}: no layout for {master}"):
            continue
        failures.check(active is not None and not cell.begin_shapes_rec(active).at_end(), f"{path}: {master} has no active area, so it is no drawn cell")
        abstract = sizes.get(master)
        if failures.check(abstract is not None, f"no LEF of {master}") and abstract["class"] == "BLOCK":
            item = cell.bbox()
            failures.check(item.left == 0 and item.right == abstract["size"][0] and item.top == abstract["size"][1],
                           f"{path}: {master} is {item.width()} x {item.height()}, its LEF {abstract['size']}")
            print(f"SRAM {master}: {count} placed, drawn {item.width() / dbu:.2f} x {item.height() / dbu:.2f} um")
        drawn += 1
    print(f"{drawn} masters of the layout drawn in the GDS, each with active area")


def check_physical(physical, macro, failures):
    facts = defaultdict(list)
    for fields in physical:
        facts[fields[0]].append(fields[1:])
    die = [int(value) for value in facts["die"][0]]
    name, orientation, x, y, width, height = facts["macro"][0]
    x, y, width, height = int(x), int(y), int(width), int(height)
    failures.check(orientation == "R0", f"test top placed the macro {orientation}")
    failures.check((width, height) == macro["size"], f"test top reads the macro as {width} x {height}")
    failures.check(die[0] <= x and die[1] <= y and x + width <= die[2] and y + height <= die[3],
                   "test top: the macro leaves the die")
    print(f"macro {name} placed {orientation} at ({x / 1000:.2f}, {y / 1000:.2f}) um in a die of "
          f"{die[2] / 1000:.2f} x {die[3] / 1000:.2f} um")

    straps = defaultdict(list)
    for net, layer, x1, y1, x2, y2, vias, grid in facts["supply"]:
        straps[net].append((layer, int(vias), grid))
    for net in ("VDD", "VSS"):
        expected = len(macro["pins"][net]["shapes"])
        found = straps.get(net, [])
        landed = [entry for entry in found if entry[1] > 0]
        failures.check(len(found) == expected, f"test top sees {len(found)} {net} pin shapes, the LEF has {expected}")
        failures.check(len(landed) == len(found), f"{len(found) - len(landed)} {net} pin shapes get no via from TopMetal2")
        failures.check(found and all(entry[2] == "connected" for entry in found), f"{net} grid of the test top is open")
        print(f"{net}: {len(landed)} of {len(found)} TopMetal1 pin shapes joined from TopMetal2 by "
              f"{sum(entry[1] for entry in found)} vias, grid {'connected' if found and found[0][2] == 'connected' else 'open'}")

    routed, unrouted, violations = (int(value) for value in facts["route"][0][:3])
    signals = sum(1 for pin in macro["pins"].values() if pin["use"] == "SIGNAL")
    failures.check(routed == signals and unrouted == 0, f"test top routed {routed} of {signals} signal nets")
    failures.check(violations == 0, f"test top's routing left {violations} violations")
    print(f"{routed} signal nets routed from the die edge to the macro's pins, {violations} violations")


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the layout, sign-off and budgets")
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top", help="write the chip-level test top around the macro")
    top.add_argument("--lef", required=True, help="the macro's abstract")
    top.add_argument("--design", required=True)
    top.add_argument("--verilog", required=True, help="top netlist to write")
    views = commands.add_parser("check", help="check the views")
    views.add_argument("--design", required=True)
    views.add_argument("--handoff", required=True, help="folder of the views")
    views.add_argument("--work", required=True, help="folder of the layout tool's results")
    views.add_argument("--def", dest="def_file", required=True, help="routed DEF, as sign-off names it")
    views.add_argument("--tech-lef", required=True)
    views.add_argument("--cell-lef", action="append", required=True, help="LEF of the cells and SRAMs")
    views.add_argument("--map", required=True, help="layer map of the GDS merge")
    views.add_argument("--settings", required=True, help="layout settings")
    views.add_argument("--constraints", required=True, help="folder of the committed SDC")
    views.add_argument("--grade", required=True, choices=sorted(GRADES),
                       help="speed grade in MHz, whose SDC, period and budgets are judged")
    views.add_argument("--signoff", required=True, help="folder of the grade's whole sign-off")
    arguments = parser.parse_args()

    if arguments.command == "top":
        write_top(arguments.lef, arguments.design, arguments.verilog, f"{arguments.design}_top")
        return 0
    failures = check(arguments)
    print()
    for line in failures.lines:
        print(f"FAIL {line}")
    print("handoff check: " + ("passed" if not failures.lines else f"{len(failures.lines)} failures"))
    return 1 if failures.lines else 0


if __name__ == "__main__":
    sys.exit(main())
