#!/usr/bin/env python3
"""Exceptions of the memory clock ECO against the released layout."""

import argparse
import sys
import tomllib


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-list", required=True, help="finish stage's list of moved or removed start cells")
    parser.add_argument("--added", required=True, help="cells that the gate stage added, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.start_list, "rb") as file:
        start = tomllib.load(file)["frozen"]["except"]
    with open(args.added) as file:
        added = [line.strip() for line in file if line.strip()]
    if len(added) != 24:
        sys.exit(f"expected 24 added cells (eight gates, enables and ties), read {len(added)}")

    # The gates join the clock tree and each memory moves from its leaf
    # buffer to its gate. The enables and ties are new cells off the tree,
    # which the comparison does not count as changes.
    gates = [name for name in added if name.endswith(".u_macro_clock_gate.u_cell")]
    if len(gates) != 8:
        sys.exit(f"expected eight memory clock gates among the added cells, read {len(gates)}")
    memories = [name.removesuffix("_clock_gate.u_cell") for name in gates]
    names = start + [name for name in gates + memories if name not in start]
    with open(args.out, "w") as file:
        file.write("# Cells of the memory clock ECO that may differ from the released layout,\n")
        file.write("# written by eco/memclk/frozen_except.py\n")
        file.write("[frozen]\nexcept = [\n")
        for name in names:
            file.write(f"    {quoted(name)},\n")
        file.write("]\n")
    print(f"{len(start)} start cells moved or removed, {len(gates)} gates added on the clock branches "
          f"of {len(memories)} memories")


if __name__ == "__main__":
    main()
