#!/usr/bin/env python3
"""Copy a scan chain report with the second and third flop of one chain swapped."""

import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: swap_chain_flops.py CHAIN < REPORT > COPY")
    chain = sys.argv[1]
    lines = sys.stdin.read().splitlines()
    header = next((i for i, line in enumerate(lines) if line.split()[:2] == ["chain", chain]), None)
    if header is None or header + 3 >= len(lines) or lines[header + 3].startswith("chain"):
        sys.exit(f"swap_chain_flops.py: chain {chain} is missing or shorter than three flops")
    lines[header + 2], lines[header + 3] = lines[header + 3], lines[header + 2]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
