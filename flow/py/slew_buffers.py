"""Buffers for the nets that the slew stage lists (flow/common/eco_slew.tcl).

Run inside openroad -python. A net with one sink gets a buffer halfway
between its driver and its sink, so that each half of the wire carries a
quarter of its RC; a net with more sinks is split into groups of nearby sinks
(at most --group each, in the order of their position along the net's
longer side), each driven by a buffer at its centre, and the driver then
drives the buffers alone. Each buffer takes the free place nearest its
target where no first-metal wire and the fewest second-metal wires cross its
outline, among the fill cells, which it replaces; the gaps are filled again
afterwards. The changed nets lose their wires, and their names are written
for the route of those nets alone.
"""

import argparse
import bisect
import math
import sys

import odb


def fail(message):
    sys.exit(f"slew buffers: {message}")


def centre(shape_owner):
    box = shape_owner.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def iterm_point(iterm):
    found, x, y = iterm.getAvgXY()
    if found:
        return x, y
    return centre(iterm.getInst())


def wire_boxes(net, layers):
    """Boxes of a net's routed wire on the named layers (vias as their cut's point on both layers)."""
    wire = net.getWire()
    if wire is None:
        return []
    boxes = []
    walk = odb.dbWirePathItr()
    walk.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while walk.getNextPath(path):
        while walk.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getName() in layers:
                        x, y = shape.getViaXY()
                        boxes.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
            else:
                layer = shape.getTechLayer()
                if layer.getName() in layers:
                    boxes.append((layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("nets", help="the slew session's list: net name, pins over the target")
    parser.add_argument("output")
    parser.add_argument("changed", help="the changed nets, one a line")
    parser.add_argument("--master", required=True)
    parser.add_argument("--group", type=int, default=20, help="sinks at most for one buffer")
    parser.add_argument("--fill-cells", required=True, help="masters that a buffer may replace")
    parser.add_argument("--prefix", default="slew_buffer")
    parser.add_argument("--window-um", type=float, default=12.0)
    parser.add_argument("--wire-layers", default="M1 M2")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    master = db.findMaster(args.master)
    if master is None:
        fail(f"master {args.master} not found")
    fill = set(args.fill_cells.split())
    scale = block.getDbUnitsPerMicron()
    window = round(args.window_um * scale)
    first_layer, *other_layers = args.wire_layers.split()
    width, height = master.getWidth(), master.getHeight()

    names = []
    with open(args.nets) as listed:
        for line in listed:
            if line.strip():
                names.append(line.split("\t")[0].strip())
    if not names:
        fail(f"{args.nets} lists no net")

    rows = [row for row in block.getRows() if row.getSite().getHeight() == height]
    if not rows:
        fail(f"no row of the height of {args.master}")
    site_width = rows[0].getSite().getWidth()

    # every row's cells other than fill, as spans
    by_y = {}
    for row in rows:
        box = row.getBBox()
        by_y.setdefault(box.yMin(), []).append(row)
    occupied = {y: [] for y in by_y}
    fillers = {y: [] for y in by_y}
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        target = fillers if inst.getMaster().getName() in fill else occupied
        for y in range(box.yMin(), box.yMax(), height):
            if y in target:
                target[y].append((box.xMin(), box.xMax(), inst))
    for spans in occupied.values():
        spans.sort(key=lambda span: span[0])

    starts = {y: [span[0] for span in spans] for y, spans in occupied.items()}

    def gaps(y, x0, x1):
        """Free stretches of the row at y within [x0, x1), as (start, end)."""
        found = []
        for row in by_y[y]:
            box = row.getBBox()
            lo, hi = max(x0, box.xMin()), min(x1, box.xMax())
            if lo >= hi:
                continue
            spans = occupied[y]
            index = max(0, bisect.bisect_left(starts[y], lo) - 1)
            cursor = lo
            while index < len(spans) and spans[index][0] < hi:
                a, b, _ = spans[index]
                if b > cursor:
                    if a > cursor:
                        found.append((cursor, min(a, hi)))
                    cursor = max(cursor, b)
                index += 1
            if cursor < hi:
                found.append((cursor, hi))
        return found

    # wire shapes near the targets, found per target from the nets whose wire box comes near it
    all_nets = [net for net in block.getNets() if net.getWire() is not None
                and net.getSigType() not in ("POWER", "GROUND")]
    # A net's wire stays near the box of its pins (the wire's own box has no
    # Python binding), so the box of the pins, grown by a margin, finds them.
    margin = round(10 * scale)
    net_boxes = {}
    for net in all_nets:
        box = net.getTermBBox()
        net_boxes[net.getName()] = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)

    def shapes_near(x, y, window):
        x0, y0, x1, y1 = x - window - width, y - window - height, x + window + width, y + window + height
        shapes = []
        for net in all_nets:
            a = net_boxes.get(net.getName())
            if a is None or a[0] > x1 or a[2] < x0 or a[1] > y1 or a[3] < y0:
                continue
            for shape in wire_boxes(net, [first_layer] + other_layers):
                if shape[1] <= x1 and shape[3] >= x0 and shape[2] <= y1 and shape[4] >= y0:
                    shapes.append(shape)
        return shapes

    def place(name, tx, ty):
        # the window grows where the target lies over a macro or a full stretch
        for grow in (1, 2, 4):
            found = place_within(name, tx, ty, window * grow)
            if found is not None:
                return found
        fail(f"no free place within {4 * args.window_um} um of ({tx / scale:.2f}, {ty / scale:.2f}) for {name}")

    def place_within(name, tx, ty, window):
        shapes = shapes_near(tx, ty, window)
        candidates = []
        for y in by_y:
            if abs(y + height / 2 - ty) > window:
                continue
            for a, b in gaps(y, tx - window - width, tx + window + width):
                first = a + (-(a - rows[0].getBBox().xMin())) % site_width
                for x in range(first, b - width + 1, site_width):
                    candidates.append((math.hypot(x + width / 2 - tx, y + height / 2 - ty), x, y))
        candidates.sort()
        best = None
        for distance, x, y in candidates:
            if best is not None and distance >= best[0]:
                break
            crossed = 0
            blocked = False
            for layer, a, b, c, d in shapes:
                if a < x + width and c > x and b < y + height and d > y:
                    if layer == first_layer:
                        blocked = True
                        break
                    crossed += 1
            if blocked:
                continue
            cost = distance + crossed * scale
            if best is None or cost < best[0]:
                best = (cost, x, y, crossed)
        if best is None:
            return None
        _, x, y, crossed = best
        row = next(row for row in by_y[y] if row.getBBox().xMin() <= x and x + width <= row.getBBox().xMax())
        inst = odb.dbInst.create(block, master, name)
        inst.setOrient(row.getOrient())
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")
        occupied[y].append((x, x + width, inst))
        occupied[y].sort(key=lambda span: span[0])
        starts[y] = [span[0] for span in occupied[y]]
        removed = 0
        for span in list(fillers[y]):
            a, b, filler = span
            if a < x + width and b > x:
                fillers[y].remove(span)
                odb.dbInst.destroy(filler)
                removed += 1
        print(f"slew buffers: {name} at ({x / scale:.3f}, {y / scale:.3f}), "
              f"{math.hypot(x - tx, y - ty) / scale:.2f} um from its target, {crossed} {'/'.join(other_layers)} "
              f"wires over it, {removed} fill cells taken out")
        return inst

    def pins(inst):
        a = y_pin = None
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.isInputSignal():
                a = iterm
            elif iterm.isOutputSignal():
                y_pin = iterm
        if a is None or y_pin is None:
            fail(f"{inst.getMaster().getName()} is not a buffer with one input and one output")
        return a, y_pin

    changed = []
    count = 0
    for name in names:
        net = block.findNet(name)
        if net is None:
            fail(f"net {name} is not in the database")
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) == 1:
            source = iterm_point(drivers[0])
        elif not drivers and len(net.getBTerms()) == 1:
            box = net.getBTerms()[0].getBBox()
            source = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        else:
            fail(f"net {name} has {len(drivers)} drivers")
        sinks = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
        sinks += [bterm for bterm in net.getBTerms() if drivers]
        if not sinks:
            fail(f"net {name} has no sink")
        points = []
        for sink in sinks:
            if isinstance(sink, odb.dbITerm):
                points.append((iterm_point(sink), sink))
            else:
                box = sink.getBBox()
                points.append((((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2), sink))
        if len(points) == 1:
            (sx, sy), _ = points[0]
            groups = [([points[0]], ((source[0] + sx) // 2, (source[1] + sy) // 2))]
        else:
            xs = [p[0][0] for p in points]
            ys = [p[0][1] for p in points]
            along = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
            points.sort(key=lambda p: p[0][along])
            parts = math.ceil(len(points) / args.group)
            size = math.ceil(len(points) / parts)
            groups = []
            for start in range(0, len(points), size):
                members = points[start:start + size]
                cx = sum(p[0][0] for p in members) // len(members)
                cy = sum(p[0][1] for p in members) // len(members)
                groups.append((members, (cx, cy)))
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        changed.append(name)
        for members, (tx, ty) in groups:
            count += 1
            buffer = place(f"{args.prefix}_{count}", tx, ty)
            a, y_pin = pins(buffer)
            new_net = odb.dbNet.create(block, f"{args.prefix}_net_{count}")
            new_net.setSigType(net.getSigType())
            a.connect(net)
            y_pin.connect(new_net)
            for _, sink in members:
                if isinstance(sink, odb.dbITerm):
                    sink.disconnect()
                    sink.connect(new_net)
                else:
                    sink.connect(new_net)
            changed.append(new_net.getName())
        print(f"slew buffers: net {name}, {len(sinks)} sinks, {len(groups)} buffers")

    odb.write_db(db, args.output)
    with open(args.changed, "w") as out:
        out.write("".join(name + "\n" for name in changed))
    print(f"slew buffers: {count} buffers on {len(names)} nets, {len(changed)} nets to route")


main()
