# Supply pads that a signal wire's end faces too closely, on the routed block:
#     openroad -python pad_gaps.py DATABASE LAYER OUT
#
# The power grid stage makes the M3 pads of the rail via stacks 38 nm across (flow/lib/pdn.tcl),
# so that their ends are long edges. Their sides are then 2 nm nearer to the ends of signal
# wires on the pads' own tracks, which the router keeps 18 nm away by the technology LEF's
# end-of-line rule, where the design rule manual asks 25 nm of a short edge (at most 36 nm)
# facing a long one (M3.S.2). For each such end this writes a line to OUT:
#     NET XMIN YMIN XMAX YMAX NEW_YMIN NEW_YMAX
# the pad's box and the box that leaves the gap at 25 nm, in database units; the pad stays at
# least 37 nm across, or the line starts with "cannot" and keeps the pad.

import os
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_route import wire_shapes  # noqa: E402

GAP_NM, SHORT_NM, ACROSS_NM = 25, 36, 37

database, layer_name, out = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
nm = block.getDbUnitsPerMicron() / 1000.0
gap, short, across = round(GAP_NM * nm), round(SHORT_NM * nm), round(ACROSS_NM * nm)
layer = db.getTech().findLayer(layer_name)

# The supply pads: boxes of the layer that are wider than tall, by row
pads = defaultdict(list)
for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer() == layer and box.getDX() > box.getDY():
                pads[box.yMin()].append([net.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()])
lower, upper = defaultdict(list), defaultdict(list)  # pads by their lower and upper edges
for row in pads.values():
    for pad in row:
        lower[pad[2]].append(pad)
        upper[pad[4]].append(pad)

# The signal shapes of the layer: segments with their extensions, vias' boxes and patches
shapes = []
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    shapes += [tuple(box) for shape_layer, *box in wire_shapes(net.getWire()) if shape_layer == layer]

trims = {}
for x0, y0, x1, y1 in shapes:
    if x1 - x0 > short:
        continue  # a long edge: side-to-side spacing
    for edge, sign, facing in ((y1, 1, lower), (y0, -1, upper)):
        for distance in range(1, gap):
            for pad in facing.get(edge + sign * distance, []):
                name, a0, b0, a1, b1 = pad
                if a0 < x1 and x0 < a1:
                    key = tuple(pad)
                    low, high = trims.get(key, (b0, b1))
                    if sign > 0:
                        low = max(low, edge + gap)
                    else:
                        high = min(high, edge - gap)
                    trims[key] = (low, high)

with open(out, "w") as file:
    for (name, a0, b0, a1, b1), (low, high) in sorted(trims.items()):
        word = "" if high - low >= across else "cannot "
        file.write(f"{word}{name} {a0} {b0} {a1} {b1} {low} {high}\n")
print(f"pad_gaps: {len(shapes)} {layer_name} signal shapes, {len(trims)} pads faced closer than {GAP_NM} nm by a short end, "
      f"{sum(1 for (_, _, b0, _, b1), (low, high) in trims.items() if high - low < across)} of them cannot be trimmed")
