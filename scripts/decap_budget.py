#!/usr/bin/env python3
# ------------------------------------------------------------------
# decap_budget.py: decoupling capacitance needed beside each unit
# ------------------------------------------------------------------

import argparse
import math
import re
import sys

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LOAD_COLUMNS = ["instance", "master", "x_um", "y_um", "output_load_ff", "clock_root"]
ACTIVITY_COLUMNS = ["cycle", "carrier", "first", "sample"]
FLOP_CELL = re.compile(r"sg13g2_s?df")
GATE_CELL = re.compile(r"sg13g2_s?lgcp")
SRAM_CELL = re.compile(r"RM_IHPSG13_")
CLOCK_BUFFER = re.compile(r"clkbuf_|clkload|clock_leaf_buffer")


class InputError(Exception):
    pass


def read_table(path, columns, numeric):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != len(columns):
                    raise ValueError
                row = dict(zip(columns, words))
                for key in numeric:
                    row[key] = float(row[key])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {line.strip()[:120]!r}") from None
            rows[row["instance"]] = row
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


# ==================================================================
# Activity by cycle
# ==================================================================

def read_activity(path, names):
    """Columns of the activity table: links and each unit's counts by cycle."""
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        wanted = ACTIVITY_COLUMNS + [f"{name}_{kind}" for kind in ("clocked", "changes", "selected")
                                     for name in names]
        missing = [column for column in wanted if column not in header]
        if missing:
            raise InputError(f"{path}: no column {missing[0]}")
        places = [header.index(column) for column in wanted]
        columns = {column: [] for column in wanted}
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != len(header):
                    raise ValueError
                for column, place in zip(wanted, places):
                    columns[column].append(int(words[place]))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line {line.strip()[:120]!r}") from None
    if not columns["cycle"]:
        raise InputError(f"{path}: no cycles")
    for name in names:
        for kind in ("clocked", "changes"):
            if sum(columns[f"{name}_{kind}"]) == 0:
                raise InputError(f"{path}: unit {name} has no cycles with {kind} flops")
    return columns


def bursts(columns, carriers):
    """First and last cycle of every burst of the given carrier count."""
    found = []
    count = len(columns["cycle"])
    for start in range(count):
        if not columns["first"][start]:
            continue
        taken, end = 0, start
        while end < count and taken < carriers:
            taken += columns["carrier"][end]
            if end > start and columns["first"][end]:
                break
            end += 1
        if taken == carriers:
            found.append((start, end - 1))
    return found


def window_sums(series, length):
    sums = [sum(series[:length])]
    for start in range(1, len(series) - length + 1):
        sums.append(sums[-1] - series[start - 1] + series[start + length - 1])
    return sums


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's power by instance")
    parser.add_argument("--loads", required=True, help="output load and place by instance")
    parser.add_argument("--activity", required=True, help="clocked flops and bit changes by unit and cycle")
    parser.add_argument("--supply", type=float, default=1.2, help="V")
    parser.add_argument("--frequency", type=float, default=137.5, help="MHz")
    parser.add_argument("--window", type=float, required=True, help="ns after the edge in which a cycle's charge is drawn")
    parser.add_argument("--cycles", type=int, required=True, help="cycles of the busy window")
    parser.add_argument("--burst", type=int, default=432, help="carriers of a mode-3 burst")
    parser.add_argument("--droop", type=float, required=True, help="mV of supply droop allowed")
    parser.add_argument("--decap", required=True, help="CELL=FF of the decap cell placed")
    parser.add_argument("--unit", action="append", default=[], help="NAME=REGEX of instance names, or NAME=clock_root")
    parser.add_argument("--floor", action="append", default=[], help="NAME=CELLS of decap that a unit keeps at least")
    args = parser.parse_args()

    try:
        power = read_table(args.power, POWER_COLUMNS, ["internal_w", "switching_w", "leakage_w", "total_w"])
        loads = read_table(args.loads, LOAD_COLUMNS, ["x_um", "y_um", "output_load_ff"])
        missing = [name for name in power if name not in loads]
        if missing:
            raise InputError(f"{len(missing)} instances with power have no load row, such as {missing[0]}")
        decap_cell, decap_ff = args.decap.split("=")
        decap_ff = float(decap_ff)
        units = [(name, pattern) for name, pattern in (item.split("=", 1) for item in args.unit)]
        if not units:
            raise InputError("give at least one --unit")
        floors = {name: int(cells) for name, cells in (item.split("=", 1) for item in args.floor)}
        unknown = [name for name in floors if name not in dict(units)]
        if unknown:
            raise InputError(f"floor for unit {unknown[0]}, which is not a unit")
        names = ["block"] + [name for name, _ in units]
        activity = read_activity(args.activity, names)
        if len(activity["cycle"]) < args.cycles:
            raise InputError(f"{args.activity}: {len(activity['cycle'])} cycles, fewer than the window's {args.cycles}")
        spans = bursts(activity, args.burst)
        if not spans:
            raise InputError(f"{args.activity}: no burst of {args.burst} carriers")
    except (OSError, ValueError, InputError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    supply = args.supply
    frequency = args.frequency * 1e6
    period_ns = 1e3 / args.frequency
    share = 1.0 - args.window / period_ns
    droop = args.droop * 1e-3
    cycles = len(activity["cycle"])

    # Flops' internal power follows their clock, an SRAM's its selects and
    # the rest follows the data, so each part takes its own ratio of the
    # window to the average
    def parts(members):
        clock = data = sram = leakage = 0.0
        for name in members:
            row = power[name]
            leakage += row["leakage_w"]
            if SRAM_CELL.match(row["cell"]):
                sram += row["internal_w"] + row["switching_w"]
            elif FLOP_CELL.match(row["cell"]):
                clock += row["internal_w"]
                data += row["switching_w"]
            elif GATE_CELL.match(row["cell"]) or CLOCK_BUFFER.match(name):
                clock += row["internal_w"] + row["switching_w"]
            else:
                data += row["internal_w"] + row["switching_w"]
        return clock, data, sram, leakage

    # Ratios of the window to the average, by start cycle
    def ratios(name, kind):
        series = activity[f"{name}_{kind}"]
        mean = sum(series) / cycles * args.cycles
        if mean == 0:
            return [1.0] * (cycles - args.cycles + 1)
        return [value / mean for value in window_sums(series, args.cycles)]

    def busiest(name, clock, data, sram):
        clocked, changes, selected = (ratios(name, kind) for kind in ("clocked", "changes", "selected"))
        best = max(range(len(clocked)),
                   key=lambda start: clock * clocked[start] + data * changes[start] + sram * selected[start])
        return best, clocked[best], changes[best], selected[best]

    # A cycle's charge and its switched and quiet load. A node that does
    # not toggle in a cycle holds its load between the rails, and half of
    # it is counted as decoupling.
    def budget(members, data_ratio, watts):
        charge = watts / (supply * frequency)
        switched = quiet = 0.0
        for name in members:
            load = loads[name]["output_load_ff"] * 1e-15
            if load <= 0.0:
                continue
            toggles = 2.0 * power[name]["switching_w"] / (load * supply ** 2 * frequency) * data_ratio
            switched += load * min(toggles, 1.0)
            quiet += load * max(0.0, 1.0 - toggles)
        needed = share * charge / droop
        intrinsic = 0.5 * quiet
        extra = max(0.0, needed - intrinsic)
        return charge, needed, switched, intrinsic, extra

    rows = [("block", list(power))]
    for name, pattern in units:
        if pattern == "clock_root":
            members = [instance for instance in power if loads[instance]["clock_root"] == "1"]
        else:
            expression = re.compile(pattern)
            members = [instance for instance in power if expression.match(instance)]
        if not members:
            print(f"FAIL unit {name}: no instance matches {pattern}")
            sys.exit(1)
        rows.append((name, members))

    print(f"Decoupling budget at {supply:.2f} V and {args.frequency:.1f} MHz ({period_ns:.3f} ns): "
          f"charge drawn within {args.window:.2f} ns of the edge, {share * 100:.1f}% of it from on-die "
          f"capacitance, {args.droop:.0f} mV droop, {decap_cell} of {decap_ff:.1f} fF, each unit in its "
          f"busiest window of {args.cycles} cycles out of {cycles}")
    print()
    print("Mode-3 bursts (cycles): " + ", ".join(f"{activity['cycle'][first]}-{activity['cycle'][last]}"
                                                 for first, last in spans))
    print()
    print(f"{'unit':20s} {'start':>6s} {'burst':>5s} {'samples':>7s} {'clock_mw':>9s} {'data_mw':>8s} "
          f"{'sram_mw':>8s} {'clock_x':>8s} {'data_x':>7s} {'sram_x':>7s} {'average_mw':>10s} {'window_mw':>9s}")
    figures = []
    for name, members in rows:
        clock, data, sram, leakage = parts(members)
        if sram > 0 and sum(activity[f"{name}_selected"]) == 0:
            print(f"FAIL unit {name}: its SRAMs draw {sram * 1e3:.3f} mW but are never selected in the trace")
            sys.exit(1)
        start, clock_ratio, data_ratio, sram_ratio = busiest(name, clock, data, sram)
        end = start + args.cycles - 1
        inside = [index + 1 for index, (first, last) in enumerate(spans) if first <= end and start <= last]
        samples = sum(activity["sample"][start:end + 1])
        average = clock + data + sram + leakage
        window = clock * clock_ratio + data * data_ratio + sram * sram_ratio + leakage
        print(f"{name:20s} {activity['cycle'][start]:6d} {','.join(map(str, inside)) or '-':>5s} {samples:7d} "
              f"{clock * 1e3:9.3f} {data * 1e3:8.3f} {sram * 1e3:8.3f} {clock_ratio:8.2f} {data_ratio:7.2f} "
              f"{sram_ratio:7.2f} {average * 1e3:10.3f} {window * 1e3:9.3f}")
        figures.append((name, members, data_ratio, window))
    print()
    print(f"{'unit':20s} {'cells':>6s} {'window_mw':>9s} {'charge_pc':>10s} {'needed_pf':>10s} "
          f"{'switched_pf':>11s} {'intrinsic_pf':>12s} {'decap_pf':>9s} {'cells':>6s} {'floor':>6s} "
          f"{'budget':>6s}  box_um")
    for name, members, data_ratio, window in figures:
        charge, needed, switched, intrinsic, extra = budget(members, data_ratio, window)
        xs = sorted(loads[member]["x_um"] for member in members)
        ys = sorted(loads[member]["y_um"] for member in members)
        low, high = int(0.02 * (len(xs) - 1)), int(0.98 * (len(xs) - 1))
        box = f"{xs[low]:.0f},{ys[low]:.0f} {xs[high]:.0f},{ys[high]:.0f}"
        count = math.ceil(extra / (decap_ff * 1e-15))
        floor = floors.get(name)
        kept = "-" if floor is None else str(max(count, floor))
        print(f"{name:20s} {len(members):6d} {window * 1e3:9.3f} {charge * 1e12:10.2f} {needed * 1e12:10.2f} "
              f"{switched * 1e12:11.2f} {intrinsic * 1e12:12.2f} {extra * 1e12:9.2f} {count:6d} "
              f"{'-' if floor is None else floor:>6} {kept:>6s}  {box}")


if __name__ == "__main__":
    main()
