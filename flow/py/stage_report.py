#!/usr/bin/env python3
"""Summarize a placed stage: cells, area, utilization, threshold-voltage mix and slack."""
import json
import re
import sys
from collections import Counter
from pathlib import Path

VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    reports = Path(sys.argv[1])
    name = sys.argv[2]
    metrics = {}
    for line in (reports / f"{name}.metrics.txt").read_text().splitlines():
        key, value = line.split()
        metrics[key] = round(float(value), 3)

    cells = Counter()
    area = Counter()
    vt = Counter()
    for line in (reports / f"{name}.cells.tsv").read_text().splitlines():
        master, count, cell_area = line.split("\t")
        count = int(count)
        base = master.split("_ASAP7")[0]
        kind = "physical" if base.startswith(PHYSICAL) else \
            "flop" if base.startswith(("DFF", "SDF")) else \
            "clock_gate" if base.startswith("ICG") else \
            "buffer" if base.startswith(("BUF", "HB")) else \
            "tie" if base.startswith("TIE") else "logic"
        cells[kind] += count
        area[kind] += count * float(cell_area)
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if kind != "physical" and match:
            vt[VT_SUFFIX.get(match.group(1), match.group(1))] += count

    groups = {}
    check = group = None
    for line in (reports / f"{name}.groups.txt").read_text().splitlines():
        heading = re.match(r"^(max_delay|min_delay)/(setup|hold) group (.+)$", line)
        if heading:
            check, group = heading.group(2), heading.group(3)
            continue
        row = re.match(r"^\S+.*\s(-?[\d.]+) \((MET|VIOLATED)\)$", line)
        if row and group:
            groups.setdefault(group, {})[f"{check}_slack_ps"] = float(row.group(1))
            group = None

    placed = sum(count for kind, count in cells.items() if kind != "physical")
    placed_area = sum(value for kind, value in area.items() if kind != "physical")
    summary = {
        "placed_cells": placed,
        "cells": dict(cells),
        "cell_area_um2": round(placed_area, 2),
        "tap_area_um2": round(area["physical"], 2),
        "utilization_pct": round(100 * (placed_area + area["physical"]) / metrics["core_area_um2"], 2),
        "vt_pct": {key: round(100.0 * value / placed, 2) for key, value in sorted(vt.items())},
        **metrics,
        "worst_slack_by_group": groups,
    }
    (reports / f"{name}.json").write_text(json.dumps(summary, indent=1) + "\n")


if __name__ == "__main__":
    main()
