#!/usr/bin/env python3
"""The routed DEF and scan chain description of a hand-off folder against its abstract and layout."""

import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--views", required=True)
parser.add_argument("--def", dest="def_file", help="DEF to check in place of the folder's")
parser.add_argument("--chains", help="chain description to check in place of the folder's")
args = parser.parse_args()
failed = []


def check(item, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failed.append(item)


# Abstract
size = None
lef_pins = {}
pin = None
layer = None
for line in open(os.path.join(args.views, "kgeo.lef")):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "SIZE" and pin is None:
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        pin = words[1]
        lef_pins[pin] = None
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT" and pin and lef_pins[pin] is None:
        x0, y0, x1, y1 = (float(word) for word in words[-4:])
        lef_pins[pin] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
    elif words[0] == "END" and words[1:] == [pin]:
        pin = None

# DEF, up to the end of its pins
number = re.compile(r"-?\d+")
design = units = die = None
components = {}
def_pins = {}
section = None
for line in open(args.def_file or os.path.join(args.views, "kgeo.def")):
    words = line.split()
    if not words:
        continue
    if words[0] == "DESIGN":
        design = words[1]
    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        units = int(words[3])
    elif words[0] == "DIEAREA":
        die = [int(word) for word in words if number.fullmatch(word)]
    elif words[0] in ("COMPONENTS", "PINS"):
        section = words[0]
    elif words[0] == "END" and words[1:] == [section]:
        if section == "PINS":
            break
        section = None
    elif section == "COMPONENTS" and words[0] == "-":
        components[words[1]] = words[2]
    elif section == "PINS":
        if words[0] == "-":
            pin = def_pins.setdefault(words[1], {})
        elif words[:2] == ["+", "LAYER"] and "layer" not in pin:
            box = [int(word) for word in words[3:] if number.fullmatch(word)]
            pin["layer"] = words[2]
            pin["offset"] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        elif words[0] == "+" and words[1] in ("FIXED", "PLACED") and "at" not in pin:
            pin["at"] = (int(words[3]), int(words[4]), words[6])

check("def.design", design == "kgeo", f"design {design}")
if units and size and die and len(die) == 4:
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    same = die[:2] == [0, 0] and abs(width - size[0]) < 0.001 and abs(height - size[1]) < 0.001
    check("def.outline", same, f"die {width:.2f} x {height:.2f} um, abstract {size[0]:.2f} x {size[1]:.2f} um")
else:
    check("def.outline", False, f"not read: units {units}, die {die}, abstract size {size}")

missing = sorted(set(lef_pins) - set(def_pins))
extra = sorted(set(def_pins) - set(lef_pins))
check("def.pins", bool(def_pins) and not missing and not extra,
      f"{len(def_pins)} pins" + (f", not in the DEF {missing[:3]}" if missing else "")
      + (f", not in the abstract {extra[:3]}" if extra else ""))

# Pins are read in orientation N only, the only one that the floorplan gives.
moved = []
for name, entry in sorted(def_pins.items()):
    shape = lef_pins.get(name)
    if name in ("VDD", "VSS") or name not in lef_pins:
        continue
    if shape is None or "layer" not in entry or "at" not in entry or entry["at"][2] != "N" or not units:
        moved.append(f"{name} not read")
        continue
    x = (entry["at"][0] + entry["offset"][0]) / units
    y = (entry["at"][1] + entry["offset"][1]) / units
    if entry["layer"] != shape[0] or abs(x - shape[1]) > 0.001 or abs(y - shape[2]) > 0.001:
        moved.append(f"{name} at ({x:.3f}, {y:.3f}) on {entry['layer']}, "
                     f"abstract ({shape[1]:.3f}, {shape[2]:.3f}) on {shape[0]}")
check("def.pin_shapes", not moved,
      "every signal pin where the abstract has it" if not moved else f"{len(moved)} differ: {moved[:3]}")

# Chains
chains = []
unread = []
for index, line in enumerate(open(args.chains or os.path.join(args.views, "kgeo_scan_chains.rpt")), 1):
    text = line.rstrip("\n")
    header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", text)
    member = re.fullmatch(r"  (\S+)", text)
    if header:
        chains.append((int(header.group(1)), header.group(2), int(header.group(3)), []))
    elif member and chains:
        chains[-1][3].append(member.group(1))
    elif text.strip():
        unread.append(index)
short = [chain[0] for chain in chains if len(chain[3]) != chain[2]]
check("chains.format", bool(chains) and not unread and not short,
      f"{len(chains)} chains" + (f", lines not read {unread[:3]}" if unread else "")
      + (f", lengths differ from the lists in chains {short}" if short else ""))
expected = [(0, "clk_reg")] + [(index, "clk_core") for index in range(1, 8)]
check("chains.clocks", [chain[:2] for chain in chains] == expected,
      ", ".join(f"{chain[0]} {chain[1]} {chain[2]}" for chain in chains))

scan = {name for name, master in components.items() if re.search(r"__se?df\w*_\d+", master)}
listed = [flop for chain in chains for flop in chain[3]]
twice = sorted(flop for flop, count in collections.Counter(listed).items() if count > 1)
strangers = sorted(set(listed) - scan)
left_out = sorted(scan - set(listed))
check("chains.members", bool(listed) and not twice and not strangers and not left_out,
      f"{len(listed)} flops listed, {len(scan)} scan flops in the DEF"
      + (f", {len(twice)} twice {twice[:2]}" if twice else "")
      + (f", {len(strangers)} no scan flop of the DEF {strangers[:2]}" if strangers else "")
      + (f", {len(left_out)} left out {left_out[:2]}" if left_out else ""))

readme = open(os.path.join(args.views, "README.txt")).read()
absent = [name for name in ("kgeo.def", "kgeo_scan_chains.rpt") if name not in readme]
check("readme.added", not absent, "lists the DEF and the chains" if not absent else f"leaves out {absent}")

print(f"added views check {'failed: ' + ', '.join(failed) if failed else 'passed'}")
sys.exit(1 if failed else 0)
