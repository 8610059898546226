#!/usr/bin/env python3
"""Add the transmit arcs measured by flow/handoff/view.tcl (or by the flow's
views stage, flow/common/views.tcl) to a timing view, which write_timing_model
writes without them.

Two forms:
- internal: each tx_clk root is an internal pin with an arc from core_clk,
  and the forwarded clock and the outputs that its tree launches have arcs
  from that pin (the hand-off views, for timing on a netlist).
- pins: no internal pin, for a session that takes the block's pins from its
  layout abstract: the forwarded clock gets a combinational arc from core_clk
  (the whole insertion, root included), and every output that its tree
  launches a rising_edge arc from the forwarded clock's own pin, whose delay is
  the output's arrival less the forwarded clock's at the same load (negative
  where the data leaves before its clock). The level above creates the divided
  clock on the forwarded clock pin and times the bus against it."""

import argparse
import re
import sys
from pathlib import Path

COMMENT = ("transmit arcs (tx_clk roots, forwarded clocks, tx_data) added by flow/py/view_arcs.py "
           "from arcs measured in flow/handoff/view.tcl")
COMMENT_PINS = ("transmit arcs (forwarded clocks from core_clk, tx_data from the forwarded clock pin) "
                "added by flow/py/view_arcs.py --form pins from arcs measured in the same session")


class Broken(Exception):
    pass


def read_arcs(path):
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Broken(f"{path}: no closing 'end' line")
    header = lines[0].split("\t")
    arcs = {}
    constants = {}
    for line in lines[1:-1]:
        row = dict(zip(header, line.split("\t")))
        key = (row["group"], row["pin"], row["transition"])
        if row["edge"] == "none" or row["edge"].startswith("constant"):
            arcs.setdefault(key, None)
            if row["edge"].startswith("constant"):
                constants[row["pin"]] = row["edge"][len("constant"):]
            continue
        entry = arcs.setdefault(key, {"edge": row["edge"], "points": {}})
        entry["points"][float(row["load_ff"])] = (float(row["arrival_ps"]), float(row["slew_ps"]))
    return arcs, constants


def values(numbers):
    return ", ".join(f"{number:.5f}" for number in numbers)


def table(name, index, numbers):
    return (f"        {name}(template_1) {{\n"
            f"          index_1(\"{values(index)}\");\n"
            f"          values(\"{values(numbers)}\");\n"
            f"        }}\n")


def scalar(name, number):
    return f"        {name}(scalar) {{\n          values(\"{number:.5f}\");\n        }}\n"


def root_group(arcs, root):
    body = ""
    for transition in ("rise", "fall"):
        arc = arcs.get((root, root, transition))
        if not arc:
            raise Broken(f"no {transition} arc from core_clk to the tx_clk root")
        arrival, slew = arc["points"][min(arc["points"])]
        body += scalar(f"cell_{transition}", arrival) + scalar(f"{transition}_transition", slew)
    return (f"    pin(\"{root}\") {{\n"
            f"      direction : internal;\n"
            f"      timing() {{\n"
            f"        related_pin : \"core_clk\";\n"
            f"        timing_sense : positive_unate;\n"
            f"        timing_type : combinational;\n"
            f"{body}"
            f"      }}\n"
            f"    }}\n")


def pin_timing(arcs, root, pin, index, kind):
    """One timing group from a tx_clk root to an output pin, or None for a pin that no edge reaches."""
    body = ""
    for transition in ("rise", "fall"):
        arc = arcs.get((root, pin, transition))
        if arc is None:
            return None
        launch = "rise" if kind == "rising_edge" else transition
        if arc["edge"] != launch:
            raise Broken(f"{pin} {transition} is reached from a {arc['edge']} edge, not {launch}")
        points = arcs[(root, root, launch)]["points"]
        root_arrival = points[min(points)][0]
        if sorted(arc["points"]) != index:
            raise Broken(f"{pin} {transition} was measured at {sorted(arc['points'])} fF, not the view's {index}")
        body += table(f"cell_{transition}", index, [arc["points"][load][0] - root_arrival for load in index])
        body += table(f"{transition}_transition", index, [arc["points"][load][1] for load in index])
    sense = "" if kind == "rising_edge" else "        timing_sense : positive_unate;\n"
    return (f"      timing() {{\n"
            f"        related_pin : \"{root}\";\n"
            f"{sense}"
            f"        timing_type : {kind};\n"
            f"{body}"
            f"      }}\n")


def forwarded_from_core(arcs, root, pin, index):
    """Pins form: the forwarded clock's arc from core_clk, the root's part included."""
    body = ""
    for transition in ("rise", "fall"):
        arc = arcs.get((root, pin, transition))
        if arc is None:
            return None
        if arc["edge"] != transition:
            raise Broken(f"{pin} {transition} is reached from a {arc['edge']} edge of {root}")
        if sorted(arc["points"]) != index:
            raise Broken(f"{pin} {transition} was measured at {sorted(arc['points'])} fF, not the view's {index}")
        body += table(f"cell_{transition}", index, [arc["points"][load][0] for load in index])
        body += table(f"{transition}_transition", index, [arc["points"][load][1] for load in index])
    return (f"      timing() {{\n"
            f"        related_pin : \"core_clk\";\n"
            f"        timing_sense : positive_unate;\n"
            f"        timing_type : combinational;\n"
            f"{body}"
            f"      }}\n")


def launched_from_forwarded(arcs, root, forwarded, pin, index):
    """Pins form: an output's rising_edge arc from the forwarded clock pin, or None."""
    body = ""
    clock = arcs[(root, forwarded, "rise")]["points"]
    for transition in ("rise", "fall"):
        arc = arcs.get((root, pin, transition))
        if arc is None:
            return None
        if arc["edge"] != "rise":
            raise Broken(f"{pin} {transition} is reached from a {arc['edge']} edge, not rise")
        if sorted(arc["points"]) != index:
            raise Broken(f"{pin} {transition} was measured at {sorted(arc['points'])} fF, not the view's {index}")
        body += table(f"cell_{transition}", index, [arc["points"][load][0] - clock[load][0] for load in index])
        body += table(f"{transition}_transition", index, [arc["points"][load][1] for load in index])
    return (f"      timing() {{\n"
            f"        related_pin : \"{forwarded}\";\n"
            f"        timing_type : rising_edge;\n"
            f"{body}"
            f"      }}\n")


def pin_span(text, name):
    """Start and end of the pin group of that name, and the end of its attribute lines."""
    match = re.search(r'^    pin\("' + re.escape(name) + r'"\) \{\n', text, re.M)
    if not match:
        raise Broken(f"the view has no pin {name}")
    end = text.index("\n    }\n", match.end()) + len("\n    }\n")
    return match.start(), end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="view written by write_timing_model")
    parser.add_argument("--arcs", required=True, help="measured arcs of the same session")
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--form", choices=["internal", "pins"], default="internal")
    args = parser.parse_args()

    text = Path(args.lib).read_text()
    arcs, constants = read_arcs(Path(args.arcs))
    template = re.search(r'lu_table_template\(template_1\)\s*\{[^}]*index_1\("([^"]+)"\)', text)
    if not template:
        raise Broken(f"{args.lib}: no template_1")
    index = sorted(float(value) for value in template.group(1).split(","))

    if not re.search(r'comment\s*:\s*"";', text):
        raise Broken(f"{args.lib}: no empty library comment to fill")
    comment = COMMENT if args.form == "internal" else COMMENT_PINS
    text = re.sub(r'comment\s*:\s*"";', f'comment                        : "{comment}";', text, count=1)

    groups = {}
    for group, pin, transition in arcs:
        if pin == group:
            continue
        entry = groups.setdefault(group, {"forwarded": None, "launched": set()})
        if pin.endswith("fclk"):
            entry["forwarded"] = pin
        else:
            entry["launched"].add(pin)
    if not groups or any(entry["forwarded"] is None for entry in groups.values()):
        raise Broken(f"{args.arcs}: a group without its forwarded clock")

    lines = []
    for root, names in sorted(groups.items()):
        # the forwarded clock's self arcs give way to the path from its root
        start, end = pin_span(text, names["forwarded"])
        group = text[start:end]
        kept = group[:group.index("      timing() {")] if "      timing() {" in group else group[:-len("    }\n")]
        if args.form == "internal":
            forwarded = pin_timing(arcs, root, names["forwarded"], index, "combinational")
        else:
            forwarded = forwarded_from_core(arcs, root, names["forwarded"], index)
        if forwarded is None:
            raise Broken(f"{names['forwarded']} is reached by no edge of {root}")
        internal = root_group(arcs, root) if args.form == "internal" else ""
        text = text[:start] + internal + kept + forwarded + "    }\n" + text[end:]

        # every output that the root's tree launches and an edge reaches
        timed = []
        for name in sorted(names["launched"], key=lambda pin: [int(part) if part.isdigit() else part
                                                             for part in re.split(r"(\d+)", pin)]):
            start, end = pin_span(text, name)
            group = text[start:end]
            # Where the flops run on core_clk (the shift mode, and the top in
            # either mode), write_timing_model gives the outputs arcs from
            # core_clk itself; those give way to the arcs through the root.
            if "timing()" in group:
                if re.search(r'related_pin : "(?!core_clk")', group):
                    raise Broken(f"{name} already has an arc from another pin than core_clk")
                group = group[:group.index("      timing() {")] + "    }\n"
            if args.form == "internal":
                launched = pin_timing(arcs, root, name, index, "rising_edge")
            else:
                launched = launched_from_forwarded(arcs, root, names["forwarded"], name, index)
            if launched is None:
                # a constant output says so, so that the level above takes it as one
                if name in constants:
                    kept = group.replace("      direction : output;\n",
                                         f"      direction : output;\n      function : \"{constants[name]}\";\n", 1)
                    text = text[:start] + kept + text[end:]
                continue
            timed.append(name)
            text = text[:start] + group[:-len("    }\n")] + launched + "    }\n" + text[end:]
        if not timed:
            raise Broken(f"no output is reached from {root}")
        untimed = sorted(names["launched"] - set(timed))
        shown = [f"{name} = {constants[name]}" if name in constants else name for name in untimed]
        lines.append(f"{names['forwarded']} and {len(timed)} outputs from {root}, "
                     f"untimed {', '.join(shown) if shown else 'none'}")

    Path(args.out).write_text(text)
    for line in lines:
        print(f"view_arcs: {Path(args.out).name} ({args.mode}): {line}")


if __name__ == "__main__":
    try:
        main()
    except (Broken, KeyError, ValueError) as error:
        print(f"view_arcs: {error}", file=sys.stderr)
        sys.exit(1)
