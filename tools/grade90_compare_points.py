#!/usr/bin/env python3
"""One line of figures from an eqcheck report: verdict, compare points, wall time."""

import json
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: grade90_compare_points.py LABEL REPORT.json")
    label, path = sys.argv[1], sys.argv[2]
    try:
        with open(path) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        code = report["exit_code"]
        golden = report["designs"][0]["compare_points"]
        total = golden["common"] + golden["one_sided"]
        netlist = report["designs"][1]["compare_points"]["collected"]
        compared = report["comparison"]["compare_points_compared"]
        wall = report["resources"]["wall_s"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        sys.exit(f"{label}: no figures in {path} ({error})")

    if code == 0:
        figures = f"{compared} of {total} compare points proved, {total - compared} unproved ({netlist} in the netlist)"
    else:
        # A run that ends without a verdict names its open points in its reason.
        found = re.search(r"(\d+) compare points are not decided", str(report.get("why", "")))
        if found:
            open_points = int(found.group(1))
            figures = f"{total} compare points, {open_points} not decided"
        else:
            figures = f"{total} compare points, not proved"
        differences = report["comparison"].get("differences_found", 0)
        if differences:
            figures += f", {differences} differing"
    print(f"{label}: {verdict} (exit {code}), {figures}, {wall:.0f} s")
    if code != 0 and report.get("why"):
        print(f"{label}: {report['why'][:400]}")


if __name__ == "__main__":
    main()
