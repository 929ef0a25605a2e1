#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py: placed layout against floorplan and scan targets
# ------------------------------------------------------------------

import argparse
import fnmatch
import math
import re
import sys
import tkinter
from collections import defaultdict

ORIENTATIONS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "R270": "E"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Execution units beside the register file, and the specification's
# bound on the gap between their cells and the register file's
EXECUTION_UNITS = ["u_doppler_tracker.u_mac_unit_0", "u_doppler_tracker.u_mac_unit_1",
                   "u_doppler_tracker.u_complex_multiplier", "u_doppler_tracker.u_reciprocal_unit"]
ADJACENCY_BOUND_UM = 147.0


class Failures:
    def __init__(self):
        self.lines = []

    def check(self, condition, message):
        if not condition:
            self.lines.append(message)
        return condition


# ==================================================================
# Readers
# ==================================================================

def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")
    names = tcl.splitlist(tcl.eval("info vars"))
    return {name: tcl.eval(f"set {name}") for name in names
            if tcl.eval(f"array exists {name}") == "0" and not name.startswith("tcl")}


def tcl_list(value):
    return tkinter.Tcl().splitlist(value) if isinstance(value, str) else list(value)


def read_lefs(paths):
    masters = {}
    grid = None
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MANUFACTURINGGRID":
                    grid = float(words[1])
                elif words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {"block": False, "size": (0.0, 0.0), "class": ""}
                elif master and words[0] == "CLASS":
                    masters[master]["class"] = words[1]
                    masters[master]["block"] = words[1] == "BLOCK"
                elif master and words[0] == "SIZE":
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                elif master and words[:2] == ["END", master]:
                    master = None
    return masters, grid


def def_statements(path, section):
    """Statements of one DEF section, each joined onto one line."""
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                return
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(statement)
                statement = []


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    layout = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": set(),
              "regions": {}, "signal_layers": set()}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["dbu"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                layout["die"] = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                layout["rows"].append({"x": int(words[3]), "y": int(words[4]),
                                       "count": int(words[7]), "step": int(words[11])})
            elif line.startswith("COMPONENTS"):
                break

    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        component = {"master": master, "status": None, "location": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["location"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = [int(value) for value in words[index + 1:index + 5]]
        layout["components"][name] = component

    for statement in def_statements(path, "PINS"):
        words = statement.split()
        pin = {"net": None, "layers": [], "location": None, "direction": None}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED") and pin["location"] is None:
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
        layout["pins"][unescape(words[1])] = pin

    for statement in def_statements(path, "NETS"):
        words = statement.split()
        name = unescape(words[1])
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        layout["nets"][name] = [(unescape(inst), unescape(term)) for inst, term in terminals]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            layout["signal_layers"].add(layer)

    for statement in def_statements(path, "SPECIALNETS"):
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            layout["special_layers"].add(layer)

    layout["groups"] = {}
    for statement in def_statements(path, "GROUPS"):
        words = statement.replace(";", " ").split()
        members = words[2:words.index("+")] if "+" in words else words[2:]
        region = words[words.index("REGION") + 1] if "REGION" in words else None
        layout["groups"][words[1]] = {"members": [unescape(name) for name in members], "region": region}

    for statement in def_statements(path, "REGIONS"):
        words = statement.split()
        numbers = [int(value) for value in re.findall(r"-?\d+", statement.split(words[1], 1)[1].split("+")[0])]
        layout["regions"][words[1]] = numbers[:4]
    return layout


def placed_box(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["location"]
    return [x, y, x + round(width * dbu), y + round(height * dbu)]


def bounding_box(names, layout, masters, dbu):
    boxes = [placed_box(layout["components"][name], masters, dbu) for name in names]
    if not boxes:
        return None
    return [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]


def box_gap(first, second):
    """Shortest rectilinear wire between two boxes, 0 where they overlap."""
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return dx + dy


# ==================================================================
# Checks
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--adjacency-miss", action="append", default=[], metavar="UNIT",
                        help="execution unit known to lie beyond the adjacency bound")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters, grid = read_lefs(args.lef)
    layout = read_def(args.def_file)
    dbu = layout["dbu"]
    failures = Failures()

    def um(value):
        return value / dbu

    # Outline and utilization
    die = layout["die"]
    rows = layout["rows"]
    row_height = round(max(info["size"][1] for info in masters.values() if info["class"] == "CORE") * dbu)
    halo_um = float(settings["macro_halo_um"])
    margin_y, margin_x = (float(value) for value in tcl_list(settings["core_margin_um"]))
    core_box = [round(margin_x * dbu), round(margin_y * dbu),
                die[2] - round(margin_x * dbu), die[3] - round(margin_y * dbu)]
    core_width, core_height = um(core_box[2] - core_box[0]), um(core_box[3] - core_box[1])

    synthesized = 0.0
    sram = 0.0
    with open(args.netlist) as netlist:
        for line in netlist:
            words = line.split()
            if len(words) >= 2 and words[0] in masters and words[-1] == "(":
                width, height = masters[words[0]]["size"]
                if masters[words[0]]["block"]:
                    sram += width * height
                else:
                    synthesized += width * height
    start_utilization = (synthesized + sram) / (core_width * core_height)
    target = float(settings["target_utilization"])
    frozen = len(tcl_list(settings["core_size_um"])) == 2
    # With the outline fixed, the utilization follows the netlist. Release
    # 1.1 keeps release 1.0's outline for the chip, and its tracker logic
    # takes the start to 55.5% (specification, section 10.1), so a fixed
    # outline is held to 3 points, where release 1.0 was held to 2.
    tolerance = 0.03 if frozen else 0.01
    failures.check(abs(start_utilization - target) <= tolerance,
                   f"starting utilization {start_utilization:.3f}, target {target:.2f} +- {tolerance:.2f}")
    aspect = core_width / core_height
    failures.check(abs(aspect / float(settings["core_aspect_ratio"]) - 1) <= 0.01,
                   f"core aspect {aspect:.3f}, target {settings['core_aspect_ratio']}")
    die_aspect = um(die[2]) / um(die[3])
    failures.check(abs(die_aspect / float(settings["core_aspect_ratio"]) - 1) <= 0.01,
                   f"die aspect {die_aspect:.3f}, target {settings['core_aspect_ratio']}")

    placed_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                      for c in layout["components"].values() if c["master"] in masters)
    placed_utilization = placed_area / (core_width * core_height)

    # Macros
    macros = {name: c for name, c in layout["components"].items()
              if masters.get(c["master"], {}).get("block")}
    failures.check(len(macros) == 5, f"{len(macros)} SRAMs, expected 5")
    boxes = {}
    for name, macro in macros.items():
        box = placed_box(macro, masters, dbu)
        boxes[name] = box
        failures.check(macro["status"] in ("FIXED", "FIRM"), f"{name} is {macro['status']}, not fixed")
        failures.check(box[0] >= core_box[0] and box[1] >= core_box[1] and
                       box[2] <= core_box[2] and box[3] <= core_box[3], f"{name} leaves the core")
        step = round(grid * dbu)
        failures.check(box[0] % step == 0 and box[1] % step == 0, f"{name} is off the manufacturing grid")
        halo = macro["halo"] or [0, 0, 0, 0]
        failures.check(all(value >= round(halo_um * dbu) for value in halo),
                       f"{name} halo {[um(value) for value in halo]} under {halo_um} um")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            failures.check(a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1],
                           f"{first} overlaps {second}")

    def macro_matching(pattern):
        found = [name for name in macros if fnmatch.fnmatchcase(name, pattern)]
        failures.check(len(found) == 1, f"SRAM pattern {pattern} matches {len(found)} instances")
        return found[0] if len(found) == 1 else None

    north = [macro_matching(pattern) for pattern in tcl_list(settings["north_srams"])]
    south = [macro_matching(pattern) for pattern in tcl_list(settings["south_srams"])]
    north_orient = ORIENTATIONS[settings["north_orientation"]]
    south_orient = ORIENTATIONS[settings["south_orientation"]]
    for name in filter(None, north):
        failures.check(macros[name]["orient"] == north_orient,
                       f"{name} is {macros[name]['orient']}, north strip wants {north_orient}")
        failures.check(boxes[name][3] == core_box[3], f"{name} is not flush with the north core edge")
    for name in filter(None, south):
        failures.check(macros[name]["orient"] == south_orient,
                       f"{name} is {macros[name]['orient']}, south strip wants {south_orient}")
        failures.check(boxes[name][1] == core_box[1], f"{name} is not flush with the south core edge")

    gap = None
    if all(south):
        west, east = south
        failures.check(boxes[west][0] == core_box[0], f"{west} is not at the west end of the south strip")
        failures.check(boxes[east][2] == core_box[2], f"{east} is not at the east end of the south strip")
        gap = um(boxes[east][0] - boxes[west][2]) - 2 * halo_um
        failures.check(gap >= float(settings["south_gap_min_um"]),
                       f"south gap {gap:.1f} um under {settings['south_gap_min_um']} um")

    # Keep-outs: no cell or row inside a halo, no narrow row piece
    cells = {name: c for name, c in layout["components"].items()
             if name not in macros and c["master"] in masters and c["location"]}
    halo_boxes = [[box[0] - round(halo_um * dbu), box[1] - round(halo_um * dbu),
                   box[2] + round(halo_um * dbu), box[3] + round(halo_um * dbu)] for box in boxes.values()]
    intruders = []
    for name, cell in cells.items():
        box = placed_box(cell, masters, dbu)
        for halo_box in halo_boxes:
            if box[0] < halo_box[2] and box[2] > halo_box[0] and box[1] < halo_box[3] and box[3] > halo_box[1]:
                intruders.append(name)
                break
    failures.check(not intruders, f"{len(intruders)} cells inside SRAM keep-outs, such as {intruders[:3]}")
    channel = float(settings["channel_min_um"])
    narrow = [row for row in rows if um(row["count"] * row["step"]) < channel]
    failures.check(not narrow, f"{len(narrow)} row pieces narrower than {channel} um")
    in_halo = [row for row in rows for halo_box in halo_boxes
               if row["x"] < halo_box[2] and row["x"] + row["count"] * row["step"] > halo_box[0]
               and row["y"] < halo_box[3] and row["y"] + row_height > halo_box[1]]
    failures.check(not in_halo, f"{len(in_halo)} rows reach into SRAM keep-outs")

    # Pin sides
    north_east = max((boxes[name][2] for name in north if name), default=core_box[0])
    band_bottom = max((boxes[name][3] for name in south if name), default=core_box[1]) + round(halo_um * dbu)
    band_top = min((boxes[name][1] for name in north if name), default=core_box[3]) - round(halo_um * dbu)
    sides = {"west": settings["west_pins"], "east": settings["east_pins"],
             "north": settings["north_pins"], "south": settings["south_pins"]}
    signal_pins = {name: pin for name, pin in layout["pins"].items() if name not in ("VDD", "VSS")}
    unassigned = set(signal_pins)
    for side, patterns in sides.items():
        for name, pin in signal_pins.items():
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in tcl_list(patterns)):
                continue
            unassigned.discard(name)
            x, y = pin["location"]
            if side == "west":
                good = x <= 1000 and band_bottom <= y <= band_top
            elif side == "east":
                good = x >= die[2] - 1000 and band_bottom <= y <= band_top
            elif side == "north":
                good = y >= die[3] - 1000 and x > north_east
            else:
                good = y <= 1000 and all(south) and boxes[south[0]][2] < x < boxes[south[1]][0]
            failures.check(good, f"pin {name} at ({um(x):.1f}, {um(y):.1f}) is not on its {side} stretch")
    failures.check(not unassigned, f"pins with no side: {sorted(unassigned)[:5]}")

    # Routing layers
    top_signal = settings["top_signal_layer"]
    low, high = settings["signal_layers"].split("-")
    failures.check(LAYER_ORDER.index(high) <= LAYER_ORDER.index(top_signal),
                   f"signal layers {settings['signal_layers']} reach above {top_signal}")
    failures.check(top_signal == "Metal5", f"top signal layer {top_signal}, not Metal5")
    above = sorted(layer for layer in layout["signal_layers"] if layer in LAYER_ORDER
                   and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_signal))
    failures.check(not above, f"signal wires on {above}")
    pin_layers = {layer for name, pin in signal_pins.items() for layer in pin["layers"]}
    failures.check(all(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_signal) for layer in pin_layers),
                   f"signal pins on {sorted(pin_layers)}")
    failures.check("TopMetal2" not in layout["special_layers"], "the power grid uses TopMetal2")
    failures.check({"Metal5", "TopMetal1"} <= layout["special_layers"],
                   f"power grid layers {sorted(layout['special_layers'])} lack Metal5 or TopMetal1 straps")

    # Scan chains
    scan_masters = set(tcl_list(settings["scan_flop_map"])[1::2])
    flops = {name for name, c in layout["components"].items() if c["master"] in scan_masters}
    plain = [name for name, c in layout["components"].items()
             if c["master"] in set(tcl_list(settings["scan_flop_map"])[0::2])]
    failures.check(not plain, f"{len(plain)} flops were not swapped for scan flops")
    terminal_nets = {}
    for net, terminals in layout["nets"].items():
        for inst, term in terminals:
            terminal_nets[(inst, term)] = net

    # Buffers, inverters and delay cells that repair put on a chain are
    # followed to the next scan input or port.
    passing = re.compile(r"sg13g2_(buf|inv|dlygate)")

    def reach(net):
        ends, stack, visited = [], [net], set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, term in layout["nets"].get(current, []):
                if inst == "PIN":
                    ends.append(("PIN", term))
                elif term == "SCD" and inst in flops:
                    ends.append((inst, term))
                elif term == "A" and passing.match(layout["components"][inst]["master"]):
                    for output in ("X", "Y"):
                        if (inst, output) in terminal_nets:
                            stack.append(terminal_nets[(inst, output)])
        return ends

    pin_nets = {name: pin["net"] for name, pin in layout["pins"].items()}
    first_stages = {name for name in flops
                    if fnmatch.fnmatchcase(name, settings["synchronizer_cells"])}
    failures.check(first_stages, "no synchronizer first stage found")
    seen = set()
    lengths = []
    count = int(settings["scan_chain_count"])
    for k in range(count):
        ends = [end for end in reach(pin_nets.get(f"scan_in[{k}]")) if end[0] != "PIN"]
        chain = []
        reached = False
        while True:
            if len(ends) != 1:
                failures.check(False, f"chain {k}: after {chain[-1] if chain else f'scan_in[{k}]'} "
                                      f"come {len(ends)} scan inputs")
                break
            inst = ends[0][0]
            if inst in seen:
                failures.check(False, f"chain {k}: {inst} is stitched twice")
                break
            seen.add(inst)
            chain.append(inst)
            following = reach(terminal_nets.get((inst, "Q")))
            if ("PIN", f"scan_out[{k}]") in following:
                reached = True
                break
            ends = [end for end in following if end[0] != "PIN"]
        if not chain:
            continue
        failures.check(reached, f"chain {k} does not reach scan_out[{k}]")
        failures.check(chain[-1] not in first_stages, f"chain {k} ends on synchronizer {chain[-1]}")
        for index, inst in enumerate(chain[:-1]):
            if inst in first_stages:
                second = chain[index + 1]
                failures.check(terminal_nets.get((second, "D")) == terminal_nets.get((inst, "Q")),
                               f"chain {k}: synchronizer {inst} is followed by {second}, not its second stage")
        lengths.append(len(chain))
    failures.check(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flops are on no chain")
    if lengths:
        failures.check(max(lengths) - min(lengths) <= 2, f"chain lengths {lengths} are not balanced")

    # Register file fence
    group = layout["groups"].get("register_file")
    fence = layout["regions"].get(group["region"]) if group else None
    if failures.check(fence is not None, "no register file fence"):
        outside = [name for name in group["members"]
                   if not (fence[0] <= layout["components"][name]["location"][0] < fence[2] and
                           fence[1] <= layout["components"][name]["location"][1] < fence[3])]
        failures.check(not outside, f"{len(outside)} register file cells lie outside the fence")
        failures.check(len(group["members"]) > 0, "the register file fence holds no cell")

    # Register file against the execution units
    placed = [name for name, c in layout["components"].items() if name in cells]
    file_cells = [name for name in placed if fnmatch.fnmatchcase(name, settings["register_file_cells"])]
    file_box = bounding_box(file_cells, layout, masters, dbu)
    failures.check(file_box is not None, "no placed register file cell")
    unknown = [name for name in args.adjacency_miss if name not in EXECUTION_UNITS]
    failures.check(not unknown, f"listed adjacency misses {unknown} are no execution units")
    adjacency = []
    for unit in EXECUTION_UNITS:
        unit_box = bounding_box([name for name in placed if name.startswith(unit + ".")], layout, masters, dbu)
        if not failures.check(unit_box is not None, f"no placed cell of {unit}") or file_box is None:
            continue
        distance = um(box_gap(file_box, unit_box))
        listed = unit in args.adjacency_miss
        adjacency.append((unit, distance, listed))
        if listed:
            failures.check(distance > ADJACENCY_BOUND_UM, f"{unit} is {distance:.1f} um from the register file, "
                                                     f"within {ADJACENCY_BOUND_UM:.0f} um, but listed as a miss")
        else:
            failures.check(distance <= ADJACENCY_BOUND_UM, f"{unit} is {distance:.1f} um from the register file, "
                                                      f"over {ADJACENCY_BOUND_UM:.0f} um")

    print(f"core_um             {core_width:.2f} x {core_height:.2f}")
    print(f"die_um              {um(die[2]):.2f} x {um(die[3]):.2f}")
    print(f"start_utilization   {start_utilization:.3f}")
    print(f"placed_utilization  {placed_utilization:.3f}")
    print(f"south_gap_um        {gap:.1f}" if gap is not None else "south_gap_um        none")
    print(f"scan_chains         {lengths}")
    if file_box is not None:
        print("register_file_um    " + " ".join(f"{um(value):.2f}" for value in file_box))
    for unit, distance, listed in adjacency:
        state = "listed miss" if listed else ("within" if distance <= ADJACENCY_BOUND_UM else "over")
        print(f"adjacency_um        {distance:7.1f}  {state:12s}{unit}  (bound {ADJACENCY_BOUND_UM:.0f})")
    for line in failures.lines:
        print(f"FAIL {line}")
    print("floorplan check: " + ("failed" if failures.lines else "passed"))
    sys.exit(1 if failures.lines else 0)


if __name__ == "__main__":
    main()
