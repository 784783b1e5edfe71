# Route an ECO's nets alone, with every other wire of the block held where it is.
#
#   openroad -python eco_route.py hold PLACED.odb SCRATCH.odb NETS
#   openroad -python eco_route.py blocking PLACED.odb DRC_REPORT NETS OUT_NETS
#   openroad -python eco_route.py splice PLACED.odb ROUTED_SCRATCH.odb OUT.odb NETS
#   openroad -python eco_route.py compare START.odb FINAL.odb REPORT
#
# The detailed router rips up and reroutes every net it is given, wires or not. So a scratch
# copy keeps only the ECO's nets as nets: every other signal wire and port pin becomes a
# routing obstruction of its exact shape, and its net is taken out. Once the scratch copy
# is routed, the ECO's wires are copied back into the edited database.

import re
import sys

import odb

WIRE_RECT = 14
WIRE_OPERAND = 11


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def net_names(path):
    with open(path) as names:
        return set(names.read().split())


def raw_rects(wire):
    """Patches of a wire in encoding order, as the decoder can't return them."""
    rects = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F == WIRE_RECT:
            deltas = [wire.getData(index + step) for step in range(4)]
            if any(wire.getOpcode(index + step) & 0x1F != WIRE_OPERAND for step in (1, 2, 3)):
                raise RuntimeError(f"{wire.getNet().getName()}: unreadable patch at {index}")
            rects.append(deltas)
    return rects


def other_layer(via, layer):
    bottom = via.getBottomLayer()
    top = via.getTopLayer()
    if layer.getName() == bottom.getName():
        return top
    if layer.getName() == top.getName():
        return bottom
    raise RuntimeError(f"via {via.getName()} does not land on {layer.getName()}")


def segment_rect(start, end, width):
    (x1, y1, ext1), (x2, y2, ext2) = start, end
    half = width // 2
    if y1 == y2:
        if x1 > x2:
            (x1, ext1), (x2, ext2) = (x2, ext2), (x1, ext1)
        return x1 - ext1, y1 - half, x2 + ext2, y1 + half
    if x1 == x2:
        if y1 > y2:
            (y1, ext1), (y2, ext2) = (y2, ext2), (y1, ext1)
        return x1 - half, y1 - ext1, x1 + half, y2 + ext2
    raise RuntimeError(f"diagonal segment {start} {end}")


def wire_shapes(wire):
    """Every drawn shape of a wire: (layer, xmin, ymin, xmax, ymax)."""
    shapes = []
    patches = iter(raw_rects(wire))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    width = 0
    point = None
    points = {}
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            point = None
            if op == odb.dbWireDecoder.JUNCTION:
                point = points[decoder.getJunctionValue()]
                point = (point[0], point[1], width // 2)
            virtual = op in (odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
        elif op == odb.dbWireDecoder.RULE:
            width = decoder.getRule().getWidth()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if op == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                ext = width // 2
            else:
                x, y, ext = decoder.getPoint_ext()
            here = (x, y, ext)
            if point is not None and (point[0], point[1]) != (x, y) and not virtual:
                shapes.append((layer, *segment_rect(point, here, width)))
            point = here
            points[decoder.getJunctionId()] = (x, y)
            virtual = False
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            for box in via.getBoxes():
                shapes.append((box.getTechLayer(), point[0] + box.xMin(), point[1] + box.yMin(),
                               point[0] + box.xMax(), point[1] + box.yMax()))
            layer = other_layer(via, layer)
            width = layer.getWidth()
            points[decoder.getJunctionId()] = (point[0], point[1])
            point = (point[0], point[1], width // 2)
        elif op == odb.dbWireDecoder.RECT:
            dx1, dy1, dx2, dy2 = next(patches)
            shapes.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
    return shapes


def hold(placed_path, scratch_path, nets_path):
    db, block = read(placed_path)
    routed = net_names(nets_path)
    missing = routed - {net.getName() for net in block.getNets()}
    if missing:
        raise RuntimeError(f"nets to route not in the block: {sorted(missing)}")
    held = [net for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and net.getName() not in routed]
    count = 0
    for net in held:
        wire = net.getWire()
        shapes = wire_shapes(wire) if wire is not None else []
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    shapes.append((box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for layer, x1, y1, x2, y2 in shapes:
            odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
        count += len(shapes)
        odb.dbNet_destroy(net)
    # A net freed to clear a blocked pin still has its old wires, which go before the route
    cleared = 0
    for name in routed:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
            cleared += 1
    print(f"eco_route: {len(held)} nets held as {count} obstructions, {len(routed)} nets left to route,"
          f" {cleared} of them with old wires cleared")
    odb.write_db(db, scratch_path)


def splice(placed_path, scratch_path, out_path, nets_path):
    db, block = read(placed_path)
    _, scratch = read(scratch_path)
    tech = db.getTech()
    replaced = 0
    for name in sorted(net_names(nets_path)):
        source = scratch.findNet(name).getWire()
        target = block.findNet(name)
        if source is None:
            raise RuntimeError(f"{name} was not routed")
        if target.getWire() is not None:
            odb.dbWire_destroy(target.getWire())
            replaced += 1
        patches = iter(raw_rects(source))
        decoder = odb.dbWireDecoder()
        decoder.begin(source)
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(target))
        junctions = {}
        shapes = 0
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op == odb.dbWireDecoder.PATH:
                if decoder.peek() == odb.dbWireDecoder.RULE:
                    raise RuntimeError(f"{name}: a non-default rule is not copied")
                encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
            elif op == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
            elif op == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
            elif op == odb.dbWireDecoder.POINT_EXT:
                x, y, ext = decoder.getPoint_ext()
                junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
            elif op == odb.dbWireDecoder.TECH_VIA:
                junctions[decoder.getJunctionId()] = encoder.addTechVia(
                    tech.findVia(decoder.getTechVia().getName()))
                shapes += 1
            elif op == odb.dbWireDecoder.VIA:
                via = block.findVia(decoder.getVia().getName())
                if via is None:
                    via = copy_via(decoder.getVia(), block, tech)
                junctions[decoder.getJunctionId()] = encoder.addVia(via)
                shapes += 1
            elif op == odb.dbWireDecoder.RECT:
                encoder.addRect(*next(patches))
                shapes += 1
            elif op == odb.dbWireDecoder.ITERM:
                iterm = decoder.getITerm()
                encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
            elif op == odb.dbWireDecoder.BTERM:
                encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
            else:
                raise RuntimeError(f"{name}: wire opcode {op} is not copied")
        encoder.end()
        print(f"eco_route: {name} copied, {shapes} vias and patches")
    print(f"eco_route: {replaced} nets had wires, replaced")
    odb.write_db(db, out_path)


def copy_via(source, block, tech):
    """A via that the router generated in the scratch copy, drawn again in the block."""
    via = odb.dbVia_create(block, source.getName())
    for box in source.getBoxes():
        odb.dbBox_create(via, tech.findLayer(box.getTechLayer().getName()),
                         box.xMin(), box.yMin(), box.xMax(), box.yMax())
    print(f"eco_route: via {source.getName()} copied")
    return via


def blocking(placed_path, report_path, nets_path, out_path):
    """Held signal nets at the violations that a route of the scratch copy left: the nets of
    the pins that the report names, and the nets with a wire at a violation on its layer."""
    db, block = read(placed_path)
    given = net_names(nets_path)
    routed = set(given)
    dbu = block.getDbUnitsPerMicron()
    reach = dbu // 20
    markers = []
    with open(report_path) as report:
        text = report.read()
    for sources, x1, y1, x2, y2, layer in re.findall(
            r"srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text):
        box = [round(float(value) * dbu) for value in (x1, y1, x2, y2)]
        markers.append((layer, box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach))
        for inst_name, pin in re.findall(r"iterm:(\S+)/(\S+)", sources):
            net = block.findInst(inst_name).findITerm(pin).getNet()
            if net is not None and net.getName() not in routed and net.getSigType() != "CLOCK":
                print(f"eco_route: {net.getName()} freed, pin {inst_name}/{pin} at a {layer} violation")
                routed.add(net.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.getName() in routed or net.getWire() is None:
            continue
        for layer, x1, y1, x2, y2 in wire_shapes(net.getWire()):
            if any(layer.getName() == name and x1 <= b2 and b1 <= x2 and y1 <= c2 and c1 <= y2
                   for name, b1, c1, b2, c2 in markers):
                print(f"eco_route: {net.getName()} freed, wire on {layer.getName()} at a violation")
                routed.add(net.getName())
                break
    with open(out_path, "w") as names:
        names.write("\n".join(sorted(routed)) + "\n")
    print(f"eco_route: {len(markers)} violations, {len(routed - given)} held nets freed")
    if routed == given:
        raise RuntimeError("no held net at the violations")


def wire_data(wire):
    if wire is None:
        return None
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def compare(start_path, final_path, report_path):
    """Cells and wires that differ between the start and the final database."""
    _, start = read(start_path)
    _, final = read(final_path)
    cells = {inst.getName(): inst for inst in start.getInsts()}
    lines = []
    seen = set()
    for inst in final.getInsts():
        name = inst.getName()
        seen.add(name)
        before = cells.get(name)
        if before is None:
            lines.append(f"cell_added {name} {inst.getMaster().getName()} {inst.getLocation()} {inst.getOrient()}")
        elif before.getMaster().getName() != inst.getMaster().getName():
            lines.append(f"cell_resized {name} {before.getMaster().getName()} {inst.getMaster().getName()}")
        elif before.getLocation() != inst.getLocation() or before.getOrient() != inst.getOrient():
            lines.append(f"cell_moved {name} {before.getLocation()} {inst.getLocation()}")
    for name, inst in cells.items():
        if name not in seen:
            lines.append(f"cell_removed {name} {inst.getMaster().getName()}")
    nets = {net.getName(): net for net in start.getNets()}
    for net in final.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1:
            lines.append(f"net_without_wires {net.getName()}")
        before = nets.get(net.getName())
        if before is None:
            lines.append(f"net_added {net.getName()}")
        elif wire_data(before.getWire()) != wire_data(net.getWire()):
            lines.append(f"net_rerouted {net.getName()}")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    for kind in ("cell_added", "cell_removed", "cell_resized", "cell_moved", "net_added", "net_rerouted",
                 "net_without_wires"):
        print(f"eco_route: {sum(line.startswith(kind + ' ') for line in lines)} {kind}")


if __name__ == "__main__":
    mode, *paths = sys.argv[1:]
    if mode == "hold":
        hold(*paths)
    elif mode == "splice":
        splice(*paths)
    elif mode == "blocking":
        blocking(*paths)
    elif mode == "compare":
        compare(*paths)
    else:
        raise SystemExit(f"eco_route.py: unknown mode {mode}")
