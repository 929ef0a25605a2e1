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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's power by instance")
    parser.add_argument("--loads", required=True, help="output load and place by instance")
    parser.add_argument("--supply", type=float, default=1.2, help="V")
    parser.add_argument("--frequency", type=float, default=137.5, help="MHz")
    parser.add_argument("--window", type=float, required=True, help="ns after the edge in which a cycle's charge is drawn")
    parser.add_argument("--droop", type=float, required=True, help="mV of supply droop allowed")
    parser.add_argument("--decap", required=True, help="CELL=FF of the decap cell placed")
    parser.add_argument("--unit", action="append", default=[], help="NAME=REGEX of instance names, or NAME=clock_root")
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
    except (OSError, ValueError, InputError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    supply = args.supply
    frequency = args.frequency * 1e6
    period_ns = 1e3 / args.frequency
    share = 1.0 - args.window / period_ns
    droop = args.droop * 1e-3

    # A cycle's charge and its switched and quiet load. A node that does
    # not toggle in a cycle holds its load between the rails, and half of
    # it is counted as decoupling.
    def budget(names):
        watts = sum(power[name]["total_w"] for name in names)
        charge = watts / (supply * frequency)
        switched = quiet = 0.0
        for name in names:
            load = loads[name]["output_load_ff"] * 1e-15
            if load <= 0.0:
                continue
            toggles = 2.0 * power[name]["switching_w"] / (load * supply ** 2 * frequency)
            switched += load * min(toggles, 1.0)
            quiet += load * max(0.0, 1.0 - toggles)
        needed = share * charge / droop
        intrinsic = 0.5 * quiet
        extra = max(0.0, needed - intrinsic)
        return watts, charge, needed, switched, intrinsic, extra

    print(f"Decoupling budget at {supply:.2f} V and {args.frequency:.1f} MHz ({period_ns:.3f} ns): "
          f"charge drawn within {args.window:.2f} ns of the edge, {share * 100:.1f}% of it from on-die "
          f"capacitance, {args.droop:.0f} mV droop, {decap_cell} of {decap_ff:.1f} fF")
    print()
    print(f"{'unit':22s} {'cells':>6s} {'power_mw':>9s} {'charge_pc':>10s} {'needed_pf':>10s} "
          f"{'switched_pf':>11s} {'intrinsic_pf':>12s} {'decap_pf':>9s} {'cells':>6s}  box_um")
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
    for name, members in rows:
        watts, charge, needed, switched, intrinsic, extra = budget(members)
        xs = sorted(loads[member]["x_um"] for member in members)
        ys = sorted(loads[member]["y_um"] for member in members)
        low, high = int(0.02 * (len(xs) - 1)), int(0.98 * (len(xs) - 1))
        box = f"{xs[low]:.0f},{ys[low]:.0f} {xs[high]:.0f},{ys[high]:.0f}"
        count = math.ceil(extra / (decap_ff * 1e-15))
        print(f"{name:22s} {len(members):6d} {watts * 1e3:9.3f} {charge * 1e12:10.2f} {needed * 1e12:10.2f} "
              f"{switched * 1e12:11.2f} {intrinsic * 1e12:12.2f} {extra * 1e12:9.2f} {count:6d}  {box}")


if __name__ == "__main__":
    main()
