#!/usr/bin/env python3
"""Route guides with the guides of some nets replaced by a corridor file."""

import sys

# Corridor file: a net name, then lines "LAYERS X0 Y0 X1 Y1" in microns, where
# LAYERS is a comma-separated list; a blank line ends the net.
guides_path, corridor_path, out_path = sys.argv[1:4]
corridor = {}
net = None
for line in open(corridor_path):
    words = line.split("#", 1)[0].split()
    if not words:
        net = None
        continue
    if net is None:
        net = words[0]
        corridor[net] = []
        continue
    layers, *box = words
    x0, y0, x1, y1 = (round(float(value) * 1000) for value in box)
    corridor[net] += [f"{x0} {y0} {x1} {y1} {layer}" for layer in layers.split(",")]

lines = open(guides_path).read().split("\n")
out = []
index = 0
replaced = set()
while index < len(lines):
    line = lines[index]
    if line in corridor:
        end = lines.index(")", index)
        out += [line, "("] + corridor[line] + [")"]
        replaced.add(line)
        index = end + 1
        continue
    out.append(line)
    index += 1
missing = sorted(set(corridor) - replaced)
if missing:
    sys.exit(f"corridor_guides: no guides for {', '.join(missing)} in {guides_path}")
open(out_path, "w").write("\n".join(out))
