#!/usr/bin/env python3
"""A routed DEF against a released layout: die, pins and their order, memories, and the met4 and met5 grid."""

import argparse
import bisect
import fnmatch
import sys
import time
from pathlib import Path

import def_base
from def_base import COUNTED_SECTIONS, NET_VALUES, ORIENTS, PIN_VALUES, PLACEMENTS, WIRE_STATUS, ParseError

MEMORY_MASTERS = "sky130_sram_*"
METALS = ("li1", "met1", "met2", "met3", "met4", "met5")
GRID_LAYERS = ("met4", "met5")
GRID_VIA = {"met4", "met5"}
DIFFERENCE_LIMIT = 20

HEADER_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY",
                     "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
READ_SECTIONS = {"VIAS", "COMPONENTS", "PINS", "SPECIALNETS"}
REQUIRED_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS")
EDGES = ("north", "east", "south", "west")


# Statement reader
class Reader(def_base.Reader):
    """The base digest's reader, handing out each statement with a cursor over its tokens."""

    def fail(self, line, message, index=None):
        # The self-test's truncated case looks for the shorter wording "ends inside '...'".
        super().fail(line, message.replace("ends inside the statement '", "ends inside '"), index)

    def next_statement(self):
        words, line = self.statement()
        if words is None:
            return None
        if not words:
            self.fail(line, "';' without a statement")
        return Statement(self, words, line, self.marks)


class Statement:
    """One statement and a cursor over its tokens."""

    def __init__(self, reader, words, line, marks):
        self.reader = reader
        self.words = words
        self.line = line
        self.marks = marks
        self.index = 0

    def line_of(self, index):
        # Special nets are parsed after the whole file is read, so each statement keeps its own token lines.
        if len(self.marks) < 2:
            return self.line
        return self.marks[bisect.bisect_right(self.marks, (index, float("inf"))) - 1][1]

    def fail(self, message, index=None):
        index = self.index if index is None else index
        near = " ".join(self.words[max(index - 2, 0):index + 3])
        self.reader.fail(self.line_of(min(index, len(self.words) - 1)), f"{message} at '{near}'")

    def done(self):
        return self.index >= len(self.words)

    def peek(self, offset=0):
        index = self.index + offset
        return self.words[index] if index < len(self.words) else None

    def take(self, what):
        if self.index >= len(self.words):
            self.fail(f"{what} missing before ';'", len(self.words) - 1)
        self.index += 1
        return self.words[self.index - 1]

    def expect(self, token):
        if self.peek() != token:
            self.fail(f"'{token}' expected")
        self.index += 1

    def integer(self, what):
        token = self.take(what)
        try:
            return int(token)
        except ValueError:
            self.fail(f"{what} '{token}' is not an integer", self.index - 1)

    def point(self):
        self.expect("(")
        x = self.integer("x")
        y = self.integer("y")
        self.expect(")")
        return x, y

    def points(self, least):
        found = []
        while self.peek() == "(":
            found.append(self.point())
        if len(found) < least:
            self.fail(f"{least} points expected, {len(found)} found")
        return found

    def orient(self):
        token = self.take("orientation")
        if token not in ORIENTS:
            self.fail(f"orientation expected, '{token}' found", self.index - 1)
        return token

    def name(self, what):
        token = self.take(what)
        if token in ("+", "(", ")", "-", "NEW"):
            self.fail(f"{what} expected, '{token}' found", self.index - 1)
        return token

    def until_option(self):
        """Tokens up to the next '+' or the end."""
        start = self.index
        while self.index < len(self.words) and self.words[self.index] != "+":
            self.index += 1
        return self.words[start:self.index]


# Geometry
def box(points):
    xs = [x for x, y in points]
    ys = [y for x, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def orient_point(x, y, orient):
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def text_point(point):
    return "( " + " ".join(str(value) for value in point) + " )"


def text_points(points):
    return " ".join(text_point(point) for point in points)


# Sections
def parse_via(statement):
    """Name, the two metals joined and the definition text of a VIAS statement."""
    words, reader, line = statement.words, statement.reader, statement.line
    name, metals, text = def_base.via_definition(words, reader, line)
    if metals is None:
        layers = [group[1] for group in def_base.option_groups(words, 2, reader, line)
                  if group[0] in ("RECT", "POLYGON") and len(group) > 1]
        metals = tuple(layer for layer in dict.fromkeys(layers) if layer in METALS)
    if len(metals) != 2:
        statement.fail(f"via {name} joins {len(metals)} metal layers, not two", 1)
    return name, metals, text


def parse_component(statement, pattern, memories):
    statement.expect("-")
    name = statement.name("component name")
    master = statement.name("master")
    placement = None
    while not statement.done():
        statement.expect("+")
        key = statement.take("component option")
        if key in PLACEMENTS or key == "UNPLACED":
            if placement is not None:
                statement.fail(f"two placements of component {name}", statement.index - 1)
            if key == "UNPLACED":
                placement = ("UNPLACED",)
            else:
                x, y = statement.point()
                placement = (key, x, y, statement.orient())
        elif key in ("SOURCE", "EEQMASTER", "WEIGHT", "MASKSHIFT"):
            statement.name(key.lower())
        elif key == "REGION":
            if statement.peek() == "(":
                statement.points(2)
            else:
                statement.name("region")
        elif key == "HALO":
            if statement.peek() == "SOFT":
                statement.index += 1
            for side in range(4):
                statement.integer("halo")
        elif key == "ROUTEHALO":
            statement.integer("route halo")
            statement.name("bottom layer")
            statement.name("top layer")
        elif key in ("GENERATE", "PROPERTY", "FOREIGN"):
            statement.until_option()
        else:
            statement.fail(f"unknown component option '{key}' of component {name}", statement.index - 1)
    if fnmatch.fnmatchcase(master, pattern):
        if name in memories:
            statement.fail(f"component {name} appears twice", 1)
        memories[name] = (master,) + (placement or ("UNPLACED",))


class Pin:
    def __init__(self, name):
        self.name = name
        self.attributes = {}
        self.ports = []

    def port(self):
        if not self.ports:
            self.ports.append({"shapes": [], "placement": None})
        return self.ports[-1]

    def edge_box(self):
        """Bounding box of the first placed port in die coordinates."""
        for port in self.ports:
            if port["placement"] is None or not port["shapes"]:
                continue
            status, x, y, orient = port["placement"]
            corners = []
            for kind, layer, modifiers, points in port["shapes"]:
                for px, py in points:
                    dx, dy = orient_point(px, py, orient)
                    corners.append((x + dx, y + dy))
            return box(corners), (x, y)
        return None, None


def parse_pin(statement):
    statement.expect("-")
    pin = Pin(statement.name("pin name"))
    while not statement.done():
        statement.expect("+")
        key = statement.take("pin option")
        if key in PIN_VALUES:
            pin.attributes[key] = statement.name(key.lower())
        elif key == "SPECIAL":
            pin.attributes[key] = "SPECIAL"
        elif key.startswith("ANTENNA"):
            statement.take(key.lower())
            if statement.peek() == "LAYER":
                statement.index += 1
                statement.name("antenna layer")
        elif key == "PORT":
            pin.ports.append({"shapes": [], "placement": None})
        elif key in ("LAYER", "POLYGON", "VIA"):
            layer = statement.name(f"{key.lower()} name")
            modifiers = []
            while statement.peek() not in ("(", "+", None):
                modifiers.append(statement.take("modifier"))
            needed = {"LAYER": 2, "POLYGON": 3, "VIA": 1}[key]
            points = statement.points(needed)
            if key != "POLYGON" and len(points) != needed:
                statement.fail(f"{key} of pin {pin.name} with {len(points)} points")
            if key == "LAYER":
                x1, y1, x2, y2 = box(points)
                points = [(x1, y1), (x2, y2)]
            pin.port()["shapes"].append((key, layer, tuple(modifiers), tuple(points)))
        elif key in PLACEMENTS:
            port = pin.port()
            if port["placement"] is not None:
                statement.fail(f"two placements in one port of pin {pin.name}", statement.index - 1)
            x, y = statement.point()
            port["placement"] = (key, x, y, statement.orient())
        else:
            statement.fail(f"unknown pin option '{key}' of pin {pin.name}", statement.index - 1)
    for port in pin.ports:
        port["shapes"].sort()
    return pin


class SpecialNets:
    """met4 and met5 wires, rectangles and polygons and met4-met5 vias of the special nets, as sets."""

    def __init__(self):
        self.records = set()
        self.other = 0
        self.used_vias = set()
        self.nets = []


def routing_point(statement, previous):
    statement.expect("(")
    values = []
    for axis in (0, 1):
        token = statement.take("coordinate")
        if token == "*":
            if previous is None:
                statement.fail("'*' in the first point of a wire", statement.index - 1)
            values.append(previous[axis])
        else:
            try:
                values.append(int(token))
            except ValueError:
                statement.fail(f"coordinate '{token}' is not an integer", statement.index - 1)
    if statement.peek() != ")":
        values.append(statement.integer("extension"))
    statement.expect(")")
    return tuple(values)


def special_wire(statement, net, vias, result):
    """One wire from its layer name to the next NEW or '+'."""
    layer = statement.name("layer")
    width = statement.integer("width")
    while statement.peek() == "+" and statement.peek(1) in ("SHAPE", "STYLE"):
        statement.index += 3
    previous = None
    mask = 0
    segments = 0
    while statement.peek() not in ("NEW", "+", None):
        token = statement.peek()
        if token == "MASK":
            statement.index += 1
            mask = statement.integer("mask")
            continue
        if token == "(":
            location = routing_point(statement, previous)
            if previous is not None:
                ends = tuple(sorted((previous, location)))
                segments += 1
                if layer in GRID_LAYERS:
                    result.records.add((net, "wire", layer, width, mask, ends))
                else:
                    result.other += 1
            previous = location
            mask = 0
            continue
        if previous is None:
            statement.fail(f"via {token} before the first point of a wire in net {net}")
        via = statement.name("via")
        orient = "N"
        if statement.peek() in ORIENTS:
            orient = statement.take("orientation")
        array = ()
        if statement.peek() == "DO":
            statement.index += 1
            columns = statement.integer("columns")
            statement.expect("BY")
            rows = statement.integer("rows")
            statement.expect("STEP")
            array = (columns, rows, statement.integer("step"), statement.integer("step"))
        if via not in vias:
            statement.fail(f"via {via} of net {net} is not defined in the VIAS section", statement.index - 1)
        metals = vias[via][0]
        if layer not in metals:
            statement.fail(f"via {via} does not reach {layer}, the layer of its wire in net {net}")
        if set(metals) == GRID_VIA:
            result.records.add((net, "via4", via, orient, array, mask, previous[:2]))
            result.used_vias.add(via)
        else:
            result.other += 1
        segments += 1
        mask = 0
        layer = metals[1] if layer == metals[0] else metals[0]
    if previous is None:
        statement.fail(f"wire on {layer} without points in net {net}")
    if segments == 0:
        if layer in GRID_LAYERS:
            result.records.add((net, "wire", layer, width, mask, (previous, previous)))
        else:
            result.other += 1


def parse_special_net(statement, vias, result):
    statement.expect("-")
    net = statement.name("net name")
    result.nets.append(net)
    while statement.peek() == "(":
        statement.index += 1
        statement.name("component")
        statement.name("pin")
        if statement.peek() == "+" and statement.peek(1) == "SYNTHESIZED":
            statement.index += 2
        statement.expect(")")
    # A SHAPE or MASK option belongs to the RECT, POLYGON or VIA after it.
    pending = None
    mask = 0
    while not statement.done():
        statement.expect("+")
        key = statement.take("special net option")
        if key in ("SHAPE", "MASK"):
            pending = key
            if key == "MASK":
                mask = statement.integer("mask")
            else:
                statement.name("shape")
            continue
        if pending is not None and key not in ("RECT", "POLYGON", "VIA"):
            statement.fail(f"{pending} of net {net} without a rectangle, polygon or via after it",
                           statement.index - 1)
        pending = None
        if key in WIRE_STATUS:
            if key == "SHIELD":
                statement.name("shield net")
            special_wire(statement, net, vias, result)
            while statement.peek() == "NEW":
                statement.index += 1
                special_wire(statement, net, vias, result)
        elif key in ("RECT", "POLYGON"):
            layer = statement.name("layer")
            if statement.peek() == "+" and statement.peek(1) == "MASK":
                statement.index += 2
                mask = statement.integer("mask")
            points = statement.points(2 if key == "RECT" else 3)
            if key == "RECT":
                if len(points) != 2:
                    statement.fail(f"RECT of net {net} with {len(points)} points")
                x1, y1, x2, y2 = box(points)
                points = [(x1, y1), (x2, y2)]
            if layer in GRID_LAYERS:
                result.records.add((net, key.lower(), layer, mask, tuple(points)))
            else:
                result.other += 1
            mask = 0
        elif key == "VIA":
            via = statement.name("via")
            if statement.peek() == "+" and statement.peek(1) == "MASK":
                statement.index += 2
                mask = statement.integer("mask")
            orient = statement.orient()
            points = statement.points(1)
            if via not in vias:
                statement.fail(f"via {via} of net {net} is not defined in the VIAS section")
            for point in points:
                if set(vias[via][0]) == GRID_VIA:
                    result.records.add((net, "via4", via, orient, (), mask, point))
                    result.used_vias.add(via)
                else:
                    result.other += 1
            mask = 0
        elif key in NET_VALUES:
            statement.name(key.lower())
        elif key == "FIXEDBUMP":
            pass
        elif key == "PROPERTY":
            statement.until_option()
        else:
            statement.fail(f"unknown special net option '{key}' of net {net}", statement.index - 1)
    if pending is not None:
        statement.fail(f"{pending} of net {net} without a rectangle, polygon or via after it")


# Whole file
class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.vias = {}
        self.pins = {}
        self.memories = {}
        self.special = SpecialNets()
        self.seconds = 0.0


def section_statements(reader, name, count, line):
    found = 0
    while True:
        statement = reader.next_statement()
        if statement is None:
            reader.fail(line, f"section {name} is not closed by END {name} (truncated file)")
        if statement.words[0] == "END":
            if statement.words[1] != name:
                reader.fail(statement.line, f"END {statement.words[1]} inside section {name}")
            break
        found += 1
        yield statement
    if found != count:
        reader.fail(line, f"section {name} holds {found} statements, its header gives {count}")


def read_layout(path, pattern):
    started = time.monotonic()
    try:
        reader = Reader(path)
    except OSError as error:
        raise ParseError(f"FAIL {path} cannot be read ({error.strerror})")
    layout = Layout(path)
    seen = set()
    special = []
    while True:
        statement = reader.next_statement()
        if statement is None:
            raise ParseError(f"FAIL {path}:{reader.number}: cannot parse, the file ends without END DESIGN "
                             "(truncated file)")
        words = statement.words
        keyword = words[0]
        if keyword == "END":
            if words[1] != "DESIGN":
                reader.fail(statement.line, f"END {words[1]} outside its section")
            trailing = reader.next_statement()
            if trailing is not None:
                reader.fail(trailing.line, f"'{' '.join(trailing.words[:3])}' after END DESIGN")
            break
        if keyword in HEADER_STATEMENTS:
            continue
        if keyword == "DESIGN" and len(words) == 2:
            layout.design = words[1]
        elif keyword == "UNITS":
            if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4 or not words[3].isdigit():
                reader.fail(statement.line, f"units '{' '.join(words)}'")
            layout.units = int(words[3])
        elif keyword == "DIEAREA":
            statement.index = 1
            points = statement.points(2)
            if not statement.done() or layout.die is not None:
                statement.fail("DIEAREA")
            if len(points) == 2:
                x1, y1, x2, y2 = box(points)
                points = [(x1, y1), (x2, y2)]
            layout.die = tuple(points)
        elif keyword == "PROPERTYDEFINITIONS":
            reader.skip_section(keyword, statement.line)
        elif keyword in COUNTED_SECTIONS:
            if len(words) != 2 or not words[1].isdigit():
                reader.fail(statement.line, f"section header '{' '.join(words)}'")
            if keyword in seen:
                reader.fail(statement.line, f"second {keyword} section")
            seen.add(keyword)
            count = int(words[1])
            if keyword not in READ_SECTIONS:
                reader.skip_section(keyword, statement.line)
                continue
            for item in section_statements(reader, keyword, count, statement.line):
                if keyword == "VIAS":
                    name, metals, text = parse_via(item)
                    if name in layout.vias:
                        item.fail(f"via {name} defined twice", 1)
                    layout.vias[name] = (metals, text)
                elif keyword == "COMPONENTS":
                    parse_component(item, pattern, layout.memories)
                elif keyword == "PINS":
                    pin = parse_pin(item)
                    if pin.name in layout.pins:
                        item.fail(f"pin {pin.name} appears twice", 1)
                    layout.pins[pin.name] = pin
                else:
                    # Vias may be defined after the special nets, so these are read at the end.
                    special.append(item)
        else:
            reader.fail(statement.line, f"unknown statement '{' '.join(words[:3])}'")

    if layout.units is None:
        raise ParseError(f"FAIL {path}: cannot parse, UNITS DISTANCE MICRONS missing")
    if layout.die is None:
        raise ParseError(f"FAIL {path}: cannot parse, DIEAREA missing")
    for section in REQUIRED_SECTIONS:
        if section not in seen:
            raise ParseError(f"FAIL {path}: cannot parse, {section} section missing")
    for item in special:
        parse_special_net(item, layout.vias, layout.special)
    layout.seconds = time.monotonic() - started
    return layout


# Comparison
def pin_edges(layout):
    """Pins of each edge in order (west to east, south to north); pins that touch no edge or several apart."""
    x1, y1, x2, y2 = box(layout.die)
    edges = {edge: [] for edge in EDGES}
    apart = []
    for pin in layout.pins.values():
        bounds, at = pin.edge_box()
        if bounds is None:
            apart.append(pin.name)
            continue
        touched = [edge for edge, touches in (("north", bounds[3] >= y2), ("east", bounds[2] >= x2),
                                              ("south", bounds[1] <= y1), ("west", bounds[0] <= x1)) if touches]
        if len(touched) != 1:
            apart.append(pin.name)
            continue
        along = (bounds[0] + bounds[2]) if touched[0] in ("north", "south") else (bounds[1] + bounds[3])
        edges[touched[0]].append((along, pin.name))
    return {edge: [name for along, name in sorted(pins)] for edge, pins in edges.items()}, sorted(apart)


def describe_port(port):
    if port["placement"] is None:
        return "unplaced"
    status, x, y, orient = port["placement"]
    return f"{text_point((x, y))} {orient}"


def describe_shape(shape):
    kind, layer, modifiers, points = shape
    words = [layer] + list(modifiers) + [text_points(points)]
    return ("" if kind == "LAYER" else kind + " ") + " ".join(words)


def pin_differences(pin, reference):
    found = []
    for key in sorted(set(pin.attributes) | set(reference.attributes)):
        if key in ("NET", "DIRECTION", "USE", "SPECIAL") and pin.attributes.get(key) != reference.attributes.get(key):
            found.append(f"{key} {pin.attributes.get(key, 'none')}, the reference "
                         f"{reference.attributes.get(key, 'none')}")
    if len(pin.ports) != len(reference.ports):
        found.append(f"{len(pin.ports)} ports, the reference {len(reference.ports)}")
        return found
    for number, (port, old) in enumerate(zip(pin.ports, reference.ports)):
        label = f"port {number + 1} " if len(pin.ports) > 1 else ""
        new_at = port["placement"][1:] if port["placement"] else None
        old_at = old["placement"][1:] if old["placement"] else None
        if new_at != old_at:
            found.append(f"{label}at {describe_port(port)}, the reference {describe_port(old)}")
        if port["shapes"] != old["shapes"]:
            added = [shape for shape in port["shapes"] if shape not in old["shapes"]]
            missing = [shape for shape in old["shapes"] if shape not in port["shapes"]]
            text = f"{label}{len(port['shapes'])} shapes, the reference {len(old['shapes'])}"
            if added:
                text += f"; {describe_shape(added[0])} not in the reference"
            if missing:
                text += f"; the reference's {describe_shape(missing[0])} missing"
            found.append(text)
    return found


def describe_memory(memory):
    master, status = memory[0], memory[1]
    if status == "UNPLACED":
        return f"{master} UNPLACED"
    return f"{master} {status} {text_point(memory[2:4])} {memory[4]}"


def memory_differences(memory, reference):
    found = []
    if memory[0] != reference[0]:
        found.append(f"master {memory[0]}, the reference {reference[0]}")
    if memory[1] != reference[1]:
        found.append(f"status {memory[1]}, the reference {reference[1]}")
    if memory[1] != "UNPLACED" and reference[1] != "UNPLACED":
        if memory[2:4] != reference[2:4]:
            found.append(f"at {text_point(memory[2:4])}, the reference {text_point(reference[2:4])}")
        if memory[4] != reference[4]:
            found.append(f"orientation {memory[4]}, the reference {reference[4]}")
    return found


def describe_special(record):
    net, kind = record[0], record[1]
    if kind == "wire":
        layer, width, mask, ends = record[2:]
        text = f"{net} {layer} wire width {width} {text_points(ends)}"
    elif kind == "via4":
        via, orient, array, mask, point = record[2:]
        text = f"{net} via4 {via} {orient} {text_point(point)}"
        if array:
            text += " DO {} BY {} STEP {} {}".format(*array)
    else:
        layer, mask, points = record[2:]
        text = f"{net} {layer} {kind} {text_points(points)}"
    if mask:
        text += f" mask {mask}"
    return text


def special_counts(special):
    counts = {"wire met4": 0, "wire met5": 0, "shape": 0, "via4": 0}
    for record in special.records:
        if record[1] == "wire":
            counts[f"wire {record[2]}"] += 1
        elif record[1] == "via4":
            counts["via4"] += 1
        else:
            counts["shape"] += 1
    return (f"met4 wire segments {counts['wire met4']}, met5 wire segments {counts['wire met5']}, "
            f"rectangles and polygons {counts['shape']}, via4 {counts['via4']}")


def named_differences(kind, items, reference, differences, describe=None):
    """Items of one side only, then the differences of those in both, by name."""
    found = []
    for name in sorted(set(items) | set(reference)):
        if name in items and name in reference:
            found += [f"{kind} {name}: {text}" for text in differences(items[name], reference[name])]
            continue
        side, item = ("the reference", reference[name]) if name in reference else ("the layout", items[name])
        found.append(f"{kind} {name}: only in {side}" + (f" ({describe(item)})" if describe else ""))
    return found


class Report:
    def __init__(self, limit):
        self.limit = limit
        self.lines = []
        self.failures = {}

    def say(self, text):
        self.lines.append(text)

    def differences(self, label, items):
        if items:
            self.failures[label] = len(items)
        for item in items[:self.limit]:
            self.say(f"DIFF {item}")
        if len(items) > self.limit:
            self.say(f"  ... {len(items) - self.limit} more differences in {label} not shown")


def compare(layout, reference, pattern, report):
    # Units and die
    report.say(f"reference {reference.path}: design {reference.design}, read in {reference.seconds:.1f} s")
    report.say(f"layout    {layout.path}: design {layout.design}, read in {layout.seconds:.1f} s")
    if layout.units != reference.units:
        report.differences("units", [f"units: {layout.units} per micron, the reference {reference.units}"])
        return
    report.say(f"units: {layout.units} per micron in both, compared in database units")
    if layout.die == reference.die:
        report.say(f"die: {text_points(layout.die)} in both")
    else:
        report.say("die: differs")
        report.differences("die", [f"die: {text_points(layout.die)}, the reference {text_points(reference.die)}"])

    # Pins
    if not reference.pins:
        report.differences("pins", ["pins: the reference has no pin"])
    found = named_differences("pin", layout.pins, reference.pins, pin_differences)
    report.say(f"pins: {len(reference.pins)} in the reference, {len(layout.pins)} in the layout "
               f"(name, net, direction, use, layers, shapes, place and orientation), {len(found)} differences")
    report.differences("pins", found)

    # Pin order
    edges, apart = pin_edges(layout)
    old_edges, old_apart = pin_edges(reference)
    found = []
    for edge in EDGES:
        new, old = edges[edge], old_edges[edge]
        if new == old:
            continue
        places = [index for index in range(max(len(new), len(old)))
                  if index >= len(new) or index >= len(old) or new[index] != old[index]]
        first = places[0]
        here = new[first] if first < len(new) else "nothing"
        there = old[first] if first < len(old) else "nothing"
        direction = "west" if edge in ("north", "south") else "south"
        found.append(f"pin order on the {edge} edge: {len(new)} pins, the reference {len(old)}; "
                     f"place {first + 1} from the {direction} holds {here}, the reference {there} "
                     f"({len(places)} places differ)")
    sizes = ", ".join(f"{edge} {len(old_edges[edge])}" for edge in EDGES)
    report.say(f"pin order: {sizes} in the reference, {len(old_apart)} on no single edge "
               f"({' '.join(old_apart[:4])}{' ...' if len(old_apart) > 4 else ''}), {len(found)} edges differ")
    report.differences("pin order", found)

    # Memories
    if not reference.memories:
        report.differences("memories", [f"memories: the reference has no component of a master {pattern}"])
    found = named_differences("memory", layout.memories, reference.memories, memory_differences, describe_memory)
    report.say(f"memories ({pattern}): {len(reference.memories)} in the reference, {len(layout.memories)} in the "
               f"layout (master, place, orientation and status), {len(found)} differences")
    report.differences("memories", found)

    # Special nets
    new, old = layout.special, reference.special
    if not old.records:
        report.differences("special nets", ["special nets: the reference has no met4 or met5 shape"])
    missing = sorted(old.records - new.records)
    added = sorted(new.records - old.records)
    report.say(f"special nets {' '.join(old.nets)}: the reference has {special_counts(old)}")
    report.say(f"special nets {' '.join(new.nets)}: the layout has {special_counts(new)}")
    report.say(f"special nets: {len(missing)} of the reference's shapes missing, {len(added)} not in the reference "
               f"(other layers and vias not compared: {old.other} in the reference, {new.other} in the layout)")
    found = [f"special net {describe_special(record)}: only in the reference" for record in missing]
    found += [f"special net {describe_special(record)}: only in the layout" for record in added]
    report.differences("special nets", found)

    found = []
    for via in sorted(new.used_vias & old.used_vias):
        if layout.vias[via][1] != reference.vias[via][1]:
            found.append(f"via {via}: defined as '{layout.vias[via][1]}', the reference '{reference.vias[via][1]}'")
    report.say(f"via4 definitions: {len(new.used_vias & old.used_vias)} in both, {len(found)} differ")
    report.differences("via definitions", found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--reference", required=True, help="DEF of the released layout")
    parser.add_argument("--memories", default=MEMORY_MASTERS,
                        help="pattern of the memory masters (default %(default)s)")
    parser.add_argument("--limit", type=int, default=DIFFERENCE_LIMIT,
                        help="differences shown for each class (default %(default)s)")
    parser.add_argument("--out", help="report file, written as well as printed")
    args = parser.parse_args()

    report = Report(args.limit)
    try:
        reference = read_layout(args.reference, args.memories)
        layout = read_layout(args.def_path, args.memories)
        compare(layout, reference, args.memories, report)
        if report.failures:
            classes = ", ".join(f"{label} ({count})" for label, count in report.failures.items())
            report.say(f"FAIL {args.def_path} differs from {args.reference} in {classes}")
            status = 1
        else:
            report.say(f"PASS {args.def_path} equals {args.reference} in die, {len(layout.pins)} pins and their "
                       f"order, {len(layout.memories)} memories and {len(layout.special.records)} met4 and met5 "
                       "special shapes and vias")
            status = 0
    except ParseError as error:
        report.say(str(error))
        status = 2
    text = "\n".join(report.lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
