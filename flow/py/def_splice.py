"""Wires of a route of the changed nets alone, put back into the full layout
through DEF, whose reader and writer keep every shape of a wire (the router's
patches too, which the Python wire decoder cannot read, see held_route.py).

merge: the full layout's DEF, in which the changed nets have no wire, takes
each changed net's entry from the DEF of the session that routed them beside
the held wires (written by held_route.py hold and routed from it); a net's
connections must be the same in both.
check (inside openroad -python): the database read from the merged DEF has
every net of the full layout with the same wire as there, every changed net
with the routed session's wire, and every instance where it was, with the
placement status of the full layout, which DEF does not keep (LOCKED
becomes FIRM), set back before it is written.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"def splice: {message}")


def net_entries(path):
    """(lines before NETS entries, {name: entry text}, order, lines after) of a DEF's NETS section."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    if start is None:
        fail(f"{path} has no NETS section")
    end = next((i for i in range(start, len(lines)) if lines[i].startswith("END NETS")), None)
    if end is None:
        fail(f"{path}: NETS section without its end")
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            if current in entries:
                fail(f"{path}: net {current} twice")
            entries[current] = [line]
            order.append(current)
        elif current is None:
            fail(f"{path}: a NETS line before the first net: {line.strip()}")
        else:
            entries[current].append(line)
    declared = int(lines[start].split()[1])
    if declared != len(order):
        fail(f"{path}: NETS declares {declared} nets and holds {len(order)}")
    return lines[:start + 1], entries, order, lines[end:]


def connections(entry):
    """The ( component pin ) pairs of a net entry, before its wiring."""
    text = "".join(entry)
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def merge(args):
    with open(args.changed) as listed:
        changed = [line.strip() for line in listed if line.strip()]
    head, main, order, tail = net_entries(args.main)
    _, routed, _, _ = net_entries(args.routed)
    replaced = 0
    for name in changed:
        key = name
        if key not in main:
            escaped = re.sub(r"([\[\]])", r"\\\1", name)
            key = escaped if escaped in main else None
        if key is None:
            fail(f"changed net {name} is not in {args.main}")
        if key not in routed:
            fail(f"changed net {name} is not among the routed session's nets")
        if connections(main[key]) != connections(routed[key]):
            fail(f"net {name} connects other pins in the two layouts")
        if "ROUTED" in "".join(main[key]).split(";")[0] and not args.allow_routed:
            fail(f"net {name} already has a wire in {args.main}")
        if "ROUTED" not in "".join(routed[key]):
            fail(f"net {name} has no wire in {args.routed}")
        entry = routed[key]
        main[key] = entry
        replaced += 1
    with open(args.output, "w") as out:
        out.writelines(head)
        for name in order:
            out.writelines(main[name])
        out.writelines(tail)
    print(f"def splice: {replaced} routed nets put into {args.output}")


def check(args):
    import odb

    def load(path):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        return db, db.getChip().getBlock()

    def signature(wire):
        if wire is None:
            return None
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        counts = {}
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            counts[opcode] = counts.get(opcode, 0) + 1
        return (wire.getLength(), tuple(sorted(counts.items())))

    with open(args.changed) as listed:
        changed = {line.strip() for line in listed if line.strip()}
    _, main = load(args.main)
    _, routed = load(args.routed)
    db, merged = load(args.merged)
    problems = []
    for net in main.getNets():
        name = net.getName()
        other = merged.findNet(name)
        if other is None:
            problems.append(f"net {name} is missing")
            continue
        want = signature(routed.findNet(name).getWire()) if name in changed else signature(net.getWire())
        if signature(other.getWire()) != want:
            problems.append(f"net {name} has another wire")
    if len(main.getNets()) != len(merged.getNets()):
        problems.append(f"{len(merged.getNets())} nets against {len(main.getNets())}")
    statuses = 0
    for inst in main.getInsts():
        other = merged.findInst(inst.getName())
        if other is None:
            problems.append(f"instance {inst.getName()} is missing")
            continue
        if (other.getMaster().getName(), other.getLocation(), other.getOrient()) != \
                (inst.getMaster().getName(), inst.getLocation(), inst.getOrient()):
            problems.append(f"instance {inst.getName()} moved or changed")
        if other.getPlacementStatus() != inst.getPlacementStatus():
            other.setPlacementStatus(inst.getPlacementStatus())
            statuses += 1
    if len(main.getInsts()) != len(merged.getInsts()):
        problems.append(f"{len(merged.getInsts())} instances against {len(main.getInsts())}")
    if problems:
        for problem in problems[:20]:
            print(f"def splice: {problem}", file=sys.stderr)
        fail(f"{len(problems)} differences")
    odb.write_db(db, args.output)
    print(f"def splice: {len(main.getNets())} nets checked ({len(changed)} routed alone), "
          f"{len(main.getInsts())} instances, {statuses} placement statuses set back; {args.output} written")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    merge_command = commands.add_parser("merge")
    merge_command.add_argument("main")
    merge_command.add_argument("routed")
    merge_command.add_argument("changed")
    merge_command.add_argument("output")
    merge_command.add_argument("--allow-routed", action="store_true")
    check_command = commands.add_parser("check")
    check_command.add_argument("main", help="the full layout's database, changed nets without wires")
    check_command.add_argument("routed", help="the routed session's database")
    check_command.add_argument("merged", help="the database read from the merged DEF")
    check_command.add_argument("changed")
    check_command.add_argument("output")
    args = parser.parse_args()
    {"merge": merge, "check": check}[args.command](args)


main()
