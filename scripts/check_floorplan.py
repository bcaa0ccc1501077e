#!/usr/bin/env python3
"""Holds the placed kgeo design and the flow's settings to the floorplan and scan targets."""

import argparse
import collections
import re
import sys
import tomllib

# Targets of the floorplan, in microns unless marked
UTILIZATION_PCT = (43.0, 47.0)
ADDED_AFTER_PLACEMENT_UM2 = 48000.0
ASPECT = (1.96, 2.04)
UPPER_ROW = ["u_att_even", "u_knot_ee", "u_knot_eo", "u_height_lo"]
LOWER_ROW = ["u_att_odd", "u_knot_oe", "u_knot_oo", "u_height_hi"]
UPPER_ORIENT = "N"
LOWER_ORIENT = "FS"
MACRO_GRID = 6.9
MACRO_GRID_OFFSET = 0.8
WEST_STRIP_MIN = 75.0
CHANNEL_MIN = 40.0
SOUTH_GAP_MIN = 14.0
STREET_MIN = 190.0
NORTH_BAND_MIN = 70.0
KEEP_OUT_MIN = 5.0
ROW_MIN = 14.0
NORTH_PINS = 199
WEST_PINS = 101
PIN_LAYERS = {"north": "met2", "west": "met3"}
SUPPLY_PIN_LAYER = "met5"
GRID_LAYERS = {"met1", "met4", "met5"}
CORE_CHAINS = 7
CLOCK_CELLS = re.compile(r"__(clkbuf|buf|bufbuf|clkinv|clkinvlp|inv|bufinv|clkdlybuf\w*|dlygate\w*)_\d+$")
GATE_CELLS = re.compile(r"__s?dlclkp_\d+$")
BUFFER_CELLS = re.compile(r"__(clkbuf|buf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER_CELLS = re.compile(r"__(clkinv|clkinvlp|inv|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"__s(e)?df\w+_\d+$")
TIE_CELL = re.compile(r"__conb_\d+$")
NOT_COUNTED = re.compile(r"__(fill|decap)")


class Results:
    def __init__(self, pending):
        self.pending = pending
        self.failed = []

    def check(self, item, ok, detail):
        key = f"check_floorplan.{item}"
        if ok:
            print(f"PASS {item}: {detail}")
        elif key in self.pending:
            print(f"PENDING {item}: {detail}")
        else:
            print(f"FAIL {item}: {detail}")
            self.failed.append(item)


def read_lef(paths):
    """Sizes of the masters and the direction and shapes of their pins."""
    masters = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    if words[0] == "SITE" and len(words) == 2:
                        site = words[1]
                    elif words[0] == "SIZE" and site:
                        sites[site] = (float(words[1]), float(words[3]))
                        site = None
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin:
                    masters[name]["pins"][pin]["rects"].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters, sites


def def_statements(path):
    """The DEF's statements, each as a list of words, by section."""
    section = None
    words = []
    with open(path) as design:
        for line in design:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            first = stripped.split()[0]
            if first == "END" and section and stripped.split()[1:2] == [section]:
                section = None
                continue
            if section is None:
                if first in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = first
                    continue
                if stripped.endswith(";"):
                    yield None, stripped[:-1].split()
                continue
            words += stripped.split()
            if stripped.endswith(";"):
                yield section, words[:-1] if words[-1] == ";" else words
                words = []


def read_def(path):
    design = {
        "units": 1000, "die": None, "rows": [], "components": {}, "pins": {},
        "nets": {}, "special_layers": set(), "blockages": [],
    }
    for section, words in def_statements(path):
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["die"] = numbers
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step, words[2]))
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            status = next((w for w in words if w in ("PLACED", "FIXED", "FIRM", "COVER")), None)
            location = (0, 0, "N")
            if status:
                index = words.index(status)
                location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            design["components"][name] = {"master": master, "location": location, "status": status}
        elif section == "PINS":
            name = words[1]
            net = words[words.index("NET") + 1]
            shapes = []
            for index, word in enumerate(words):
                if word == "LAYER":
                    numbers = [int(words[index + k]) for k in (3, 4, 7, 8)]
                    shapes.append((words[index + 1], numbers))
                if word in ("FIXED", "PLACED"):
                    origin = (int(words[index + 2]), int(words[index + 3]))
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
                    pin = design["pins"].setdefault(name, {"net": net, "direction": direction, "origins": []})
                    pin["origins"].append((origin, shapes))
                    shapes = []
        elif section == "NETS":
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            routed = [words[k + 1] for k, w in enumerate(words) if w in ("ROUTED", "NEW", "FIXED")]
            design["nets"][name] = {"connections": connections, "layers": routed}
        elif section == "SPECIALNETS":
            # Wires only: the landing pads and cuts of via stacks sit on every layer.
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 4 < len(words):
                    layer, width = words[index + 1], words[index + 2]
                    shape = words[index + 5] if words[index + 3:index + 5] == ["+", "SHAPE"] else ""
                    if width != "0" and shape != "DRCFILL":
                        design["special_layers"].add(layer)
        elif section == "BLOCKAGES":
            if words[1] == "PLACEMENT":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                design["blockages"].append(("SOFT" in words, numbers[-4:]))
    return design


def orient_box(master_size, location, orient, rect):
    """A master's rectangle in design coordinates, for the orientations in use."""
    width, height = master_size
    _, x0, y0, x1, y1 = rect
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    return (location[0] + x0, location[1] + y0, location[0] + x1, location[1] + y1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow", nargs="+", required=True, help="the flow's Tcl scripts")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--stage", choices=("placed", "routed"), required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = set()
    try:
        with open(args.pending) as rows:
            pending = {line.split()[0] for line in rows if line.strip() and not line.startswith("#")}
    except FileNotFoundError:
        pass
    results = Results(pending)

    masters, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    um = lambda value: value / units
    components = design["components"]

    unknown = sorted({c["master"] for c in components.values()} - masters.keys())
    if unknown:
        sys.exit(f"masters missing from the LEF files: {', '.join(unknown[:5])}")

    def size(name):
        return masters[components[name]["master"]]["size"]

    def box(name):
        x, y, _ = components[name]["location"]
        width, height = size(name)
        return (um(x), um(y), um(x) + width, um(y) + height)

    # Outline
    core = (
        um(min(r[0] for r in design["rows"])), um(min(r[1] for r in design["rows"])),
        um(max(r[2] for r in design["rows"])),
        max(um(r[1]) + sites[r[3]][1] for r in design["rows"]),
    )
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    aspect = core_width / core_height
    results.check("aspect", ASPECT[0] <= aspect <= ASPECT[1],
                  f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.3f}")

    # Macros
    macros = {}
    for name, component in components.items():
        if masters[component["master"]]["pins"].get("dout0[0]") is None:
            continue
        for role in UPPER_ROW + LOWER_ROW:
            if re.search(rf"(^|[./]){role}([./]|$)", name):
                macros[role] = name
    missing = [role for role in UPPER_ROW + LOWER_ROW if role not in macros]
    results.check("macros_found", not missing, f"missing {missing}" if missing else "eight memories")
    if missing:
        return finish(results)

    for row, orient, street_side in ((UPPER_ROW, UPPER_ORIENT, "south"), (LOWER_ROW, LOWER_ORIENT, "north")):
        for role in row:
            name = macros[role]
            x, y, placed = components[name]["location"]
            results.check(f"orientation.{role}", placed == orient, f"{placed}, plan {orient}")
            master = masters[components[name]["master"]]
            data = [orient_box(master["size"], (um(x), um(y)), placed, rect)
                    for pin, shape in master["pins"].items() if pin.startswith("dout0[")
                    for rect in shape["rects"]]
            middle = sum((b[1] + b[3]) / 2 for b in data) / len(data)
            low, high = box(name)[1], box(name)[3]
            faces = "south" if middle - low < high - middle else "north"
            results.check(f"data_side.{role}", faces == street_side,
                          f"port 0 data on the {faces} edge, street to the {street_side}")

    boxes = {role: box(name) for role, name in macros.items()}
    legal = True
    for role, (x0, y0, x1, y1) in boxes.items():
        x, y, _ = components[macros[role]]["location"]
        inside = core[0] <= x0 and core[1] <= y0 and x1 <= core[2] + 1e-6 and y1 <= core[3] + 1e-6
        on_grid = x % 5 == 0 and y % 5 == 0
        top = (y1 - MACRO_GRID_OFFSET) / MACRO_GRID
        on_macro_grid = abs(top - round(top)) * MACRO_GRID < 0.003
        results.check(f"macro_legal.{role}", inside and on_grid and components[macros[role]]["status"] in ("FIXED", "FIRM"),
                      f"at {x0:.3f} {y0:.3f}, {'inside' if inside else 'outside'} the core")
        results.check(f"macro_top.{role}", on_macro_grid, f"top edge {y1:.3f}")
        for other, other_box in boxes.items():
            if other < role and x0 < other_box[2] and other_box[0] < x1 and y0 < other_box[3] and other_box[1] < y1:
                legal = False
                results.check(f"macro_overlap.{role}", False, f"overlaps {other}")
    results.check("macro_overlap", legal, "no memory overlaps another" if legal else "overlaps")

    # Regions between the memories
    for row in (UPPER_ROW, LOWER_ROW):
        columns = [boxes[role] for role in row]
        results.check(f"west_strip.{row[0]}", columns[0][0] - core[0] >= WEST_STRIP_MIN,
                      f"{columns[0][0] - core[0]:.2f} um")
        for left, right, role in zip(columns, columns[1:] + [(core[2],) * 4], row):
            gap = right[0] - left[2]
            results.check(f"channel.{role}", gap >= CHANNEL_MIN, f"{gap:.2f} um east of {role}")
    south_gap = min(boxes[role][1] for role in LOWER_ROW) - core[1]
    street = min(boxes[role][1] for role in UPPER_ROW) - max(boxes[role][3] for role in LOWER_ROW)
    north_band = core[3] - max(boxes[role][3] for role in UPPER_ROW)
    results.check("south_gap", south_gap >= SOUTH_GAP_MIN, f"{south_gap:.2f} um")
    results.check("street", street >= STREET_MIN, f"{street:.2f} um")
    results.check("north_band", north_band >= NORTH_BAND_MIN, f"{north_band:.2f} um")

    # Keep-outs
    keep_out = {}
    for script in args.flow:
        with open(script) as text:
            for match in re.finditer(r"^set (halo_x|halo_y) ([\d.]+)", text.read(), re.M):
                keep_out[match.group(1)] = float(match.group(2))
    halo_x = keep_out.get("halo_x", 0.0)
    halo_y = keep_out.get("halo_y", 0.0)
    results.check("keep_out_setting", min(halo_x, halo_y) >= KEEP_OUT_MIN,
                  f"halo {halo_x} x {halo_y} um")
    intruders = []
    for name, component in components.items():
        if name in macros.values() or component["status"] is None:
            continue
        x0, y0, x1, y1 = box(name)
        for role, (m0, n0, m1, n1) in boxes.items():
            if x0 < m1 + halo_x - 1e-6 and m0 - halo_x + 1e-6 < x1 and y0 < n1 + halo_y - 1e-6 and n0 - halo_y + 1e-6 < y1:
                intruders.append(f"{name} by {role}")
    results.check("keep_out", not intruders, f"{len(intruders)} cells inside a halo {intruders[:3]}")

    mouths = 0
    for soft, (x0, y0, x1, y1) in design["blockages"]:
        if not soft:
            continue
        for row in (UPPER_ROW, LOWER_ROW):
            columns = [boxes[role] for role in row]
            for left, right in zip(columns, columns[1:] + [(core[2],) * 4]):
                if left[2] <= um(x0) and um(x1) <= right[0] + 1e-6:
                    mouths += 1
                    break
    results.check("channel_mouths", mouths >= 2 * 2 * len(UPPER_ROW),
                  f"{mouths} soft blockages over channel ends")

    narrow = [(um(r[0]), um(r[1])) for r in design["rows"] if um(r[2] - r[0]) < ROW_MIN]
    results.check("row_width", not narrow, f"{len(narrow)} rows under {ROW_MIN} um {narrow[:3]}")

    # Utilization
    cell_area = 0.0
    macro_area = 0.0
    for name, component in components.items():
        width, height = size(name)
        if name in macros.values():
            macro_area += width * height
        elif not NOT_COUNTED.search(component["master"]):
            cell_area += width * height
    free_area = core_width * core_height - macro_area
    utilization = 100.0 * cell_area / free_area

    # The clock trees, repair and hold buffers come after placement, so the
    # placed design is held to the routed bounds less the area that they add.
    low, high = UTILIZATION_PCT
    if args.stage == "placed":
        added = 100.0 * ADDED_AFTER_PLACEMENT_UM2 / free_area
        low, high = low - added, high - added
    results.check(f"utilization.{args.stage}", low <= utilization <= high,
                  f"{utilization:.2f}% ({cell_area:,.0f} of {free_area:,.0f} um2 left by the memories), "
                  f"{args.stage} bounds {low:.1f} to {high:.1f}%")

    # Pins
    order = collections.defaultdict(list)
    with open(args.pin_order) as pin_file:
        for line in pin_file:
            if line.strip() and not line.startswith("#"):
                edge, _, pin = line.split()
                order[edge].append(pin)
    die = [um(v) for v in design["die"]]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["net"] not in ("VDD", "VSS")}
    listed = set(order["north"]) | set(order["west"])
    results.check("pin_list", set(signal_pins) == listed and len(order["north"]) == NORTH_PINS
                  and len(order["west"]) == WEST_PINS,
                  f"{len(order['north'])} north and {len(order['west'])} west pins listed, "
                  f"{len(set(signal_pins) ^ listed)} differ from the design")
    for edge in ("north", "west"):
        wrong = []
        positions = []
        for pin in order[edge]:
            if pin not in signal_pins:
                continue
            (x, y), shapes = signal_pins[pin]["origins"][0]
            layer = shapes[0][0]
            x, y = um(x), um(y)
            on_edge = abs(y - die[3]) < 2.0 if edge == "north" else abs(x - die[0]) < 2.0
            if not on_edge or layer != PIN_LAYERS[edge]:
                wrong.append(f"{pin} at {x:.2f} {y:.2f} on {layer}")
            positions.append(x if edge == "north" else -y)
        results.check(f"pin_side.{edge}", not wrong, f"{len(wrong)} pins off the {edge} edge or layer {wrong[:3]}")
        in_order = all(a < b for a, b in zip(positions, positions[1:]))
        results.check(f"pin_order.{edge}", in_order,
                      "as in the pin order file" if in_order else "differs from the pin order file")

    # Supply pins and grid layers
    for net in ("VDD", "VSS"):
        shapes = []
        for pin in design["pins"].values():
            if pin["net"] != net:
                continue
            for (x, y), pin_shapes in pin["origins"]:
                for layer, (a, b, c, d) in pin_shapes:
                    shapes.append((layer, um(x + a), um(y + b), um(x + c), um(y + d)))
        layers = {s[0] for s in shapes}
        west = any(s[1] <= die[0] + 0.01 for s in shapes)
        east = any(s[3] >= die[2] - 0.01 for s in shapes)
        results.check(f"supply_pins.{net}", layers == {SUPPLY_PIN_LAYER} and west and east,
                      f"{len(shapes)} shapes on {sorted(layers)}, west edge {west}, east edge {east}")
    grid_layers = {layer for layer in design["special_layers"] if layer.startswith("met")}
    results.check("grid_layers", grid_layers <= GRID_LAYERS, f"supply wires on {sorted(grid_layers)}")

    # Routing layers
    with open(args.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    top_layer = limits["routing"]["top_layer"]
    settings = []
    for script in args.flow:
        with open(script) as text:
            settings += re.findall(r"set_routing_layers -signal (\w+)-(\w+)", text.read())
    results.check("routing_layer_setting", bool(settings) and all(layer_number(high) <= layer_number(top_layer) for _, high in settings),
                  f"signal layers {sorted(set(settings))}, limit {top_layer}")
    above = sorted({layer for net in design["nets"].values() for layer in net["layers"]
                    if layer.startswith("met") and layer_number(layer) > layer_number(top_layer)})
    pins_above = sorted({shapes[0][0] for pin in signal_pins.values() for _, shapes in pin["origins"]
                         if layer_number(shapes[0][0]) > layer_number(top_layer)})
    results.check("routing_layers", not above and not pins_above,
                  f"signal wires above {top_layer}: {above}, pins: {pins_above}")

    check_chains(args.chains, design, masters, results)
    return finish(results)


def check_chains(path, design, masters, results):
    components = design["components"]
    pins_of = collections.defaultdict(dict)
    loads_of = collections.defaultdict(list)
    driver_of = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver_of[net_name] = ("PIN", pin)
                else:
                    loads_of[net_name].append(("PIN", pin))
                continue
            pins_of[instance][pin] = net_name
            master = masters[components[instance]["master"]]
            direction = master["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                driver_of[net_name] = (instance, pin)
            else:
                loads_of[net_name].append((instance, pin))

    def master_of(instance):
        return components[instance]["master"]

    def through_buffers(net, limit=64):
        """Nets that carry the value of net through buffers and pairs of inverters."""
        parity = {net: 0}
        frontier = [net]
        while frontier and len(parity) < limit:
            current = frontier.pop()
            for instance, pin in loads_of.get(current, []):
                if instance == "PIN":
                    continue
                master = master_of(instance)
                if BUFFER_CELLS.search(master):
                    out, flip = pins_of[instance].get("X"), 0
                elif INVERTER_CELLS.search(master):
                    out, flip = pins_of[instance].get("Y"), 1
                else:
                    continue
                if out and out not in parity:
                    parity[out] = parity[current] ^ flip
                    frontier.append(out)
        return {n for n, p in parity.items() if p == 0}

    # Clock domains, traced from the clock ports through the tree and the gates
    domain = {}
    for clock in ("clk_core", "clk_reg"):
        start = next((n for n, d in driver_of.items() if d == ("PIN", clock)), None)
        frontier = [start] if start else []
        seen = set(frontier)
        while frontier:
            net = frontier.pop()
            for instance, pin in loads_of.get(net, []):
                if instance == "PIN":
                    continue
                master = master_of(instance)
                out = None
                if SCAN_FLOP.search(master) and pin == "CLK":
                    domain[instance] = clock
                elif GATE_CELLS.search(master) and pin == "CLK":
                    out = pins_of[instance].get("GCLK")
                elif CLOCK_CELLS.search(master):
                    out = next((n for p, n in pins_of[instance].items() if p in ("X", "Y")), None)
                if out and out not in seen:
                    seen.add(out)
                    frontier.append(out)
    flops = [name for name, c in components.items() if SCAN_FLOP.search(c["master"])]
    plain = [name for name, c in components.items() if re.search(r"__e?df\w+_\d+$", c["master"])]
    results.check("scan_flops", not plain, f"{len(flops)} scan flops, {len(plain)} flops without scan")
    unclocked = [f for f in flops if f not in domain]
    results.check("scan_domains", not unclocked, f"{len(unclocked)} scan flops on neither clock {unclocked[:3]}")

    enable_nets = through_buffers(next((n for n, d in driver_of.items() if d == ("PIN", "scan_en")), ""), 100000)
    off_enable = [f for f in flops if pins_of[f].get("SCE") not in enable_nets]
    results.check("scan_enable", not off_enable, f"{len(off_enable)} scan flops off the scan_en tree {off_enable[:3]}")

    chains = []
    try:
        with open(path) as report:
            for line in report:
                words = line.split()
                if not words:
                    continue
                if words[0] == "chain":
                    chains.append((words[2], []))
                else:
                    chains[-1][1].append(words[0])
    except (FileNotFoundError, IndexError) as fault:
        results.check("scan_chain_report", False, f"unreadable: {fault}")
        return
    results.check("scan_chain_count", len(chains) == CORE_CHAINS + 1, f"{len(chains)} chains")

    placed = [f for _, members in chains for f in members]
    counts = collections.Counter(placed)
    twice = [f for f, n in counts.items() if n > 1]
    left_out = set(flops) - set(placed)
    strangers = set(placed) - set(flops)
    results.check("scan_chain_members", not twice and not left_out and not strangers,
                  f"{len(placed)} flops in chains, {len(left_out)} left out, {len(twice)} twice, "
                  f"{len(strangers)} not scan flops")

    sizes = [len(members) for _, members in chains[1:]]
    if sizes:
        results.check("scan_chain_balance", max(sizes) - min(sizes) <= 1, f"core chains of {sizes}")

    def data_sources(flop):
        sources = set()
        seen = set()
        frontier = [pins_of[flop].get("D")]
        while frontier and len(seen) < 400:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = driver_of.get(net)
            if driver is None:
                continue
            instance, _ = driver
            if instance == "PIN":
                sources.add("port")
            elif SCAN_FLOP.search(master_of(instance)):
                sources.add(instance)
            elif TIE_CELL.search(master_of(instance)):
                sources.add("constant")
            elif master_of(instance).startswith("sky130_sram"):
                sources.add("memory")
            else:
                for pin, pin_net in pins_of[instance].items():
                    direction = masters[master_of(instance)]["pins"].get(pin, {})
                    if direction.get("direction") == "INPUT" and direction.get("use") == "SIGNAL":
                        frontier.append(pin_net)
        return sources

    for index, (clock, members) in enumerate(chains):
        expected = "clk_reg" if index == 0 else "clk_core"
        wrong = [f for f in members if domain.get(f) != expected]
        results.check(f"scan_chain.{index}.domain", clock == expected and not wrong,
                      f"{len(members)} flops, {len(wrong)} not on {expected}")
        start = next((n for n, d in driver_of.items() if d == ("PIN", f"scan_in[{index}]")), None)
        reach = through_buffers(start) if start else set()
        broken = None
        for position, flop in enumerate(members):
            if flop not in pins_of or pins_of[flop].get("SCD") not in reach:
                broken = f"SCD of {flop} (position {position})"
                break
            reach = through_buffers(pins_of[flop].get("Q"))
        if broken is None and not any(("PIN", f"scan_out[{index}]") in loads_of.get(n, []) for n in reach):
            broken = f"scan_out[{index}] not driven by the last flop"
        results.check(f"scan_chain.{index}.stitch", broken is None and bool(members),
                      broken or "scan_in to scan_out through every flop")
        if members:
            last = members[-1]
            sources = data_sources(last)
            first_stage = sources == {"constant"} or any(
                s not in ("port", "constant", "memory") and domain.get(s) != domain.get(last) for s in sources)
            results.check(f"scan_chain.{index}.end", not first_stage,
                          f"ends on {last}{', a synchronizer first stage' if first_stage else ''}")


def layer_number(layer):
    return int(re.sub(r"\D", "", layer) or 0)


def finish(results):
    if results.failed:
        print(f"floorplan check failed: {', '.join(results.failed)}")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
