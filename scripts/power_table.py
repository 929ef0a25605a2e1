#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_table.py: sign-off power by unit, class and register
# ------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Classes of cell, by master
CLASSES = ["flip-flops", "clock buffers", "clock gates", "combinational", "SRAMs", "physical"]
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp_\d+$")
FLIP_FLOP_CELL = re.compile(r"^sg13g2_(s?df\w+|dl[hl]\w*)_\d+$")
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
PHYSICAL_CELL = re.compile(r"^sg13g2_(fill|decap|antennanp|tap)")
PASS_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}

# Cells outside the units, by the name that the flow gives them. The
# clock tree's names are checked against the netlist's clock network.
CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|clock_leaf_buffer)")
TOP_KINDS = [
    ("clock tree", CLOCK_TREE_NAME),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers, rebuilt logic", re.compile(r"^(rebuffer|fanout|load_slew|max_cap|split|wire|remap)\d+$")),
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("logic", re.compile(r"^_\d+_$")),
    ("fill, decap, antenna", re.compile(r"^(FILLER|DECAP|ANTENNA|TAP|PHY)_")),
]

# Sign-off's power groups against the classes that make them up
SIGNOFF_GROUPS = [
    ("sequential_power_mw", ["flip-flops"]),
    ("clock_power_mw", ["clock buffers", "clock gates"]),
    ("combinational_power_mw", ["combinational", "physical"]),
    ("macro_power_mw", ["SRAMs"]),
]

# Half the last digit printed, and the clock share below which a
# flip-flop counts as gated
TOLERANCE_MW = 0.0005
GATED_BELOW = 0.999


class InputError(Exception):
    pass


# ==================================================================
# Readers
# ==================================================================

def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != len(POWER_COLUMNS) or not words[0] or not words[1]:
                    raise ValueError
                internal, switching, leakage, total = (float(word) for word in words[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {line.strip()[:120]!r}") from None
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
                raise InputError(f"{path}:{number}: {words[0]} has a total other than the sum of its parts")
            if words[0] in rows:
                raise InputError(f"{path}:{number}: instance {words[0]} is listed twice")
            rows[words[0]] = (words[1], internal, switching, leakage, total)
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    pins = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines, 1):
        # The file ends with the loop that applies the figures to the
        # design's pins, which must close before the end.
        if line.startswith("foreach "):
            tail = lines[number - 1:]
            braces = sum(line.count("{") - line.count("}") for line in tail)
            if braces or any(ACTIVITY_LINE.match(line) for line in tail):
                raise InputError(f"{path}:{number}: the closing loop is not the end of the file")
            break
        if number == len(lines):
            raise InputError(f"{path}: no closing loop, the file is cut short")
        match = ACTIVITY_LINE.match(line)
        try:
            if not match:
                raise ValueError
            rate, duty = float(match.group(2)), float(match.group(3))
            if not (math.isfinite(rate) and rate >= 0.0 and 0.0 <= duty <= 1.0):
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line {line.strip()[:120]!r}") from None
        pins[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
    if not pins:
        raise InputError(f"{path}: no rows")
    return pins


def read_figures(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no figures ({error})") from None
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
    wanted += [name for name, _ in SIGNOFF_GROUPS]
    for name in wanted:
        if not isinstance(figures.get(name), (int, float)):
            raise InputError(f"{path}: no figure {name}")
    return figures


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(module|input|output|inout|wire|endmodule)\b")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    """Cell and pin nets of every instance: {name: (cell, {pin: net})}."""
    text = Path(path).read_text()
    if "endmodule" not in text:
        raise InputError(f"{path}: no endmodule, the netlist is cut short")
    instances = {}
    for statement in text.split(";"):
        if not statement.strip() or DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"{path}: unparsed statement {' '.join(statement.split())[:120]!r}")
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in PIN.findall(body):
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net_name(net)
        if PIN.sub("", body).strip(" ,\n\t"):
            raise InputError(f"{path}: unparsed pins of {name}")
        instances[name] = (cell, pins)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


# ==================================================================
# Clock network
# ==================================================================

def clock_network(instances, root):
    """Buffers and gates that the clock reaches, and each sink's driving gate."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    if root not in loads:
        raise InputError(f"the netlist has no loads on the clock net {root}")

    buffers, gates, sinks = set(), {}, {}
    stack = [(root, None)]
    while stack:
        net, gate = stack.pop()
        for name, pin in loads[net]:
            cell, pins = instances[name]
            if PASS_CELL.match(cell) and pin == "A":
                if name not in buffers:
                    buffers.add(name)
                    output = pins.get("X", pins.get("Y"))
                    if output:
                        stack.append((output, gate))
            elif CLOCK_GATE_CELL.match(cell) and pin == "CLK":
                if name not in gates:
                    gates[name] = gate
                    if "GCLK" in pins:
                        stack.append((pins["GCLK"], name))
            else:
                sinks[(name, pin)] = gate
    return buffers, gates, sinks


# ==================================================================
# Table text and rows
# ==================================================================

def rst_table(headers, rows, right):
    """Simple reStructuredText table, with the columns in right aligned."""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(line[column]) for line in [headers] + cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        out = []
        for column, value in enumerate(values):
            out.append(value.rjust(widths[column]) if column in right else value.ljust(widths[column]))
        return "  ".join(out).rstrip()

    body = [line(row) for row in cells]
    return "\n".join([rule, line(headers), rule] + body + [rule])


def fraction(value):
    return f"{value:.4f}"


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def top_kind(instance):
    for kind, pattern in TOP_KINDS:
        if pattern.match(instance):
            return kind
    raise InputError(f"top-level instance {instance} is of no known kind")


def row_of(instance, expanded):
    """Unit and sub-unit of an instance, or the kind of a top-level cell."""
    if "." not in instance:
        return ("", top_kind(instance))
    parts = instance.split(".")
    if parts[0] not in expanded:
        return (parts[0], "")
    if len(parts) > 2 and parts[1].startswith("u_"):
        return (parts[0], parts[1])
    return (parts[0], "~")


def row_order(keys):
    """Labels of the rows and the keys that each one sums, units first."""
    order = []
    for unit in sorted({unit for unit, _ in keys if unit}, key=natural):
        subs = sorted((key for key in keys if key[0] == unit), key=lambda key: natural(key[1]))
        order.append((unit, subs))
        if subs != [(unit, "")]:
            order += [("    " + (sub if sub != "~" else "other cells"), [(unit, sub)]) for _, sub in subs]
    for kind, _ in TOP_KINDS:
        if ("", kind) in keys:
            order.append((f"Top level, {kind}", [("", kind)]))
    return order


def group_of(instance):
    base, _, kind = instance.partition("$")
    return re.sub(r"\[\d+\]", "[]", base), kind


# ==================================================================
# Tables
# ==================================================================

def tables(args, folder, netlist_path, power, activity, figures, netlist):
    expanded = set(args.expand)

    # Netlist against the power table
    missing = [name for name in netlist if name not in power]
    if missing:
        raise InputError(f"{len(missing)} netlist instances have no power row, such as {missing[0]}")
    unlisted = [name for name, row in power.items() if name not in netlist and not PHYSICAL_CELL.match(row[0])]
    if unlisted:
        raise InputError(f"{len(unlisted)} instances with power are not in {netlist_path}, such as {unlisted[0]}")
    changed = [name for name in netlist if netlist[name][0] != power[name][0]]
    if changed:
        raise InputError(f"{len(changed)} instances differ in cell from the netlist, such as {changed[0]}")

    # Clock tree by name and by connectivity
    buffers, gates, sinks = clock_network(netlist, args.clock)
    named = {name for name in power if CLOCK_TREE_NAME.match(name)}
    if buffers - named:
        extra = sorted(buffers - named)
        raise InputError(f"{len(extra)} cells on the clock network are not named as clock buffers, such as {extra[0]}")
    if named - buffers:
        extra = sorted(named - buffers)
        raise InputError(f"{len(extra)} cells named as clock buffers are off the clock network, such as {extra[0]}")
    unreached = [name for name, row in power.items() if CLOCK_GATE_CELL.match(row[0]) and name not in gates]
    if unreached:
        raise InputError(f"{len(unreached)} clock gates are off the clock network, such as {unreached[0]}")

    def cell_class(name):
        cell = power[name][0]
        if name in buffers:
            return "clock buffers"
        if CLOCK_GATE_CELL.match(cell):
            return "clock gates"
        if FLIP_FLOP_CELL.match(cell):
            return "flip-flops"
        if SRAM_CELL.match(cell):
            return "SRAMs"
        if PHYSICAL_CELL.match(cell):
            return "physical"
        return "combinational"

    classes = {name: cell_class(name) for name in power}
    flops = [name for name in power if classes[name] == "flip-flops"]

    # Clock and register activity
    if activity.get(args.clock, 0.0) <= 0.0:
        raise InputError(f"the activity has no toggle rate for the clock port {args.clock}")
    clock_rate = activity[args.clock]
    cycle_rate = clock_rate / 2.0

    def pin_rate(instance, pin):
        key = f"{instance}.{pin}"
        if key not in activity:
            raise InputError(f"the activity has no figure for pin {key}")
        return activity[key]

    clocked = {name: pin_rate(name, "CLK") / clock_rate for name in flops}
    changes = {name: pin_rate(name, "Q") / cycle_rate for name in flops}
    gated = {name for name in flops if clocked[name] < GATED_BELOW}

    # Totals against the sign-off's figures
    parts = [sum(row[index] for row in power.values()) * 1e3 for index in range(1, 5)]
    by_class = defaultdict(float)
    for name, row in power.items():
        by_class[classes[name]] += row[4] * 1e3
    total_mw = parts[3]
    checks = [("power_mw", parts[3]), ("internal_power_mw", parts[0]),
              ("switching_power_mw", parts[1]), ("leakage_power_mw", parts[2])]
    checks += [(figure, sum(by_class[kind] for kind in kinds)) for figure, kinds in SIGNOFF_GROUPS]
    for figure, value in checks:
        if abs(value - figures[figure]) > TOLERANCE_MW:
            raise InputError(f"the rows add up to {value:.4f} mW, the sign-off's {figure} is {figures[figure]:.4f} mW")

    # Table 1: unit and class
    cells = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for name, row in power.items():
        entry = cells[row_of(name, expanded)][classes[name]]
        entry[0] += 1
        entry[1] += row[4] * 1e3

    def class_columns(keys, kinds):
        line = []
        for kind in kinds:
            count = sum(cells[key][kind][0] for key in keys)
            watts = sum(cells[key][kind][1] for key in keys)
            line += [f"{count:,}", f"{watts:.3f}"] if count else ["", ""]
        return line

    unit_rows = []
    for label, keys in row_order(set(cells)):
        count = sum(entry[0] for key in keys for entry in cells[key].values())
        watts = sum(entry[1] for key in keys for entry in cells[key].values())
        unit_rows.append([label] + class_columns(keys, CLASSES) + [f"{count:,}", f"{watts:.3f}",
                                                                     f"{watts / total_mw * 100:.1f}"])
    unit_rows.append(["Total"] + class_columns(list(cells), CLASSES)
                     + [f"{len(power):,}", f"{total_mw:.3f}", "100.0"])
    headers = ["Unit or cells", "Flip-flops", "mW", "Clock buffers", "mW", "Clock gates", "mW",
               "Combinational", "mW", "SRAMs", "mW", "Physical", "mW", "Cells", "mW", "%"]
    table_units = rst_table(headers, unit_rows, set(range(1, len(headers))))

    # Table 2: register groups
    groups = defaultdict(list)
    for name in flops:
        groups[group_of(name)[0]].append(name)
    group_rows = []
    for group, members in groups.items():
        watts = sum(power[name][4] for name in members) * 1e3
        kinds = "/".join(sorted({group_of(name)[1] for name in members})) or "-"
        group_rows.append((watts, group, len(members), sum(clocked[name] for name in members) / len(members),
                           max(changes[name] for name in members), kinds))
    group_rows.sort(key=lambda row: (-row[0], natural(row[1])))
    if args.groups:
        group_rows = group_rows[:args.groups]
    table_groups = rst_table(
        ["Register group", "Flops", "mW", "Clocked", "Load rate, lower bound", "Type"],
        [[group, f"{count:,}", f"{watts:.3f}", fraction(share), fraction(load), kinds]
         for watts, group, count, share, load, kinds in group_rows],
        {1, 2, 3, 4})

    # Table 3: gated flip-flops by unit
    flop_keys = defaultdict(list)
    for name in flops:
        flop_keys[row_of(name, expanded)].append(name)
    gated_rows = []
    for label, keys in row_order(set(flop_keys)):
        members = [name for key in keys for name in flop_keys[key]]
        behind = [name for name in members if name in gated]
        gated_rows.append([
            label, f"{len(members):,}", f"{sum(power[name][4] for name in members) * 1e3:.3f}",
            f"{len(behind):,}", f"{sum(power[name][4] for name in behind) * 1e3:.3f}" if behind else "",
            fraction(sum(clocked[name] for name in behind) / len(behind)) if behind else "",
            fraction(sum(clocked[name] for name in members) / len(members))])
    table_gated = rst_table(["Unit", "Flops", "mW", "Gated", "mW", "Clocked, gated", "Clocked, all"],
                            gated_rows, {1, 2, 3, 4, 5, 6})

    # Table 4: clock gates and the flip-flops on their nets
    behind = defaultdict(list)
    for (name, _), gate in sinks.items():
        if gate and classes[name] == "flip-flops":
            behind[gate].append(name)
    gate_rows = []
    for gate in sorted(gates, key=natural):
        members = behind[gate]
        named_groups = Counter(group_of(name)[0] for name in members)
        text = ", ".join(group for group, _ in named_groups.most_common(2)) or "-"
        if len(named_groups) > 2:
            text += f" and {len(named_groups) - 2} more"
        gate_rows.append([gate, power[gate][0], f"{len(members):,}", text,
                          fraction(pin_rate(gate, "GCLK") / clock_rate), f"{power[gate][4] * 1e3:.3f}"])
    table_gates = rst_table(["Clock gate", "Cell", "Flops", "Register groups", "Open", "mW"],
                            gate_rows, {2, 4, 5})

    others = sorted({name for name, _ in sinks if classes[name] not in ("flip-flops", "SRAMs")})
    run = f"run {args.run}" if args.run else str(folder)
    title = f"Power on the sign-off's workload, {run}"
    groups_shown = (f"the {len(group_rows)} largest of {len(groups)} groups" if args.groups
                    else f"all {len(groups)} groups")
    out = [
        f".. Written by scripts/power_table.py from {folder}",
        "",
        title,
        "=" * len(title),
        "",
        f"The sign-off's power on the workload ({figures.get('workload_ns', 0.0):,.0f} ns) is "
        f"{figures['power_mw']:.3f} mW. The {len(power):,} instance rows of its power table add up to "
        f"{total_mw:.3f} mW, and the classes below add up to its sequential, clock, combinational and "
        f"macro figures within {TOLERANCE_MW} mW. The clock port toggles {clock_rate:.6g} times a second "
        f"({cycle_rate / 1e6:.2f} MHz). The {len(buffers):,} clock buffers were found by tracing "
        f"{args.clock} through buffers and gates in {netlist_path}, and they are the cells named as the "
        f"clock tree.",
        "",
        "1 Power by unit and class",
        "-------------------------",
        "",
        "The table gives the cell count and power in mW of each unit by class of cell. Indented rows are "
        "sub-units of the unit above and are included in its row. Physical cells are fill, decap and "
        "antenna cells.",
        "",
        table_units,
        "",
        "2 Register groups",
        "-----------------",
        "",
        f"Flip-flops are grouped by register, the instance name without bit indices and type, and "
        f"{groups_shown} are listed by power. Clocked is the fraction of cycles in which the group's "
        f"clock pins see an edge, averaged over its bits. The load rate is the largest bit's Q toggle rate "
        f"over the cycle rate. It is a lower bound, because a load of an equal value changes no bit.",
        "",
        table_groups,
        "",
        "3 Gated flip-flops by unit",
        "--------------------------",
        "",
        f"A flip-flop counts as gated when its clock pin sees fewer than {GATED_BELOW:.1%} of the clock's "
        f"edges ({len(gated):,} of {len(flops):,}). The clocked columns give the mean fraction of cycles "
        f"in which the gated flip-flops and all flip-flops of the unit are clocked.",
        "",
        table_gated,
        "",
        "4 Clock gates",
        "-------------",
        "",
        "Each clock gate is listed with the flip-flops on its net, traced through the buffers below it, "
        "and its open rate, the output's toggle rate over the clock's.",
        "",
        table_gates,
        "",
    ]
    if others:
        out += [f"The clock also reaches {len(others)} cells of other classes, such as {others[0]}.", ""]
    return "\n".join(out)


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", nargs="?", default="build/signoff/full", help="sign-off run folder")
    parser.add_argument("--netlist", help="final netlist, by default the run's layout/final.v")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("--expand", action="append", default=[], help="unit whose sub-units get rows")
    parser.add_argument("--groups", type=int, default=0, help="register groups listed, all by default")
    parser.add_argument("--run", help="name of the run, for the title")
    parser.add_argument("--output", help="file to write, only when every input reads and adds up")
    args = parser.parse_args()

    folder = Path(args.signoff)
    try:
        power = read_power(folder / "power" / "instances.tsv")
        activity = read_activity(folder / "activity" / "activity.tcl")
        figures = read_figures(folder / "report.json")
        netlist_path = Path(args.netlist) if args.netlist else folder / "layout" / "final.v"
        netlist = read_netlist(netlist_path)
        text = tables(args, folder, netlist_path, power, activity, figures, netlist)
    except OSError as error:
        print(f"FAIL cannot read {error.filename}: {error.strerror}", file=sys.stderr)
        sys.exit(1)
    except InputError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)

    if args.output:
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
