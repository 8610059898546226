#!/usr/bin/env python3
"""Setup and hold of the flat design in each mode and corner, and the worst
paths across partition boundaries, from the flat sessions' records."""

import argparse
import re
from pathlib import Path

from records import CannotRun, number, read_records, read_session, run

CROSSINGS = ["check", "slack_ps", "from", "to", "startpoint", "endpoint"]
UNCONSTRAINED = ["endpoint"]
HOLD_MISSES = ["startpoint", "endpoint", "slack_ps"]
RX_HOLD = ["startpoint", "endpoint", "slack_ps", "other_startpoints"]
RX_DATA = re.compile(r"p\d+_rx_data\[\d+\]$")
SHIFT = "shift"


def direction(row):
    if row["from"] == "top":
        return "top to partition"
    if row["to"] == "top":
        return "partition to top"
    if row["from"] == row["to"]:
        return "within a partition"
    return "partition to partition"


def worst_by_endpoint(rows, path):
    worst = {}
    for row in rows:
        slack = number(row, "slack_ps", path)
        if row["endpoint"] not in worst or slack < worst[row["endpoint"]][0]:
            worst[row["endpoint"]] = (slack, row["startpoint"])
    return worst


def shift_hold(folder, corner, summary, report):
    """Rows of the shift hold table: the rx_data capture paths, whose endpoints
    only p*_rx_data pins reach, and every other endpoint."""
    path = folder / "rx_hold.tsv"
    capture = {}
    for row in read_records(path, RX_HOLD):
        if not RX_DATA.match(row["startpoint"]):
            raise CannotRun(f"{path}: startpoint {row['startpoint']} is not an rx_data pin")
        if number(row, "other_startpoints", path) == 0:
            capture[row["endpoint"]] = (number(row, "slack_ps", path), row["startpoint"])
    if not capture:
        raise CannotRun(f"{path} holds no endpoint that only rx_data pins reach")

    path = folder / "hold_misses.tsv"
    misses = worst_by_endpoint(read_records(path, HOLD_MISSES, allow_empty=True), path)
    violations = number(summary, "hold_violations", folder / "summary.tsv")
    if len(misses) != violations:
        raise CannotRun(f"{path} names {len(misses)} endpoints, and the summary counts {violations:.0f} hold misses")
    capture_misses = sorted((slack, start, end) for end, (slack, start) in misses.items() if end in capture)
    other_misses = sorted((slack, start, end) for end, (slack, start) in misses.items() if end not in capture)

    slack, start, end = min((slack, start, end) for end, (slack, start) in capture.items())
    rows = [[corner, "p*_rx_data capture", len(capture), len(capture_misses), f"{slack:.1f}",
             f"{sum(miss[0] for miss in capture_misses):.0f}", f"{start} to {end}"]]
    if capture_misses:
        report.miss(f"{SHIFT} {corner} hold at the p*_rx_data capture paths: WNS {slack:.1f} ps, "
                    f"{len(capture_misses)} of {len(capture)} endpoints")

    others = number(summary, "endpoints", folder / "summary.tsv") - len(capture)
    if other_misses:
        slack, start, end = other_misses[0]
        rows.append([corner, "other", f"{others:.0f}", len(other_misses), f"{slack:.1f}",
                     f"{sum(miss[0] for miss in other_misses):.0f}", f"{start} to {end}"])
        report.miss(f"{SHIFT} {corner} hold at other endpoints: WNS {slack:.1f} ps, {len(other_misses)} endpoints, "
                    f"worst {start} to {end}")
    else:
        rows.append([corner, "other", f"{others:.0f}", 0, "met", "0", "-"])
    return rows


def judge(report, args):
    sessions = Path(args.sessions)
    slack_rows = []
    shift_rows = []
    crossing_rows = []
    worst_rows = []
    inputs = set()
    for mode in args.modes:
        for corner in args.corners:
            folder = sessions / f"{mode}_{corner}"
            summary = read_session(folder)
            for key in ("setup_wns_ps", "setup_tns_ps", "setup_violations", "hold_wns_ps", "hold_tns_ps",
                        "hold_violations", "endpoints", "unconstrained_endpoints", "parasitics", "top_netlist"):
                if key not in summary:
                    raise CannotRun(f"{folder}/summary.tsv has no {key}")
            figures = {key: number(summary, key, folder / "summary.tsv") for key in summary
                       if key.endswith(("_ps", "_violations", "_endpoints"))}
            inputs.add((summary["top_netlist"], summary["partition_netlist"], summary["parasitics"]))
            unconstrained = read_records(folder / "unconstrained.tsv", UNCONSTRAINED, allow_empty=True)

            slack_rows.append([mode, corner,
                               f"{figures['setup_wns_ps']:.1f}", f"{figures['setup_tns_ps']:.0f}",
                               f"{figures['setup_violations']:.0f}",
                               f"{figures['hold_wns_ps']:.1f}", f"{figures['hold_tns_ps']:.0f}",
                               f"{figures['hold_violations']:.0f}", len(unconstrained)])
            for check in ("setup", "hold"):
                if check == "hold" and mode == SHIFT:
                    shift_rows.extend(shift_hold(folder, corner, summary, report))
                elif figures[f"{check}_wns_ps"] < 0:
                    report.miss(f"{mode} {corner} {check}: WNS {figures[f'{check}_wns_ps']:.1f} ps, "
                                f"{figures[f'{check}_violations']:.0f} endpoints")
            if unconstrained:
                names = ", ".join(row["endpoint"] for row in unconstrained[:3])
                report.miss(f"{mode} {corner}: {len(unconstrained)} unconstrained endpoints ({names})")

            paths = read_records(folder / "worst.tsv", CROSSINGS)
            for check in ("setup", "hold"):
                ranked = sorted((row for row in paths if row["check"] == check),
                                key=lambda row: number(row, "slack_ps", folder / "worst.tsv"))
                for row in ranked[:args.paths]:
                    worst_rows.append([mode, corner, check, row["slack_ps"], row["startpoint"], row["endpoint"]])

            worst = {}
            for row in read_records(folder / "crossings.tsv", CROSSINGS):
                key = (row["check"], direction(row))
                slack = number(row, "slack_ps", folder / "crossings.tsv")
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, row)
            for (check, way), (slack, row) in sorted(worst.items()):
                crossing_rows.append([mode, corner, check, way, f"{slack:.1f}", row["startpoint"], row["endpoint"]])

    for top, partition, parasitics in sorted(inputs):
        report.add(f"netlists: {top}, {partition}", f"parasitics: {parasitics}")
        if parasitics == "none":
            report.add("note: no parasitics were read, so wire delays are left out and no figure here is a sign-off figure")
    report.add("")
    report.table(["mode", "corner", "setup WNS ps", "TNS ps", "endpoints", "hold WNS ps", "TNS ps", "endpoints",
                  "unconstrained"], slack_rows)
    if shift_rows:
        report.add("shift hold at the p*_rx_data capture paths and at every other endpoint:")
        report.table(["corner", "group", "endpoints", "missing", "WNS ps", "TNS ps", "worst path"], shift_rows)
    report.add("worst paths:")
    report.table(["mode", "corner", "check", "slack ps", "startpoint", "endpoint"], worst_rows)
    report.add("worst paths across partition boundaries, for each direction:")
    report.table(["mode", "corner", "check", "direction", "slack ps", "startpoint", "endpoint"], crossing_rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True, help="folder of the flat sessions' records, one MODE_CORNER folder each")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--paths", type=int, default=3, help="worst paths shown for each check, mode and corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run("flat_timing", args.out, lambda report: judge(report, args))


if __name__ == "__main__":
    main()
