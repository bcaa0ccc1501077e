#!/usr/bin/env python3
"""The 1.2 DEF with the routed nets of a trial DEF put in place of its own."""

import sys


def net_entries(path, text):
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"splice_nets: {path} has no complete NETS section")
    body_start = text.index("\n", start + 1) + 1
    entries = {}
    order = []
    for chunk in text[body_start:end + 1].split(";\n"):
        if chunk.strip():
            name = chunk.split()[1]
            entries[name] = chunk + ";\n"
            order.append(name)
    declared = int(text[start:body_start].split()[1])
    if declared != len(order):
        sys.exit(f"splice_nets: {path} declares {declared} nets, {len(order)} found")
    return body_start, end + 1, entries, order


base_path, trial_path, out_path, changed_path = sys.argv[1:5]
rerouted = set(sys.argv[5:])
base = open(base_path).read()
trial = open(trial_path).read()
body_start, body_end, base_nets, order = net_entries(base_path, base)
_, _, trial_nets, _ = net_entries(trial_path, trial)
if set(trial_nets) != set(base_nets):
    sys.exit("splice_nets: the two DEFs have different nets")

# Held nets come out of the trial without wires and keep the base's.
changed = [name for name in order if trial_nets[name] != base_nets[name]
           and ("ROUTED" in trial_nets[name] or name in rerouted)]
unrouted = [name for name in rerouted if "ROUTED" not in trial_nets[name]]
if unrouted:
    sys.exit(f"splice_nets: {', '.join(unrouted)} left unrouted by the trial")
body = "".join(trial_nets[name] if name in changed else base_nets[name] for name in order)
open(out_path, "w").write(base[:body_start] + body + base[body_end:])
open(changed_path, "w").write("\n".join(changed) + "\n")
print(f"splice_nets: {len(changed)} nets with new wires, written to {out_path}")
