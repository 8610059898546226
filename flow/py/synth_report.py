#!/usr/bin/env python3
"""Summarize a synthesized netlist: cells, flops, clock gates, area and threshold-voltage mix."""
import json
import re
import sys
from collections import Counter
from pathlib import Path

VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def classify(cell):
    base = cell.split("_ASAP7")[0]
    if base.startswith(("DFF", "SDF")):
        return "flop"
    if base.startswith("ICG"):
        return "clock_gate"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("TIE"):
        return "tie"
    return "logic"


def main():
    out = Path(sys.argv[1])
    text = (out / "reports" / "synth_stat.json").read_text()
    stat = json.loads(text[text.index("{"):])
    design = stat["design"]
    by_type = {name: int(count) for name, count in design["num_cells_by_type"].items()}

    kinds = Counter()
    vt = Counter()
    for cell, count in by_type.items():
        kinds[classify(cell)] += count
        match = re.search(r"_ASAP7_75t_(\w+)$", cell)
        vt[VT_SUFFIX.get(match.group(1), match.group(1)) if match else "other"] += count

    cells = sum(by_type.values())
    nonscan = json.loads((out / "reports" / "synth_nonscan.json").read_text())
    summary = {
        "cells": cells,
        "logic_cells": cells - kinds["buffer"] - kinds["tie"],
        "flops": kinds["flop"],
        "nonscan_flops": len(nonscan["flops"]),
        "clock_gates": kinds["clock_gate"],
        "buffers": kinds["buffer"],
        "area_um2": round(float(design["area"]), 3),
        "sequential_area_um2": round(float(design["sequential_area"]), 3),
        "vt_pct": {name: round(100.0 * count / cells, 2) for name, count in sorted(vt.items())},
        "nonscan_flop_names": nonscan["flops"],
        "cells_by_type": dict(sorted(by_type.items())),
    }
    json.dump(summary, sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main()
