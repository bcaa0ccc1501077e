#!/usr/bin/env python3
"""Worst setup slack and failing endpoints by unit, from endpoint reports of two runs."""

import argparse
import re
import sys

ENDPOINT = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")
UNITS = [
    ("lane 0", r"u_dispatch\.g_lane\[0\]"),
    ("lane 1", r"u_dispatch\.g_lane\[1\]"),
    ("dispatch", r"u_dispatch\."),
    ("CORDIC pair", r"u_cordic\."),
    ("rotation", r"u_rotation\."),
    ("line of sight", r"u_line_of_sight\."),
    ("attitude store", r"u_attitude\."),
    ("register port", r"u_register_port\."),
    ("result buffer", r"u_result\."),
    ("event buffer", r"u_event_buffer\."),
]


def read(path):
    worst = {}
    group = None
    count = 0
    with open(path) as report:
        for line in report:
            if line.startswith("max_delay/setup group"):
                group = line.split()[-1]
                continue
            match = ENDPOINT.match(line)
            if not match or group == "asynchronous":
                continue
            count += 1
            name, slack = match.group(1), float(match.group(4))
            unit = next((label for label, pattern in UNITS if re.match(pattern, name)), "other")
            low, failing = worst.get(unit, (slack, 0))
            worst[unit] = (min(low, slack), failing + (slack < 0))
    if count == 0:
        sys.exit(f"{path}: no endpoint read")
    return worst


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before")
parser.add_argument("after")
args = parser.parse_args()
before, after = read(args.before), read(args.after)
print(f"{'unit':16} {'before ns':>10} {'after ns':>10} {'change':>8}")
for label in [label for label, _ in UNITS] + ["other"]:
    if label in before or label in after:
        first = before.get(label, (float("nan"), 0))[0]
        second = after.get(label, (float("nan"), 0))[0]
        print(f"{label:16} {first:10.3f} {second:10.3f} {second - first:8.3f}")
