# ------------------------------------------------------------------
# channel_fill.py: metal fill between the routed wires
# ------------------------------------------------------------------
#
# The flow's density fill places squares on one grid per layer, which
# leaves most channels between Metal2 and Metal3 wires empty. This script
# fills those layers from the routed GDS without fill, with rectangles
# whose sides run from the largest to the smallest allowed in a fixed
# step, each pass aligned to every free polygon on its own, and writes
# the rectangles for finish.tcl to add to the database.
#
# Inputs (-rd): gds, the routed layout merged with the cells' layouts;
# rules, the rules file that finish.tcl writes; keepout, the clock
# trunk's wires on the layer, one "x1 y1 x2 y2" line each; out, the
# rectangles, one "layer x1 y1 x2 y2" line each, all in database units.

import json
import time

import pya

gds_file = gds
rules_file = rules
keepout_file = keepout
out_file = out

with open(rules_file) as handle:
    layers = json.load(handle)["layers"]

layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"{gds_file} has {len(tops)} top cells, not one")
top = tops[0]
dbu = layout.dbu


def to_dbu(um):
    return int(round(um / dbu))


def shapes_of(gds_layer, datatype):
    index = layout.find_layer(gds_layer, datatype)
    if index is None:
        return pya.Region()
    region = pya.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


outline = pya.Region(top.bbox())
lines = []
for name, rule in layers.items():
    start = time.time()
    gds_layer = rule["layer"]
    if shapes_of(gds_layer, rule["datatype"]).count() > 0:
        raise RuntimeError(f"{gds_file} already holds fill on {name}")

    # Free area: inside the outline by its space, away from the layer's
    # drawn metal by the space to other metal (square corners, which keep
    # more than the rule's Euclidean distance), and away from the clock
    # trunk's wires by the space to them
    metal = shapes_of(gds_layer, 0)
    free = outline.sized(-to_dbu(rule["space_to_outline"])) - metal.sized(to_dbu(rule["space_to_non_fill"]))
    clock = pya.Region()
    with open(keepout_file) as handle:
        for line in handle:
            x1, y1, x2, y2 = (int(value) for value in line.split())
            clock.insert(pya.Box(x1, y1, x2, y2))
    if clock.is_empty():
        raise RuntimeError(f"{keepout_file} holds no clock wire")
    free -= clock.sized(to_dbu(rule["space_to_clock"]))
    free.merge()

    # Sides from the largest to the smallest in the rule's step; larger
    # rectangles first, and of two of the same area the one that runs
    # along the layer's wires
    low, high, step = rule["min_side"], rule["max_side"], rule["step"]
    sides = []
    side = high
    while side >= low - 1e-9:
        sides.append(round(side, 6))
        side -= step
    along_x = rule["direction"] == "horizontal"
    shapes = sorted(((w, h) for w in sides for h in sides),
                    key=lambda s: (-s[0] * s[1], -(s[0] if along_x else s[1])))

    # Each rectangle stands in a cell box half the fill space wider on
    # every side, so boxes that do not overlap keep the fill space; the
    # region to fill grows by the same half space. What a pass leaves,
    # less its boxes, goes to the next.
    half = to_dbu(rule["space_to_fill"] / 2.0)
    remaining = free.sized(half)
    layer_index = layout.layer(gds_layer, 1000)
    smallest = to_dbu(low) // 2 + half
    remaining = remaining.sized(-smallest).sized(smallest)
    count = 0
    for width, height in shapes:
        cell = layout.create_cell(f"CHANNEL_FILL_{name}_{width:g}x{height:g}")
        w, h = to_dbu(width), to_dbu(height)
        cell.shapes(layer_index).insert(pya.Box(0, 0, w, h))
        box = pya.Box(-half, -half, w + half, h + half)
        parts = pya.Region()
        unfilled = pya.Region()
        top.fill_region(remaining, cell.cell_index(), box, pya.Vector(w + 2 * half, 0),
                        pya.Vector(0, h + 2 * half), None, parts, pya.Vector(0, 0), unfilled)
        # Only where the smallest box still fits: the opening by it
        remaining = (parts + unfilled).sized(-smallest).sized(smallest)
        for parent in cell.each_parent_inst():
            instance = parent.child_inst()
            steps = [(0, 0)]
            if instance.is_regular_array():
                steps = [(i, j) for i in range(instance.na) for j in range(instance.nb)]
            for i, j in steps:
                shift = instance.trans.disp
                if instance.is_regular_array():
                    shift = shift + instance.a * i + instance.b * j
                placed = pya.Box(0, 0, w, h).moved(shift)
                lines.append(f"{name} {placed.left} {placed.bottom} {placed.right} {placed.top}")
                count += 1
    print(f"channel_fill: {name} {count} rectangles in {time.time() - start:.0f} s", flush=True)

lines.sort()
with open(out_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"channel_fill: wrote {len(lines)} rectangles to {out_file}")
