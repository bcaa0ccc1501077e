#!/usr/bin/env python3
"""Largest position error in each band of nadir angle over the logs of the
geometry rim probe, with the ray and scene that gave it.

Usage: band_maxima.py LOG [LOG ...]
Exits with 1 when a log holds no band line or a band line does not parse.
"""
import re
import sys

BAND = re.compile(r"^FIGURE band (\S+) (\S+) rays (\d+) largest_m (\S+)$")


def main(paths):
    bands = {}
    for path in paths:
        lines = open(path).read().splitlines()
        found = 0
        for index, line in enumerate(lines):
            if not line.startswith("FIGURE band "):
                continue
            match = BAND.match(line)
            if not match:
                print(f"{path}: unparsed line: {line}")
                return 1
            found += 1
            key = (float(match.group(1)), float(match.group(2)))
            rays = int(match.group(3))
            largest = float(match.group(4))
            entry = bands.setdefault(key, [0, 0.0, ""])
            entry[0] += rays
            if largest > entry[1]:
                following = lines[index + 1].strip() if index + 1 < len(lines) else ""
                entry[1] = largest
                entry[2] = f"{path}: {following}"
        if found == 0:
            print(f"{path}: no band lines")
            return 1
    print(f"{len(paths)} logs")
    print("nadir angle, deg    rays        largest, m")
    for (low, high), (rays, largest, _) in sorted(bands.items()):
        if rays:
            print(f"{low:4.1f} to {high:4.1f}        {rays:10d}  {largest:7.1f}")
    worst = max(bands.values(), key=lambda entry: entry[1])
    print(f"largest: {worst[2]}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
