"""Route only the nets that an ECO changed, with every other wire held.

Run inside openroad -python. 'hold' turns every routed signal net of a
database into a special net whose wires are special boxes of exactly the same
shapes, and writes that layout as DEF, with the list of nets that still need a
route. A session that reads the DEF routes only those, since the router takes
special wires as fixed shapes and neither moves nor reroutes them. 'splice'
then copies the new wires, opcode by opcode, into the original database, in
which the held nets kept their ordinary wires.
"""

import argparse
import re
import sys

import odb

DECODER = odb.dbWireDecoder


def routable(net):
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        return False
    return len(net.getITerms()) + len(net.getBTerms()) > 1


def wire_shapes(wire):
    shapes = []
    walk = odb.dbWirePathItr()
    walk.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while walk.getNextPath(path):
        while walk.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia()
                x, y = shape.getViaXY()
                if via is None:
                    shapes.append(("via", shape.getVia(), x, y))
                else:
                    shapes.append(("tech_via", via, x, y))
            else:
                shapes.append(("rect", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def open_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def hold(args):
    db, block = open_block(args.database)

    # Nets that a round left in violation, new or held, are released: their
    # wires are taken up in the database that the splice writes into, and the
    # next round routes only them.
    released = 0
    if args.release:
        with open(args.release) as listed:
            for name in sorted({line.strip() for line in listed if line.strip()}):
                net = block.findNet(name)
                if net is None:
                    sys.exit(f"held route: released net {name} is not in the database")
                if net.getWire() is not None:
                    odb.dbWire.destroy(net.getWire())
                    released += 1
    odb.write_db(db, args.main)
    print(f"held route: {released} held nets released")

    to_route = []
    held = 0
    for net in block.getNets():
        if not routable(net):
            continue
        wire = net.getWire()
        if wire is None:
            to_route.append(net.getName())
            continue
        shapes = wire_shapes(wire)
        if not shapes:
            sys.exit(f"held route: net {net.getName()} has a wire without shapes")
        swire = odb.dbSWire.create(net, "ROUTED")
        for kind, *shape in shapes:
            if kind == "rect":
                odb.dbSBox.create(swire, *shape, "NONE")
            else:
                odb.dbSBox.create(swire, *shape, "NONE")
        odb.dbWire.destroy(wire)
        net.setSpecial()
        for iterm in net.getITerms():
            iterm.setSpecial()
        held += 1
    odb.write_def(block, args.def_file)
    with open(args.nets, "w") as out:
        out.write("".join(name + "\n" for name in sorted(to_route)))
    print(f"held route: {held} nets held as special wires, {len(to_route)} nets to route")


def copy_wire(source, target, block, tech):
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(target)
    pending = None
    opcodes = 0
    point = None
    shape = odb.dbShape()
    while True:
        opcode = decoder.next()
        if opcode == DECODER.END_DECODE:
            break
        opcodes += 1
        if pending is not None and opcode != DECODER.RULE:
            encoder.newPath(*pending)
            pending = None
        if opcode == DECODER.PATH:
            pending = (tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == DECODER.RULE:
            if pending is None:
                raise RuntimeError("a rule that follows no path")
            name = decoder.getRule().getNonDefaultRule().getName()
            rule = block.findNonDefaultRule(name)
            if rule is None:
                rule = tech.findNonDefaultRule(name)
            layer_rule = None if rule is None else rule.getLayerRule(pending[0])
            if layer_rule is None:
                raise RuntimeError(f"rule {name} on {pending[0].getName()} missing in the target")
            encoder.newPath(*pending, layer_rule)
            pending = None
        elif opcode == DECODER.POINT:
            point = decoder.getPoint()
            encoder.addPoint(*point)
        elif opcode == DECODER.POINT_EXT:
            point = decoder.getPoint_ext()
            encoder.addPoint(*point)
        elif opcode == DECODER.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                raise RuntimeError(f"via {decoder.getTechVia().getName()} missing in the target")
            encoder.addTechVia(via)
        elif opcode == DECODER.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                raise RuntimeError(f"via {decoder.getVia().getName()} missing in the target")
            encoder.addVia(via)
        elif opcode == DECODER.RECT:
            # The decoder's rectangle has no Python binding, and dbWire.getShape
            # leaves the shape empty in Python (it returns None), so a patch
            # cannot be read: copied as read, the router's patches of
            # top-eco-9 became empty rectangles, 768 of which sign-off's LVS
            # found missing from the GDS (top-signoff-11). The copy stops.
            found = source.getShape(decoder.getJunctionId(), shape)
            if not found or shape.xMax() <= shape.xMin() or shape.yMax() <= shape.yMin():
                raise RuntimeError("a patch (RECT) of the routed wire cannot be read, so the wire cannot be copied")
            x, y = point[0], point[1]
            encoder.addRect(shape.xMin() - x, shape.yMin() - y, shape.xMax() - x, shape.yMax() - y)
        else:
            raise RuntimeError(f"opcode {opcode} is not copied")
    if pending is not None:
        encoder.newPath(*pending)
    encoder.end()
    return opcodes


def shape_key(shapes):
    keys = []
    for kind, owner, *rest in shapes:
        keys.append((kind, owner.getName(), *rest))
    return sorted(keys)


def splice(args):
    db, block = open_block(args.database)
    routed_db, routed = open_block(args.routed)
    tech = db.getTech()
    with open(args.nets) as listed:
        names = [line.strip() for line in listed if line.strip()]
    copied = 0
    unrouted = []
    for name in names:
        net = block.findNet(name)
        source = routed.findNet(name)
        if net is None or source is None:
            sys.exit(f"held route: net {name} is missing in one of the databases")
        if net.getWire() is not None:
            sys.exit(f"held route: net {name} already has a wire")
        if source.getWire() is None:
            unrouted.append(name)
            continue
        target = odb.dbWire.create(net)
        try:
            copy_wire(source.getWire(), target, block, tech)
        except RuntimeError as error:
            sys.exit(f"held route: net {name}: {error}")
        if shape_key(wire_shapes(target)) != shape_key(wire_shapes(source.getWire())):
            sys.exit(f"held route: net {name} differs after the copy")
        copied += 1
    if unrouted:
        sys.exit(f"held route: {len(unrouted)} nets have no route, first {unrouted[0]}")
    odb.write_db(db, args.output)
    print(f"held route: wires of {copied} nets copied into {args.output}")


def blame(args):
    db, block = open_block(args.database)
    scale = block.getDbUnitsPerMicron()
    margin = round(args.margin_um * scale)
    violations = 0
    named = set()
    boxes = []
    with open(args.report) as report:
        for line in report:
            line = line.strip()
            if line.startswith("violation type:"):
                violations += 1
            elif line.startswith("srcs:"):
                for source in line.split()[1:]:
                    if source.startswith("net:") and source[4:] not in ("VDD", "VSS"):
                        named.add(source[4:])
            elif line.startswith("bbox ="):
                x1, y1, x2, y2 = (float(value) for value in re.findall(r"-?[0-9.]+", line.split("on Layer")[0]))
                boxes.append((round(x1 * scale) - margin, round(y1 * scale) - margin,
                              round(x2 * scale) + margin, round(y2 * scale) + margin))
    if len(boxes) != violations:
        sys.exit(f"held route: {violations} violations but {len(boxes)} boxes in {args.report}")

    # The nets named in a violation are routed again, and so is every net
    # with a wire within the margin of one, since the router cannot move a
    # held wire to make room.
    def overlaps(box, x1, y1, x2, y2):
        return box[0] <= x2 and x1 <= box[2] and box[1] <= y2 and y1 <= box[3]

    nearby = set()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or not routable(net) or net.getName() in named:
            continue
        for kind, _, *shape in wire_shapes(wire):
            if kind == "rect" and any(overlaps(box, *shape) for box in boxes):
                nearby.add(net.getName())
                break
    with open(args.release, "w") as out:
        out.write("".join(name + "\n" for name in sorted(named | nearby)))
    print(f"held route: {violations} violations, {len(named)} nets in them and {len(nearby)} nets "
          f"within {args.margin_um} um of them to route again")
    if violations and not named:
        sys.exit("held route: the violations name no signal net, so routing again cannot clear them")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_command = commands.add_parser("hold")
    hold_command.add_argument("database")
    hold_command.add_argument("def_file")
    hold_command.add_argument("nets")
    hold_command.add_argument("--release", help="nets to route again with the changed ones")
    hold_command.add_argument("--main", required=True, help="database for the splice")
    splice_command = commands.add_parser("splice")
    splice_command.add_argument("database")
    splice_command.add_argument("routed")
    splice_command.add_argument("nets")
    splice_command.add_argument("output")
    blame_command = commands.add_parser("blame")
    blame_command.add_argument("report")
    blame_command.add_argument("release")
    blame_command.add_argument("--database", required=True, help="the database that the report's round wrote into")
    blame_command.add_argument("--margin-um", type=float, default=2.0)
    args = parser.parse_args()
    {"hold": hold, "splice": splice, "blame": blame}[args.command](args)


main()
