#!/usr/bin/env python3
"""Exceptions of the memory deselect ECO against the 1.1 layout."""

import argparse
import sys
import tomllib


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def read_names(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-list", required=True, help="finish stage's list of moved or removed start cells")
    parser.add_argument("--added", required=True, help="cells that the deselect stage added, one a line")
    parser.add_argument("--rejoined", required=True, help="scan links that the new registers split")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.start_list, "rb") as file:
        start = tomllib.load(file)["frozen"]["except"]
    added = read_names(args.added)
    registers = [name for name in added if name.endswith(".csb_last$_DFF_P_")]
    enables = [name for name in added if name.endswith(".macro_clock_enable_aoi")]
    if len(added) != 16 or len(registers) != 8 or len(enables) != 8:
        sys.exit(f"expected eight registers and eight enables among the added cells, read {len(added)} cells, "
                 f"{len(registers)} registers and {len(enables)} enables")
    links = [line.split() for line in read_names(args.rejoined)]
    if len(links) != 8 or any(len(link) != 6 for link in links):
        sys.exit(f"expected eight scan links of six fields, read {len(links)}")

    removed = [name for name in start if name.endswith(".macro_clock_enable_nor")]
    repaired = [name for name in start if name not in removed]
    with open(args.out, "w") as file:
        file.write("# Cells of the memory deselect ECO that may differ from the 1.1 layout,\n")
        file.write("# written by eco/deselect/frozen_except.py\n")
        file.write("[frozen]\nexcept = [\n")
        file.write("    # 1.1 enables, each replaced by an a31oi that also takes csb_last and rst_sync_n\n")
        for name in removed:
            file.write(f"    {quoted(name)},\n")
        file.write("    # start cells that the repair and finish stages resized or moved\n")
        for name in repaired:
            file.write(f"    {quoted(name)},\n")
        file.write("    # new registers, each a new sink of its wrapper's leaf clock net\n")
        for name in registers:
            file.write(f"    {quoted(name)},\n")
        file.write("]\n")
        file.write("# Scan links split by the new registers (chain, register, previous, next, link net):\n")
        for chain, register, previous, following, net, _cost in links:
            file.write(f"#   chain {chain}: {previous} -> {register} -> {following}, link {net}\n")
    print(f"{len(removed)} enables replaced, {len(repaired)} start cells moved or resized, "
          f"{len(registers)} registers added on the clock tree, {len(links)} scan links split")


if __name__ == "__main__":
    main()
