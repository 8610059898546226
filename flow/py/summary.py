#!/usr/bin/env python3
"""Print one level's figures from synthesis to placement as a table."""
import json
import sys
from pathlib import Path


def main():
    out = Path(sys.argv[1])
    synth = json.loads((out / "1_synth.json").read_text())
    rows = [
        ("synthesized cells", synth["cells"]),
        ("synthesized logic cells (no buffers, ties)", synth["logic_cells"]),
        ("synthesized flops (non-scan)", f'{synth["flops"]} ({synth["nonscan_flops"]})'),
        ("synthesized clock gates", synth["clock_gates"]),
        ("synthesized area (um2)", synth["area_um2"]),
        ("synthesized Vt mix (%)", ", ".join(f"{k} {v}" for k, v in synth["vt_pct"].items())),
    ]
    placed_file = out / "reports" / "4_place.json"
    if placed_file.is_file():
        placed = json.loads(placed_file.read_text())
        rows += [
            ("die (um)", f'{placed["die_width_um"]} x {placed["die_height_um"]}'),
            ("placed cells", placed["placed_cells"]),
            ("placed cell area (um2)", placed["cell_area_um2"]),
            ("placed utilization with taps (%)", placed["utilization_pct"]),
            ("placed Vt mix (%)", ", ".join(f"{k} {v}" for k, v in placed["vt_pct"].items())),
            ("setup WNS / TNS (ps)", f'{placed["setup_wns_ps"]} / {placed["setup_tns_ps"]}'),
            ("hold WNS / TNS (ps)", f'{placed["hold_wns_ps"]} / {placed["hold_tns_ps"]}'),
        ]
        for group, slack in sorted(placed["worst_slack_by_group"].items()):
            rows.append((f"worst slack {group} (setup, hold ps)",
                         f'{slack.get("setup_slack_ps", "-")}, {slack.get("hold_slack_ps", "-")}'))
    for timing in sorted((out / "logs").glob("*.time")):
        rows.append((f"run time {timing.stem}", timing.read_text().split(": ", 1)[1].strip()))
    width = max(len(name) for name, _ in rows)
    for name, value in rows:
        print(f"{name:<{width}}  {value}")


if __name__ == "__main__":
    main()
