#!/usr/bin/env python3
"""Issue and lane start cycles of a lane spacing trace."""

import argparse
import sys

TOP = "lane_spacing"
SIGNALS = {
    "reset": f"{TOP}.rst_n",
    "issue": f"{TOP}.issue",
    "ray": f"{TOP}.u_dispatch.rot_valid",
    "start": f"{TOP}.u_dispatch.lane_start",
    "pop": f"{TOP}.result_pop",
}


def read_trace(path):
    codes = {}
    scope = []
    values = {}
    samples = []
    with open(path) as trace:
        lines = iter(trace)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope + [words[4]])
                codes.setdefault(words[3], []).append(name)
            elif words[0] == "$enddefinitions":
                break

        wanted = {}
        for code, names in codes.items():
            for name in names:
                if name in SIGNALS.values():
                    wanted[code] = name
        missing = set(SIGNALS.values()) - set(wanted.values())
        if missing:
            raise ValueError(f"{path}: no signal {', '.join(sorted(missing))}")

        step_codes = [code for code, names in codes.items() if "smt_step" in names]
        if not step_codes:
            raise ValueError(f"{path}: no solver step counter (smt_step)")

        # Values of a step are complete when the next time stamp starts.
        stepped = False
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0].startswith("#"):
                if stepped:
                    samples.append(dict(values))
                stepped = False
            elif words[0].startswith("b") and len(words) == 2:
                if words[1] in step_codes:
                    stepped = True
                elif words[1] in wanted:
                    bits = words[0][1:]
                    values[wanted[words[1]]] = int(bits, 2) if set(bits) <= {"0", "1"} else 0
            elif words[0][0] in "01xz" and words[0][1:] in wanted:
                values[wanted[words[0][1:]]] = 1 if words[0][0] == "1" else 0

    # The solver closes the trace with one more step that holds no values.
    return samples


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace", help="VCD written by the solver")
    parser.add_argument("--gap", type=int, help="the last two starts must be exactly this far apart")
    args = parser.parse_args()

    try:
        samples = read_trace(args.trace)
    except (OSError, ValueError) as error:
        print(f"lane starts: {error}")
        return 2
    if not samples:
        print(f"lane starts: {args.trace} holds no clock cycle")
        return 2

    # Cycle 0 is the reset cycle
    events = {"issue": [], "ray": [], "pop": [], "start": []}
    for cycle, sample in enumerate(samples):
        for name in ("issue", "ray", "pop"):
            if sample.get(SIGNALS[name]):
                events[name].append(cycle)
        lanes = sample.get(SIGNALS["start"], 0)
        for lane in range(2):
            if lanes >> lane & 1:
                events["start"].append((cycle, lane))

    reset_cycles = [cycle for cycle, sample in enumerate(samples) if not sample.get(SIGNALS["reset"])]
    print(f"cycles: {len(samples)}, reset in {reset_cycles or 'none'}")
    print(f"issue: {events['issue']}")
    print(f"rot_valid: {events['ray']}")
    print(f"result_pop: {events['pop']}")
    print("lane start: " + ", ".join(f"{cycle} (lane {lane})" for cycle, lane in events["start"]))

    starts = [cycle for cycle, _ in events["start"]]
    if len(starts) < 2:
        print("fewer than two starts")
        return 1
    gap = starts[-1] - starts[-2]
    print(f"last two starts: {starts[-2]} and {starts[-1]}, {gap} apart")
    if args.gap is not None and gap != args.gap:
        print(f"expected the last two starts {args.gap} apart")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
