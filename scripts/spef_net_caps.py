#!/usr/bin/env python3
"""Total, ground and coupling capacitance of named nets in a SPEF file."""

import argparse
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(2)


def read_nets(path, wanted):
    names = {}
    units = None
    found = {}
    net = None
    section = None
    try:
        lines = open(path)
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    with lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                units = float(words[1]) * {"PF": 1e3, "FF": 1.0}[words[2].upper()]
            elif key.startswith("*") and key[1:].isdigit() and section is None and net is None:
                names[key] = words[1]
            elif key == "*D_NET":
                name = names.get(words[1], words[1])
                net = name if name in wanted else None
                section = None
                if net is not None:
                    found[net] = {"total": float(words[2]), "ground": 0.0, "coupling": 0.0, "closed": False}
            elif net is None:
                continue
            elif key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                found[net]["closed"] = True
                net = None
                section = None
            elif section == "*CAP":
                if len(words) == 3:
                    found[net]["ground"] += float(words[2])
                elif len(words) == 4:
                    found[net]["coupling"] += float(words[3])
                else:
                    fail(f"{path}:{number}: unparsed capacitance line")
    if units is None:
        fail(f"{path} has no *C_UNIT")
    missing = [name for name in wanted if name not in found or not found[name]["closed"]]
    if missing:
        fail(f"{path} has no complete *D_NET for {', '.join(missing)}")
    return {name: {key: value * units for key, value in found[name].items() if key != "closed"}
            for name in wanted}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--net", action="append", required=True)
    args = parser.parse_args()
    caps = read_nets(args.spef, args.net)
    print(f"{'net':32} {'total fF':>9} {'ground fF':>10} {'coupling fF':>12}")
    for name in args.net:
        net = caps[name]
        print(f"{name:32} {net['total']:9.2f} {net['ground']:10.2f} {net['coupling']:12.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
