#!/usr/bin/env python3
"""Gives the supply pins of kgeo's abstract every met4 and met5 strap of the routed DEF."""

import argparse
import re
import sys

STRAP_LAYERS = ("met4", "met5")
SUPPLIES = ("VDD", "VSS")


def def_straps(path):
    """{net: {(layer, x0, y0, x1, y1)}} in microns, for the stripes on the strap layers."""
    straps = {net: set() for net in SUPPLIES}
    units = None
    net = None
    statement = []
    inside = False
    with open(path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "SPECIALNETS":
                inside = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                break
            elif inside:
                if words[0] == "-":
                    net = words[1]
                statement += words
                if words[-1] == ";":
                    statement = []
                    continue
                for index, word in enumerate(words):
                    if word not in ("ROUTED", "NEW", "FIXED", "COVER") or net not in straps:
                        continue
                    layer, width = words[index + 1], int(words[index + 2])
                    points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", " ".join(words[index + 3:]))
                    if layer not in STRAP_LAYERS or width == 0 or len(points) < 2:
                        continue
                    x, y = int(points[0][0]), int(points[0][1])
                    for next_x, next_y in points[1:]:
                        next_x = x if next_x == "*" else int(next_x)
                        next_y = y if next_y == "*" else int(next_y)
                        half = width // 2
                        if y == next_y:
                            box = (min(x, next_x), y - half, max(x, next_x), y + half)
                        else:
                            box = (x - half, min(y, next_y), x + half, max(y, next_y))
                        straps[net].add((layer, *(value / units for value in box)))
                        x, y = next_x, next_y
    if units is None:
        sys.exit(f"{path}: no UNITS statement")
    for net, shapes in straps.items():
        layers = {shape[0] for shape in shapes}
        if layers != set(STRAP_LAYERS):
            sys.exit(f"{path}: {net} has straps on {sorted(layers)}, expected {list(STRAP_LAYERS)}")
    return straps


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="the abstract as the layout tool wrote it")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps = def_straps(args.def_file)
    lines = open(args.abstract).read().splitlines()
    out = []
    pin = None
    layer = None
    in_port = False
    in_obstruction = False
    replaced = set()
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["OBS"]:
            in_obstruction = True
        elif words == ["END"] and in_obstruction:
            in_obstruction = False

        # Supply ports: the written shapes and the straps, each once
        if pin in SUPPLIES:
            if words[:1] == ["PORT"]:
                in_port = True
                shapes = set()
                continue
            if in_port:
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.add((layer, *(float(w) for w in words[1:5])))
                elif words == ["END"]:
                    in_port = False
                    shapes |= straps[pin]
                    out.append("    PORT")
                    for name in sorted({shape[0] for shape in shapes}):
                        out.append(f"      LAYER {name} ;")
                        for shape in sorted(s for s in shapes if s[0] == name):
                            out.append("        RECT " + " ".join(number(v) for v in shape[1:]) + " ;")
                    out.append("    END")
                    replaced.add(pin)
                continue

        # met5 holds only the supply straps, which are pins now
        if in_obstruction:
            if words[:1] == ["LAYER"]:
                layer = words[1]
            if layer == "met5" and words[:1] in (["LAYER"], ["RECT"]):
                continue
        out.append(line)

    if replaced != set(SUPPLIES):
        sys.exit(f"{args.abstract}: supply pins found {sorted(replaced)}, expected {list(SUPPLIES)}")
    with open(args.out, "w") as lef:
        lef.write("\n".join(out) + "\n")
    counts = {net: len(shapes) for net, shapes in straps.items()}
    print(f"supply straps added: {counts}")


if __name__ == "__main__":
    main()
