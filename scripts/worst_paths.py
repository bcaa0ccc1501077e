#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner in a sign-off run's timing reports."""

import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)")


def worst(path):
    best = None
    start = end = None
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        else:
            match = SLACK.match(line)
            if match:
                if start is None or end is None:
                    sys.exit(f"FAIL {path}: a slack without its start and end points")
                slack = float(match.group(1))
                if best is None or slack < best[0]:
                    best = (slack, start, end)
                start = end = None
    if best is None:
        sys.exit(f"FAIL {path}: no path")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the run's folder, for example build/signoff/kgeo_metal")
    args = parser.parse_args()
    timing = Path(args.run) / "timing"
    corners = sorted(timing.glob("*/*/setup.rpt"))
    if not corners:
        sys.exit(f"FAIL {timing}: no setup reports")
    print(f"{'mode':6} {'corner':14} {'check':6} {'slack ns':>9}  path")
    for setup in corners:
        mode, corner = setup.parent.parent.name, setup.parent.name
        for check in ("setup", "hold"):
            slack, start, end = worst(setup.parent / f"{check}.rpt")
            print(f"{mode:6} {corner:14} {check:6} {slack:9.3f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
