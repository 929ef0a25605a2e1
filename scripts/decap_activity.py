#!/usr/bin/env python3
# ------------------------------------------------------------------
# decap_activity.py: clocked flops and bit changes by unit and cycle
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

FLOP_CELL = re.compile(r"sg13g2_s?df")
GATE_CELL = re.compile(r"sg13g2_s?lgcp")
SRAM_CELL = re.compile(r"RM_IHPSG13_")
CLOCK_PATH_CELL = re.compile(r"sg13g2_(buf|dlygate)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
VARIABLE = re.compile(r"^\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(-?\d+)(?::(-?\d+))?\])?\s+\$end$")
LINKS = ["fft_valid", "fft_ready", "fft_first", "fft_config", "sample_valid", "sample_ready"]


class InputError(Exception):
    pass


# ==================================================================
# Netlist
# ==================================================================

def read_netlist(path):
    """Flops of the netlist, each with the clock gate that drives it or None,
    its clock gates and its SRAMs."""
    with open(path) as handle:
        text = handle.read()
    cells, drivers = {}, {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name)
    if not cells:
        raise InputError(f"{path}: no cell instances")

    flops = {}
    gates = {name for name, (cell, _) in cells.items() if GATE_CELL.match(cell)}
    srams = [name for name, (cell, _) in cells.items() if SRAM_CELL.match(cell)]
    for name, (cell, pins) in cells.items():
        if not FLOP_CELL.match(cell):
            continue
        net = pins.get("CLK")
        gate = None
        while net != "clk":
            if net not in drivers:
                raise InputError(f"{path}: clock pin of {name} traced to {net}, which has no driver")
            driver_cell, driver = drivers[net]
            if GATE_CELL.match(driver_cell):
                gate = driver
                break
            if not CLOCK_PATH_CELL.match(driver_cell):
                raise InputError(f"{path}: clock pin of {name} traced to {driver_cell} {driver}")
            net = cells[driver][1]["A"]
        flops[name] = gate
    if not flops:
        raise InputError(f"{path}: no flip-flops")
    return flops, gates, srams


# ==================================================================
# Trace
# ==================================================================

def read_header(handle, path):
    """Variables of the trace by full name: (code, width, msb, lsb)."""
    variables, scope = {}, []
    for number, line in enumerate(handle, 1):
        line = line.strip()
        if line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            match = VARIABLE.match(line)
            if not match:
                raise InputError(f"{path}:{number}: unparsed line {line[:120]!r}")
            width, code, reference, msb, lsb = match.groups()
            width = int(width)
            msb = int(msb) if msb is not None else width - 1
            lsb = int(lsb) if lsb is not None else (msb if width == 1 else 0)
            variables[".".join(scope + [reference])] = (code, width, msb, lsb)
        elif line.startswith("$enddefinitions"):
            return variables, number
    raise InputError(f"{path}: no $enddefinitions line")


def bit_of(variable, index):
    """Place of a declared index in the value, counted from the right."""
    code, width, msb, lsb = variable
    place = index - lsb if msb >= lsb else lsb - index
    if not 0 <= place < width:
        return None
    return place


def locate(flop, scope, variables):
    """Trace code and bit of a flop's RTL register."""
    register = flop.split("$", 1)[0]
    full = f"{scope}.{register}"
    if full in variables:
        return variables[full][0], 0
    match = re.match(r"^(.*)\[(-?\d+)\]$", full)
    if match and match.group(1) in variables:
        variable = variables[match.group(1)]
        place = bit_of(variable, int(match.group(2)))
        if place is not None:
            return variable[0], place
    raise InputError(f"flop {flop} has no register {register} in the trace")


def gate_output(gate, scope, variables):
    for name in (f"{scope}.{gate}.GCLK", f"{scope}.{gate.rsplit('.', 1)[0]}.gated_clk"):
        if name in variables:
            return variables[name][0]
    raise InputError(f"clock gate {gate} has no output in the trace")


def widen(value, width):
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xz" else "0"
    return fill * (width - len(value)) + value


UNKNOWN = str.maketrans("01xzXZ", "001111")
KNOWN = str.maketrans("xzXZ", "0000")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True, help="VCD of the workload run")
    parser.add_argument("--netlist", required=True, help="flat netlist whose flops are counted")
    parser.add_argument("--scope", default="oneseg_sync_tb.dut", help="the block's instance in the trace")
    parser.add_argument("--unit", action="append", default=[], help="NAME=REGEX of flop names, or NAME=clock_root")
    parser.add_argument("--out", required=True, help="table by cycle")
    args = parser.parse_args()

    try:
        units = [("block", ".")] + [tuple(item.split("=", 1)) for item in args.unit]
        if len(units) == 1:
            raise InputError("give at least one --unit")
        try:
            handle = open(args.trace)
        except OSError:
            raise InputError(f"{args.trace}: no trace") from None
        flops, gates, srams = read_netlist(args.netlist)
        variables, number = read_header(handle, args.trace)
        if not variables:
            raise InputError(f"{args.trace}: no variables")

        # A clock gate of the RTL that the netlist lacks means that the two
        # differ, and its flops would be counted as clocked in every cycle
        traced = {name[len(args.scope) + 1:-len(".GCLK")] for name in variables
                  if name.startswith(args.scope + ".") and name.endswith(".GCLK")}
        if traced - gates:
            raise InputError(f"clock gate {sorted(traced - gates)[0]} of the RTL is not in {args.netlist}")

        # Bits to watch and clocks to count, by unit
        masks = defaultdict(lambda: defaultdict(int))
        fanout = defaultdict(lambda: defaultdict(int))
        members = [0] * len(units)
        root_units = []
        enables = defaultdict(list)
        for index, (name, pattern) in enumerate(units):
            if pattern == "clock_root":
                root_units.append(index)
                continue
            expression = re.compile(pattern)
            for sram in srams:
                if expression.match(sram):
                    if f"{args.scope}.{sram}.A_MEN" not in variables:
                        raise InputError(f"SRAM {sram} has no enable A_MEN in the trace")
                    enables[variables[f"{args.scope}.{sram}.A_MEN"][0]].append(index)
            for flop, gate in flops.items():
                if not expression.match(flop):
                    continue
                code, place = locate(flop, args.scope, variables)
                if masks[code][index] >> place & 1:
                    raise InputError(f"flop {flop} shares bit {place} of its register with another flop")
                masks[code][index] |= 1 << place
                clock = gate_output(gate, args.scope, variables) if gate else "root"
                fanout[clock][index] += 1
                members[index] += 1
            if members[index] == 0:
                raise InputError(f"unit {name}: no flop matches {pattern}")
        clock_code = variables.get(f"{args.scope}.clk", (None,))[0]
        link_codes = {}
        for link in LINKS:
            if f"{args.scope}.{link}" not in variables:
                raise InputError(f"{args.trace}: no port {link} in {args.scope}")
            link_codes[variables[f"{args.scope}.{link}"][0]] = link
        if clock_code is None:
            raise InputError(f"{args.trace}: no clock {args.scope}.clk")
    except (OSError, InputError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    widths = {code: width for code, width, _, _ in variables.values()}
    watched = set(masks) | set(fanout) | set(link_codes) | set(enables) | {clock_code}
    values = {}
    links = dict.fromkeys(LINKS, "x")
    rows = []
    pending = []

    # A timestamp's changes are held until its end, so that a cycle's
    # counts and the links' values before the edge are known together
    def close_timestamp():
        rising = set()
        for code, value in pending:
            old = values.get(code, "x")
            if widths[code] == 1 and old == "0" and value == "1":
                rising.add(code)
        if clock_code in rising:
            clocked = [0] * len(units)
            for code in rising & set(fanout):
                for index, count in fanout[code].items():
                    clocked[index] += count
            for index, count in fanout["root"].items():
                clocked[index] += count
            # The clock root's buffers switch at every edge of the port
            changes = [0] * len(units)
            for index in root_units:
                clocked[index] = changes[index] = 1
            carrier = links["fft_valid"] == "1" and links["fft_ready"] == "1" and links["fft_config"] != "1"
            selected = [0] * len(units)
            for code, indexes in enables.items():
                if values.get(code) == "1":
                    for index in indexes:
                        selected[index] += 1
            rows.append([len(rows) + 1, int(carrier), int(carrier and links["fft_first"] == "1"),
                         int(links["sample_valid"] == "1" and links["sample_ready"] == "1"),
                         clocked, changes, selected])
        for code, value in pending:
            old = values.get(code)
            values[code] = value
            if code in link_codes:
                links[link_codes[code]] = value
            if code in masks and rows and old is not None:
                changed = ((int(old.translate(KNOWN), 2) ^ int(value.translate(KNOWN), 2))
                           | (int(old.translate(UNKNOWN), 2) ^ int(value.translate(UNKNOWN), 2)))
                for index, mask in masks[code].items():
                    rows[-1][5][index] += bin(changed & mask).count("1")
        pending.clear()

    try:
        for number, line in enumerate(handle, number + 1):
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                close_timestamp()
            elif head in "01xzXZ":
                if line[1:] in watched:
                    pending.append((line[1:], head.lower()))
            elif head in "bB":
                value, code = line[1:].split()
                if code in watched:
                    pending.append((code, widen(value.lower(), widths[code])))
            elif head in "rRsS":
                continue
            elif line.startswith("$"):
                continue
            else:
                raise InputError(f"{args.trace}:{number}: unparsed line {line[:120]!r}")
        close_timestamp()
    except (ValueError, KeyError):
        print(f"FAIL {args.trace}:{number}: unparsed line {line[:120]!r}")
        sys.exit(1)
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit(1)

    if not rows:
        print(f"FAIL {args.trace}: no rising edge of the clock")
        sys.exit(1)
    names = [name for name, _ in units]
    with open(args.out, "w") as table:
        print("\t".join(["cycle", "carrier", "first", "sample"]
                        + [f"{name}_{kind}" for kind in ("clocked", "changes", "selected") for name in names]),
              file=table)
        for cycle, carrier, first, sample, clocked, changes, selected in rows:
            print("\t".join(str(word) for word in [cycle, carrier, first, sample] + clocked + changes + selected),
                  file=table)
    print(f"decap activity: {len(rows)} cycles, {sum(row[1] for row in rows)} carriers, "
          f"{sum(row[3] for row in rows)} samples")
    for index, name in enumerate(names):
        sram_count = sum(index in indexes for indexes in enables.values())
        print(f"decap activity: {name:20s} {members[index]:5d} flops, {sram_count} SRAMs")


if __name__ == "__main__":
    main()
