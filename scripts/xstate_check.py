#!/usr/bin/env python3
"""Four-state reset check of kgeo on the RTL or on a netlist."""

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
    print(f"xstate: FAIL {message}")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, help="gate-level netlist; the RTL when left out")
    parser.add_argument("--rtl-root", type=Path, default=ROOT,
                        help="folder holding design.json and the RTL it lists")
    parser.add_argument("--build", type=Path, required=True, help="folder for the file list and log")
    parser.add_argument("--simulator", default=str(ROOT / "tools" / "simulate.sh"))
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds")
    args = parser.parse_args()

    design = json.loads((args.rtl_root / "design.json").read_text())

    # Sources
    # The kit's cell library sets `default_nettype none`, so it goes last.
    sources = [ROOT / "tb" / "xstate_tb.sv"]
    if args.netlist:
        if not args.netlist.is_file():
            fail(f"missing netlist {args.netlist}")
        sources.append(args.netlist.resolve())
        label = f"netlist {args.netlist}"
    else:
        sources += [(args.rtl_root / name).resolve() for name in design["files"]]
        label = f"RTL of {args.rtl_root / 'design.json'}"
    sources += kit_models(design["macros"])
    for source in sources:
        if not source.is_file():
            fail(f"missing source {source}")

    args.build.mkdir(parents=True, exist_ok=True)
    file_list = args.build / "xstate.f"
    file_list.write_text("".join(f"{source}\n" for source in sources))
    log = args.build / "xstate.log"

    # Simulation
    command = [args.simulator]
    if args.netlist:
        command.append("--gate")
    command += ["xstate_tb", str(file_list), str(log)]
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
        fail(f"simulation of the {label} ran over {args.timeout:g} s, see {log}")
    seconds = time.monotonic() - start

    # Verdict
    # Only the testbench's own PASS line with a clean exit passes.
    if not log.is_file():
        fail(f"simulation wrote no log ({log})")
    lines = log.read_text(errors="replace").splitlines()
    unknown = [line for line in lines if line.startswith("XSTATE unknown")]
    outputs = [line for line in lines if line.startswith("XSTATE output")]
    verdicts = [match for match in map(re.compile(r"\bXSTATE (PASS|FAIL) (.*)").search, lines) if match]
    errors = [line for line in lines if re.match(r"\s*(ERROR|FATAL)", line)]
    for line in unknown[:5] + errors[:5] + outputs:
        print(f"  {line}")
    if status != 0 or len(verdicts) != 1 or verdicts[0].group(1) != "PASS":
        if verdicts:
            reason = verdicts[-1].group(2)
        else:
            reason = f"no verdict from the testbench, exit {status}"
            if not unknown and not errors:
                for line in lines[-15:]:
                    print(f"  | {line}")
        fail(f"{label}: {reason} (log {log})")
    print(f"xstate: PASS {label}: {verdicts[0].group(2)} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
