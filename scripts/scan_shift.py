#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched kgeo netlist."""

import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def kit_models(macros):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set, so the cell and memory models cannot be found")
    libs = Path(pdk_root) / "sky130A" / "libs.ref"
    models = [libs / "sky130_sram_macros" / "verilog" / f"{macro}.v" for macro in macros]
    models += [libs / "sky130_fd_sc_hd" / "verilog" / name
               for name in ("primitives.v", "sky130_fd_sc_hd.v")]
    for model in models:
        if not model.is_file():
            fail(f"missing model {model}")
    return models


def read_chains(report):
    """Chain lengths from the layout's report: a line 'chain N CLOCK LENGTH', then one
    indented line per flop from scan_in to scan_out."""
    if not report.is_file():
        fail(f"missing chain report {report}")
    chains = {}
    current = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
        if header:
            current = int(header.group(1))
            if current in chains:
                fail(f"{report}:{number}: chain {current} listed twice")
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
        elif re.fullmatch(r"  \S+", line) and current is not None:
            chains[current]["flops"].append(line.strip())
        elif line.strip():
            fail(f"{report}:{number}: unparsed line: {line!r}")
    for chain, entry in sorted(chains.items()):
        if len(entry["flops"]) != entry["length"]:
            fail(f"{report}: chain {chain} gives length {entry['length']} but lists {len(entry['flops'])} flops")
        if entry["length"] == 0:
            fail(f"{report}: chain {chain} is empty")
    return chains


def scan_width(netlist):
    with open(netlist, errors="replace") as text:
        for line in text:
            match = re.search(r"\binput\s*\[(\d+):0\]\s*scan_in\b", line)
            if match:
                return int(match.group(1)) + 1
    fail(f"{netlist} declares no scan_in bus")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True, help="stitched gate-level netlist")
    parser.add_argument("--chains", type=Path, required=True, help="chain report of the layout")
    parser.add_argument("--build", type=Path, required=True, help="folder for the file list and log")
    parser.add_argument("--window", type=int, default=64, help="bits compared at least on each chain")
    parser.add_argument("--simulator", default=str(ROOT / "tools" / "simulate.sh"))
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds")
    args = parser.parse_args()

    if not args.netlist.is_file():
        fail(f"missing netlist {args.netlist}")
    chains = read_chains(args.chains)
    width = scan_width(args.netlist)
    if sorted(chains) != list(range(width)):
        fail(f"the netlist has {width} scan inputs but the report lists chains {sorted(chains)}")
    for chain, entry in sorted(chains.items()):
        print(f"  chain {chain} on {entry['clock']}: {entry['length']} flops")

    # Sources
    # The kit's cell library sets `default_nettype none`, so it goes last.
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / "tb" / "scan_shift_tb.sv", args.netlist.resolve()] + kit_models(design["macros"])
    args.build.mkdir(parents=True, exist_ok=True)
    file_list = args.build / "scan_shift.f"
    file_list.write_text("".join(f"{source}\n" for source in sources))
    log = args.build / "scan_shift.log"

    # Simulation
    plusargs = [f"+chain_length{chain}={entry['length']}" for chain, entry in sorted(chains.items())]
    plusargs.append(f"+window={args.window}")
    command = [args.simulator, "--gate", "scan_shift_tb", str(file_list), str(log)] + plusargs
    start = time.monotonic()
    try:
        process = subprocess.Popen(command, start_new_session=True)
    except OSError as error:
        fail(f"simulator wrapper did not start: {error}")
    try:
        status = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        fail(f"simulation ran over {args.timeout:g} s, see {log}")
    seconds = time.monotonic() - start

    # Verdict
    # Every chain needs its own ok line, and the testbench its PASS line.
    if not log.is_file():
        fail(f"simulation wrote no log ({log})")
    lines = log.read_text(errors="replace").splitlines()
    results = {}
    for line in lines:
        match = re.match(r"SCAN chain (\d+) length (\d+) (ok|FAIL)", line)
        if match:
            results[int(match.group(1))] = line
            print(f"  {line}")
    verdicts = [match for match in map(re.compile(r"\bSCAN (PASS|FAIL)\b(.*)").search, lines) if match]
    errors = [line for line in lines if re.match(r"\s*(ERROR|FATAL)", line)]
    for line in errors[:10]:
        print(f"  {line}")
    good = [chain for chain in chains if " ok," in results.get(chain, "")]
    if status != 0 or len(verdicts) != 1 or verdicts[0].group(1) != "PASS" or len(good) != len(chains):
        if not results and not errors:
            for line in lines[-15:]:
                print(f"  | {line}")
        bad = [str(chain) for chain in sorted(chains) if chain not in good]
        fail(f"chains {', '.join(bad) or 'none'} failed or were not reported, exit {status} (log {log})")
    print(f"scan_shift: PASS {len(chains)} chains of {args.netlist} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
