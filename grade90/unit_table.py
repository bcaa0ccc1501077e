#!/usr/bin/env python3
"""Cells, area and worst setup slack by unit, from unit_report.tcl's files of one or two runs."""

import argparse
import re
import sys

ENDPOINT = re.compile(r"^(\S+)\s+(?:\(\S+\)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")
UNITS = [
    ("lane_0", r"u_dispatch\.g_lane\\?\[0\\?\]"),
    ("lane_1", r"u_dispatch\.g_lane\\?\[1\\?\]"),
    ("dispatch", r"u_dispatch\."),
    ("cordic", r"u_cordic\."),
    ("rotation", r"u_rotation\."),
    ("line_of_sight", r"u_line_of_sight\."),
    ("attitude", r"u_attitude\."),
    ("register_port", r"u_register_port\."),
    ("result", r"u_result\."),
    ("event_buffer", r"u_event_buffer\."),
    ("config", r"u_config\."),
]
KINDS = ["taps", "clock_tree", "hold", "port_buffers", "antenna", "fill"]


def read_run(prefix):
    table = {}
    with open(prefix + "_area.tsv") as area:
        next(area)
        for line in area:
            unit, cells, um2 = line.split()
            table[unit] = {"cells": int(cells), "area": float(um2), "slack": None, "failing": 0}
    count = 0
    group = None
    with open(prefix + "_endpoints.rpt") as report:
        for line in report:
            if line.startswith("max_delay/setup group"):
                group = line.split()[-1]
                continue
            if group == "asynchronous":
                continue
            match = ENDPOINT.match(line.strip())
            if not match:
                continue
            count += 1
            name, slack = match.group(1), float(match.group(4))
            unit = next((label for label, pattern in UNITS if re.match(pattern, name)), "other")
            entry = table.setdefault(unit, {"cells": 0, "area": 0.0, "slack": None, "failing": 0})
            entry["slack"] = slack if entry["slack"] is None else min(entry["slack"], slack)
            entry["failing"] += slack < 0
    if count == 0:
        sys.exit(f"{prefix}_endpoints.rpt: no endpoint read")
    return table


def cell(value, form):
    return format(value, form) if value is not None else "-"


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("runs", nargs="+", help="prefix of each run's files")
args = parser.parse_args()
runs = [read_run(prefix) for prefix in args.runs]
labels = [label for label, _ in UNITS] + KINDS + ["other"]
header = f"{'unit':14}" + "".join(f" {'cells':>7} {'area um2':>9} {'slack ns':>8} {'fail':>5}" for _ in runs)
print(header)
totals = [0.0 for _ in runs]
for label in labels:
    if not any(label in run for run in runs):
        continue
    row = f"{label:14}"
    for index, run in enumerate(runs):
        entry = run.get(label, {"cells": 0, "area": 0.0, "slack": None, "failing": 0})
        totals[index] += entry["area"]
        row += f" {entry['cells']:7d} {entry['area']:9.0f} {cell(entry['slack'], '8.3f')} {entry['failing']:5d}"
    print(row)
print(f"{'total':14}" + "".join(f" {'':7} {total:9.0f} {'':8} {'':5}" for total in totals))
fills = [run.get("fill", {"area": 0.0})["area"] for run in runs]
print(f"{'without fill':14}" + "".join(f" {'':7} {total - fill:9.0f} {'':8} {'':5}" for total, fill in zip(totals, fills)))
