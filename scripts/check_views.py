#!/usr/bin/env python3
"""Reads the hand-off views of one kgeo layout back and holds them to each other and to the layout."""

import argparse
import bisect
import collections
import os
import re
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = ("func", "shift")
INTERFACES = ("ev_", "att_", "res_", "reg_", "scan_")
ROUTING_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYERS = ("met4", "met5")
PIN_LAYERS = {"north": "met2", "west": "met3"}
EDGE_REACH = 2.0

# Model against flat timing
# Both sides time the same extracted layout with the same constraints, and
# the model is read at 0 ns slew and at 10 fF plus the port's own
# capacitance, as the top level's timer reads it. The constraints then sit on
# the first point of their tables and agreed exactly on the frozen layout.
# The clock-to-output delays differed by up to 7.2 ps at the model's own load
# points and 6.5 ps at 10 fF, both at ss, from the way the model builds and
# interpolates its output tables. 10 ps leaves room for the updated kit's 15%
# more wire capacitance, and stays well under the faults that matter to the
# top level: a driving cell counted into the arcs (17 to 112 ps at ss), or a
# model of another corner or with derated delays (87 ps and more).
TOLERANCE_NS = 0.010
CLOCK_SLEW_NS = 0.0
DATA_SLEW_NS = 0.0


class Results:
    def __init__(self):
        self.failed = []

    def check(self, item, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            self.failed.append(item)


# Liberty
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        return self.attributes.get(name, [default])[0]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def read_liberty(path):
    tokens = liberty_tokens(open(path).read())
    position = 0
    root = Group("file", [])
    stack = [root]
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes.setdefault(name, []).append(
                " ".join(tokens[position + 2:end]).strip('"'))
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [t.strip('"') for t in tokens[position + 2:close] if t != ","]
            if tokens[close + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(name, []).append(args)
                position = close + 2 if tokens[close + 1] == ";" else close + 1
        else:
            raise ValueError(f"{path}: cannot read the statement at '{name} {following}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    if [group.kind for group in root.groups] != ["library"]:
        raise ValueError(f"{path}: not one library group")
    return root.groups[0]


def liberty_numbers(words):
    return [float(v) for word in words for v in word.split(",") if v.strip()]


def liberty_ports(library):
    """Direction and width of each port, and each bit's pin group."""
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the model")
    widths = {}
    for bus_type in library.find("type"):
        widths[bus_type.args[0]] = int(bus_type.value("bit_width", 0))
    ports = {}
    bits = {}
    for pin in cells[0].find("pin"):
        ports[pin.args[0]] = (pin.value("direction"), 1)
        bits[pin.args[0]] = pin
    for bus in cells[0].find("bus"):
        ports[bus.args[0]] = (bus.value("direction"), widths.get(bus.value("bus_type"), 0))
        for pin in bus.find("pin"):
            bits[pin.args[0]] = pin
    return ports, bits


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, point):
    """The table's value at point, a dict from template variable to value."""
    template = templates.get(table.args[0]) if table.args else None
    variables = []
    axes = []
    for number in (1, 2):
        variable = template.value(f"variable_{number}") if template else None
        if variable is None:
            break
        axis = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        variables.append(variable)
        axes.append(liberty_numbers(axis[0]))
    values = liberty_numbers(table.attributes["values"][0])
    if len(values) == 1:
        return values[0]
    unknown = [v for v in variables if v not in point]
    if unknown:
        raise ValueError(f"no point given for {unknown}")
    if len(axes) == 1:
        return interpolate(axes[0], values, point[variables[0]])
    columns = len(axes[1])
    rows = [interpolate(axes[1], values[row * columns:(row + 1) * columns], point[variables[1]])
            for row in range(len(axes[0]))]
    return interpolate(axes[0], rows, point[variables[0]])


# LEF
def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": collections.defaultdict(list)}
    pin = None
    layer = None
    in_obstruction = False
    macros = 0
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macros += 1
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "rects": []}
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(w) for w in words[-4:])
                if pin:
                    macro["pins"][pin]["rects"].append((layer, *rect))
                elif in_obstruction:
                    macro["obstructions"][layer].append(rect)
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
    if macros != 1 or macro["size"] is None:
        raise ValueError(f"{path}: {macros} macros, size {macro['size']}")
    return macro


# Verilog
def netlist_ports(path, supplies):
    """Direction and width of each port of module kgeo."""
    ports = {}
    with open(path) as netlist:
        inside = False
        for line in netlist:
            if line.startswith("module kgeo"):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if match:
                direction, msb, lsb, names = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for name in names.split(","):
                    ports[name.strip()] = (direction, width)
            elif re.match(r"\s*(wire|sky130|\\)", line) or line.startswith("endmodule"):
                break
    if not ports:
        raise ValueError(f"{path}: no ports of module kgeo")
    found = {name for name in ports if name in ("VDD", "VSS")}
    if found != supplies:
        raise ValueError(f"{path}: supply ports {sorted(found)}, expected {sorted(supplies)}")
    return {name: port for name, port in ports.items() if name not in ("VDD", "VSS")}


def lef_ports(macro):
    """LEF pins grouped into buses, with the bits checked to run from 0 up."""
    buses = collections.defaultdict(list)
    directions = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses[base].append(bit)
        directions.setdefault(base, set()).add(pin["direction"])
    ports = {}
    for base, bits in buses.items():
        width = len(bits) if bits != [None] else 1
        if bits != [None] and sorted(bits) != list(range(width)):
            width = -len(bits)
        direction = directions[base].pop().lower() if len(directions[base]) == 1 else "mixed"
        ports[base] = (direction, width)
    return ports


def compare_ports(results, reference_name, reference, others):
    for name, ports in others:
        missing = sorted(set(reference) - set(ports))
        extra = sorted(set(ports) - set(reference))
        differ = sorted(p for p in set(reference) & set(ports) if reference[p] != ports[p])
        detail = f"{len(ports)} ports"
        if missing:
            detail += f", missing {missing[:4]}"
        if extra:
            detail += f", not in {reference_name} {extra[:4]}"
        if differ:
            detail += ", differ " + ", ".join(f"{p} {ports[p]} against {reference[p]}" for p in differ[:4])
        results.check(f"ports.{name}", not (missing or extra or differ), detail)


def check_readback_counts(results, path, counts):
    read = {}
    with open(path) as report:
        for line in report:
            name, count = line.split()
            read[name] = int(count)
    differ = [f"{name} {read.get(name)} against {count}" for name, count in counts.items() if read.get(name) != count]
    results.check("readback", not differ,
                  f"the layout tool read {len(read)} views with their pins" if not differ
                  else f"pin counts differ: {differ}")


# Pins on the outline
def check_pin_edges(results, macro, pin_order_path):
    order = collections.defaultdict(list)
    with open(pin_order_path) as pin_file:
        for line in pin_file:
            if line.strip() and not line.startswith("#"):
                edge, _, pin = line.split()
                order[edge].append(pin)
    width, height = macro["size"]
    listed = {pin for pins in order.values() for pin in pins}
    signal = {n for n, p in macro["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    results.check("pin_list", listed == signal,
                  f"{len(signal)} signal pins, {len(listed)} listed, {len(listed ^ signal)} differ")

    def edge_of(rect):
        _, x0, y0, x1, y1 = rect
        distances = {"north": height - y1, "south": y0, "west": x0, "east": width - x1}
        edge = min(distances, key=distances.get)
        return edge if distances[edge] <= EDGE_REACH else "inside"

    for edge in sorted(order):
        if edge not in PIN_LAYERS:
            results.check(f"pin_side.{edge}", False, f"{len(order[edge])} pins listed on an edge without pins")
            continue
        wrong = []
        positions = []
        for pin in order[edge]:
            rects = macro["pins"].get(pin, {}).get("rects", [])
            if not rects:
                wrong.append(f"{pin} has no shape")
                continue
            rect = rects[0]
            found = edge_of(rect)
            if found != edge or rect[0] != PIN_LAYERS[edge]:
                wrong.append(f"{pin} on the {found} edge on {rect[0]}")
                continue
            middle = ((rect[1] + rect[3]) / 2, (rect[2] + rect[4]) / 2)
            positions.append((middle[0] if edge == "north" else -middle[1], pin))
        results.check(f"pin_side.{edge}", not wrong,
                      f"{len(order[edge]) - len(wrong)} pins on the {edge} edge on {PIN_LAYERS[edge]}"
                      + (f", {len(wrong)} not: {wrong[:3]}" if wrong else ""))
        swapped = [f"{a[1]} before {b[1]}" for a, b in zip(positions, positions[1:]) if a[0] >= b[0]]
        results.check(f"pin_order.{edge}", not swapped,
                      "as in the pin order file" if not swapped else f"out of order: {swapped[:3]}")


def check_supplies(results, macro):
    width, height = macro["size"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(net)
        if pin is None or pin["use"] != use:
            results.check(f"supply_pins.{net}", False, "no supply pin")
            continue
        layers = collections.Counter(rect[0] for rect in pin["rects"])
        met5 = [r for r in pin["rects"] if r[0] == "met5"]
        west = any(r[1] <= 0.0 for r in met5)
        east = any(r[3] >= width for r in met5)
        ok = all(layers[layer] > 0 for layer in SUPPLY_LAYERS) and west and east
        results.check(f"supply_pins.{net}", ok,
                      ", ".join(f"{layers[layer]} shapes on {layer}" for layer in SUPPLY_LAYERS)
                      + f", met5 reaches west {west}, east {east}")
    covered = [layer for layer in ROUTING_LAYERS
               if any(r[0] <= 0 and r[1] <= 0 and r[2] >= width and r[3] >= height
                      for r in macro["obstructions"].get(layer, []))]
    results.check("obstructions", covered == list(ROUTING_LAYERS),
                  f"whole outline blocked on {covered}, expected {list(ROUTING_LAYERS)}")


# Constraints
def check_sdc(results, mode, path, netlist_path):
    text = open(path).read()
    lines = [line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]
    sourced = [line for line in lines if re.match(r"\s*source\b", line)]
    results.check(f"sdc.{mode}.standalone", not sourced and lines,
                  f"{len(lines)} lines, {len(sourced)} source commands")
    named = sorted(set(re.findall("|".join(CORNERS), "\n".join(lines))))
    results.check(f"sdc.{mode}.corner_free", not named,
                  "names no corner's library" if not named else f"names the libraries of {named}")
    commands = collections.Counter(re.findall(r"\[\s*(get_\w+|all_\w+|current_\w+)", text))
    allowed = {"get_ports", "get_pins", "get_clocks", "get_lib_cells", "current_design"}
    others = sorted(set(commands) - allowed)
    pins = set(re.findall(r"get_pins \{([^}]+)\}", text))
    leaf = check_leaf_pins(pins, netlist_path)
    results.check(f"sdc.{mode}.objects", not others and not leaf,
                  f"{commands['get_ports']} port and {commands['get_pins']} pin lists ({len(pins)} pins)"
                  + (f", other object queries {others}" if others else "")
                  + (f", not leaf pins: {leaf[:3]}" if leaf else ""))


def check_leaf_pins(pins, netlist_path):
    """Pins that are not a connected pin of a cell instance in the netlist."""
    wanted = collections.defaultdict(set)
    for pin in pins:
        instance, _, name = pin.rpartition("/")
        wanted[instance].add(name)
    with open(netlist_path) as netlist:
        text = netlist.read()
    modules = set(re.findall(r"^module (\S+)", text, re.M))
    wrong = []
    for instance, names in sorted(wanted.items()):
        written = "\\" + instance if re.search(r"\W", instance) else instance
        match = re.search(rf"^\s*(\S+)\s+{re.escape(written)}\s+\(([^;]*);", text, re.M)
        if match is None:
            wrong.append(f"{instance} not in the netlist")
            continue
        cell = match.group(1)
        if cell in modules:
            wrong.append(f"{instance} is a module")
        connected = set(re.findall(r"\.(\w+)\(", match.group(2)))
        wrong += [f"{instance}/{name} not a pin of {cell}" for name in sorted(names - connected)]
    return wrong


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            slacks[words[0]] = float(words[1])
    if not slacks:
        raise ValueError(f"{path}: no slacks")
    return slacks


def check_readback(results, mode, written_path, readback_path):
    written = read_slacks(written_path)
    readback = read_slacks(readback_path)
    differ = [f"{key} {written.get(key)} against {readback.get(key)}"
              for key in sorted(set(written) | set(readback))
              if key not in written or key not in readback or abs(written[key] - readback[key]) > 0.0005]
    results.check(f"sdc.{mode}.readback", not differ,
                  f"{len(written)} worst slacks as with the committed SDC" if not differ
                  else f"{len(differ)} slacks differ: {differ[:3]}")


# Timing
def read_flat(path):
    """{(port, kind, clock, edge): (early, late)} from the flat timing report."""
    arcs = {}
    untimed = set()
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[1:] == ["untimed"]:
                untimed.add(words[0])
                continue
            if len(words) != 6:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            port, kind, clock, edge, early, late = words
            arcs[(port, kind, clock, edge)] = (None if early == "-" else float(early),
                                               None if late == "-" else float(late))
    if not arcs:
        raise ValueError(f"{path}: no port timing")
    return arcs, untimed


def port_loads(path):
    """The set_load of each output in the SDC, in pF."""
    loads = {}
    for match in re.finditer(r"^set_load (?:-pin_load )?(\S+) \[get_ports \{(\S+)\}\]", open(path).read(), re.M):
        loads[match.group(2)] = float(match.group(1))
    return loads


def model_arcs(library, loads):
    """The model's arcs in the flat report's terms, at the stated slews and load."""
    templates = {t.args[0]: t for t in library.find("lu_table_template")}
    _, bits = liberty_ports(library)
    point = {
        "related_pin_transition": CLOCK_SLEW_NS,
        "constrained_pin_transition": DATA_SLEW_NS,
        "input_net_transition": CLOCK_SLEW_NS,
        "input_transition_time": CLOCK_SLEW_NS,
    }
    arcs = {}
    for port, pin in bits.items():
        for timing in pin.find("timing"):
            # Like the top level's timer, count the port's own capacitance
            # into its load.
            pin_load = {edge: float(pin.value(f"{edge}_capacitance", pin.value("capacitance", 0.0)))
                        for edge in ("rise", "fall")}
            clock = timing.value("related_pin")
            kind = timing.value("timing_type")
            early = timing.value("sdf_cond") is not None
            tables = {"setup_rising": ("setup", "rise_constraint", "fall_constraint"),
                      "hold_rising": ("hold", "rise_constraint", "fall_constraint"),
                      "rising_edge": ("clock_to_output", "cell_rise", "cell_fall")}
            if kind not in tables:
                continue
            name, rise, fall = tables[kind]
            for edge, table_kind in (("rise", rise), ("fall", fall)):
                point["total_output_net_capacitance"] = loads.get(port, 0.0) + pin_load[edge]
                for table in timing.find(table_kind):
                    value = table_value(table, templates, point)
                    key = (port, name, clock, edge)
                    entry = list(arcs.get(key, (None, None)))
                    if name == "setup":
                        entry[1] = value
                    elif name == "hold":
                        entry[0] = value
                    else:
                        entry[0 if early else 1] = value
                    arcs[key] = tuple(entry)
    return arcs


def check_timing(results, corner, library, flat_path, loads):
    flat, untimed = read_flat(flat_path)
    model = model_arcs(library, loads)
    for interface in INTERFACES:
        compared = 0
        worst = (0.0, "")
        faults = []
        keys = sorted(k for k in set(flat) | set(model) if k[0].startswith(interface))
        for key in keys:
            port, kind, clock, edge = key
            if key not in model:
                faults.append(f"{port} {kind} {edge} missing from the model")
                continue
            if key not in flat:
                if port not in untimed:
                    faults.append(f"{port} {kind} {edge} not in the flat timing")
                else:
                    faults.append(f"{port} {kind} {edge} in the model, untimed flat")
                continue
            for side, model_value, flat_value in (("early", model[key][0], flat[key][0]),
                                                  ("late", model[key][1], flat[key][1])):
                if flat_value is None and model_value is None:
                    continue
                if flat_value is None or model_value is None:
                    faults.append(f"{port} {kind} {edge} {side} on one side only")
                    continue
                difference = model_value - flat_value
                compared += 1
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{port} {kind} {edge} {side}")
                if abs(difference) > TOLERANCE_NS:
                    faults.append(f"{port} {kind} {edge} {side} {model_value:.3f} against {flat_value:.3f}")
        ok = compared > 0 and not faults
        detail = f"{compared} values, worst {worst[0] * 1000:+.1f} ps ({worst[1]})"
        if faults:
            detail += f", {len(faults)} beyond {TOLERANCE_NS * 1000:.0f} ps or unmatched: {faults[:3]}"
        results.check(f"timing.{corner}.{interface}", ok, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the layout's hand-off folder")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", help="abstract to check in place of the folder's")
    parser.add_argument("--liberty", nargs="*", default=[], metavar="CORNER=FILE",
                        help="models to check in place of the folder's")
    parser.add_argument("--readback", required=True,
                        help="pin counts of the abstract and the models as the layout tool read them")
    parser.add_argument("--flat", nargs="+", required=True, metavar="CORNER=FILE",
                        help="flat port timing of the routed layout")
    parser.add_argument("--slacks", nargs="+", required=True, metavar="MODE=WRITTEN,READBACK",
                        help="worst slacks with the committed and with the written SDC")
    args = parser.parse_args()
    results = Results()

    views = args.views
    files = ["kgeo.gds", "kgeo.lef", "kgeo.v", "kgeo_pg.v", "kgeo_pin_order.txt", "README.txt",
             "kgeo_func_nodrive.sdc"]
    files += [f"kgeo_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    files += [f"kgeo_{mode}.sdc" for mode in MODES]
    missing = [name for name in files if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    results.check("files", not missing, f"{len(files) - len(missing)} of {len(files)} views"
                  + (f", missing or empty {missing}" if missing else ""))
    readme = open(os.path.join(views, "README.txt")).read() if "README.txt" not in missing else ""
    unlisted = [name for name in files if name != "README.txt" and name not in readme]
    results.check("readme", readme and not unlisted, "lists every view" if not unlisted else f"leaves out {unlisted}")
    if missing:
        return finish(results)

    libraries = {corner: os.path.join(views, f"kgeo_{corner}.lib") for corner in CORNERS}
    for entry in args.liberty:
        corner, _, path = entry.partition("=")
        libraries[corner] = path
    lef_path = args.lef or os.path.join(views, "kgeo.lef")

    # Ports
    reference = netlist_ports(os.path.join(views, "kgeo.v"), set())
    pg_ports = netlist_ports(os.path.join(views, "kgeo_pg.v"), {"VDD", "VSS"})
    macro = read_lef(lef_path)
    models = {corner: read_liberty(path) for corner, path in libraries.items()}
    others = [("kgeo_pg.v", pg_ports), ("lef", lef_ports(macro))]
    others += [(f"liberty.{corner}", liberty_ports(model)[0]) for corner, model in models.items()]
    compare_ports(results, "kgeo.v", reference, others)
    counts = {"kgeo.lef": len(macro["pins"])}
    for corner, model in models.items():
        counts[os.path.basename(libraries[corner])] = len(liberty_ports(model)[1])
    check_readback_counts(results, args.readback, counts)

    # Outline
    check_pin_edges(results, macro, args.pin_order)
    check_supplies(results, macro)

    # Constraints
    for mode in MODES:
        check_sdc(results, mode, os.path.join(views, f"kgeo_{mode}.sdc"), os.path.join(views, "kgeo.v"))
    nodrive = open(os.path.join(views, "kgeo_func_nodrive.sdc")).read()
    func = open(os.path.join(views, "kgeo_func.sdc")).read()
    stripped = "\n".join(line for line in func.splitlines() if not line.startswith("set_driving_cell"))
    drivers = len(re.findall(r"^set_driving_cell", nodrive, re.M))
    same = nodrive.strip() == stripped.strip()
    results.check("sdc.func_nodrive", drivers == 0 and same,
                  f"{drivers} driving cells, otherwise {'equal to' if same else 'differs from'} kgeo_func.sdc")
    for entry in args.slacks:
        mode, _, paths = entry.partition("=")
        written, _, readback = paths.partition(",")
        check_readback(results, mode, written, readback)

    # Timing
    loads = port_loads(os.path.join(views, "kgeo_func_nodrive.sdc"))
    for entry in args.flat:
        corner, _, path = entry.partition("=")
        if corner not in models:
            results.check(f"timing.{corner}", False, "no model for this corner")
            continue
        check_timing(results, corner, models[corner], path, loads)
    return finish(results)


def finish(results):
    if results.failed:
        print(f"views check failed: {', '.join(results.failed)}")
        return 1
    print("views check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
