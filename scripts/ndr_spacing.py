#!/usr/bin/env python3
"""Spacing of non-default rule nets to every other shape in a routed DEF."""

import argparse
import math
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
NET_VALUE_OPTIONS = {"SOURCE", "WEIGHT", "XTALK", "ESTCAP", "PATTERN", "ORIGINAL", "FREQUENCY", "SHIELDNET",
                     "USE", "VOLTAGE"}
TOP_LEVEL = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
             "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT"}
SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "BEGINEXT"}

# Grid of the shape index, in microns
BIN_MICRONS = 5

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s"]+')


class CheckError(Exception):
    pass


def strip_comment(line):
    if "#" not in line:
        return line
    quoted = False
    for index, character in enumerate(line):
        if character == '"':
            quoted = not quoted
        elif character == "#" and not quoted:
            return line[:index]
    return line


def words_of(line):
    if "#" in line:
        line = strip_comment(line)
    return TOKEN.findall(line) if '"' in line else line.split()


# Geometry
def transform(orient, x, y, width, height):
    """Point of a master placed at the origin in the given orientation."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return height - y, width - x
    return y, x


def place_rect(rect, orient, dx, dy, width=0, height=0):
    x1, y1 = transform(orient, rect[0], rect[1], width, height)
    x2, y2 = transform(orient, rect[2], rect[3], width, height)
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    if dx == 0:
        return dy
    if dy == 0:
        return dx
    return math.hypot(dx, dy)


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.size = (0, 0)
        self.origin = (0, 0)
        self.pins = defaultdict(list)
        self.obstructions = []
        self.extent = None
        self.error = None


class Technology:
    def __init__(self, units):
        self.units = units
        self.layers = {}
        self.routing = {}
        self.vias = {}
        self.via_errors = {}
        self.macros = {}

    def length(self, token, where):
        try:
            return round(float(token) * self.units)
        except ValueError:
            raise CheckError(f"FAIL {where}: cannot parse, '{token}' is not a number")


class LefReader:
    def __init__(self, path, technology):
        self.path = path
        self.technology = technology
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"FAIL {path} cannot be read ({error.strerror})")
        self.tokens = []
        for number, line in enumerate(text.splitlines(), 1):
            for word in words_of(line):
                self.tokens.append((word, number))
        self.position = 0

    def fail(self, message):
        number = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        raise CheckError(f"FAIL {self.path}:{number}: cannot parse, {message}")

    def take(self):
        if self.position >= len(self.tokens):
            self.fail("file ends inside a statement (truncated file)")
        word = self.tokens[self.position][0]
        self.position += 1
        return word

    def statement(self, first):
        words = [first]
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while True:
            word = self.take()
            if word == "END" and self.position < len(self.tokens) and self.tokens[self.position][0] == name:
                self.position += 1
                return

    def where(self):
        return f"{self.path}:{self.tokens[self.position - 1][1]}"

    def block(self, name, label):
        """First words of a block's statements, up to END and its name."""
        while True:
            word = self.take()
            if word == "END":
                if self.take() != name:
                    self.fail(f"{label} not closed")
                return
            yield word

    def rect(self, words):
        """The rectangle of a RECT statement, lower left corner first."""
        values = words[3:] if words[1] == "MASK" else words[1:]
        if len(values) != 4:
            return None
        x1, y1, x2, y2 = (self.technology.length(value, self.where()) for value in values)
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def read(self):
        while self.position < len(self.tokens):
            word = self.take()
            if word == "END":
                if self.take() == "LIBRARY":
                    return
                self.fail("END out of place")
            elif word == "LAYER":
                self.layer(self.take())
            elif word == "VIA":
                self.via(self.take())
            elif word == "MACRO":
                self.macro(self.take())
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                self.skip_block(word)
            elif word in ("VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"):
                self.skip_block(self.take())
            elif word == "BEGINEXT":
                while self.take() != "ENDEXT":
                    pass
            else:
                self.statement(word)

    def layer(self, name):
        technology = self.technology
        kind = None
        width = None
        for word in self.block(name, f"layer {name}"):
            words = self.statement(word)
            if words[0] == "TYPE" and len(words) > 1:
                kind = words[1]
            elif words[0] == "WIDTH" and len(words) == 2:
                width = technology.length(words[1], self.where())
        technology.layers[name] = kind
        if kind == "ROUTING":
            if width is None:
                self.fail(f"routing layer {name} has no WIDTH")
            technology.routing[name] = width

    def via(self, name):
        technology = self.technology
        while self.position < len(self.tokens) and self.tokens[self.position][0] in ("DEFAULT", "GENERATED"):
            self.position += 1
        rects = []
        layer = None
        for word in self.block(name, f"via {name}"):
            words = self.statement(word)
            if words[0] == "LAYER":
                layer = words[1]
                if layer not in technology.layers:
                    self.fail(f"via {name} names layer {layer}, which the technology LEF does not define")
            elif words[0] == "RECT":
                rect = None if layer is None else self.rect(words)
                if rect is None:
                    self.fail(f"RECT of via {name} cannot be read")
                if layer in technology.routing:
                    rects.append((layer, rect))
            elif words[0] in ("POLYGON", "VIARULE"):
                technology.via_errors[name] = f"{self.path}: via {name} uses {words[0]}, which is not supported"
        technology.vias[name] = rects

    def shape(self, macro, words, layer, shapes):
        technology = self.technology
        if words[0] == "LAYER":
            layer = words[1]
            if layer not in technology.layers:
                macro.error = f"{self.path}: macro {macro.name} names layer {layer}, which no LEF defines"
            return layer
        if words[0] == "RECT":
            rect = None if layer is None else self.rect(words)
            if rect is None:
                macro.error = f"{self.where()}: RECT of macro {macro.name} cannot be read"
                return layer
            if layer in technology.routing:
                shapes.append((layer, rect))
        elif words[0] in ("POLYGON", "PATH", "VIA", "WIDTH"):
            macro.error = f"{self.where()}: {words[0]} in macro {macro.name} is not supported"
        return layer

    def shapes_block(self, macro, shapes):
        layer = None
        while True:
            word = self.take()
            if word == "END":
                return
            layer = self.shape(macro, self.statement(word), layer, shapes)

    def macro(self, name):
        technology = self.technology
        macro = Macro(name)
        for word in self.block(name, f"macro {name}"):
            if word == "PIN":
                pin = self.take()
                for word in self.block(pin, f"pin {pin} of macro {name}"):
                    if word == "PORT":
                        self.shapes_block(macro, macro.pins[pin])
                    else:
                        self.statement(word)
            elif word == "OBS":
                self.shapes_block(macro, macro.obstructions)
            elif word == "DENSITY":
                while self.take() != "END":
                    pass
            else:
                words = self.statement(word)
                if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro.size = (technology.length(words[1], self.where()), technology.length(words[3], self.where()))
                elif words[0] == "ORIGIN" and len(words) == 3:
                    macro.origin = (technology.length(words[1], self.where()),
                                    technology.length(words[2], self.where()))

        # Shapes relative to the lower left corner of the cell
        ox, oy = macro.origin
        moved = lambda rect: (rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy)
        for pin, shapes in macro.pins.items():
            macro.pins[pin] = [(layer, moved(rect)) for layer, rect in shapes]
        macro.obstructions = [(layer, moved(rect)) for layer, rect in macro.obstructions]
        extent = [0, 0, macro.size[0], macro.size[1]]
        for layer, rect in macro.obstructions + [shape for shapes in macro.pins.values() for shape in shapes]:
            extent = [min(extent[0], rect[0]), min(extent[1], rect[1]), max(extent[2], rect[2]),
                      max(extent[3], rect[3])]
        macro.extent = tuple(extent)
        technology.macros[name] = macro


# DEF sections and statements
class DefFile:
    def __init__(self, path):
        self.path = path
        try:
            self.lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CheckError(f"FAIL {path} cannot be read ({error.strerror})")
        except UnicodeDecodeError:
            raise CheckError(f"FAIL {path} is not a text file")
        self.units = None
        self.sections = {}
        self.index_sections()

    def fail(self, number, message):
        text = self.lines[number - 1].strip() if 0 < number <= len(self.lines) else ""
        raise CheckError(f"FAIL {self.path}:{number}: cannot parse, {message}: {text[:160]}")

    def index_sections(self):
        lines = self.lines
        number = 0
        ended = False
        while number < len(lines):
            words = words_of(lines[number])
            number += 1
            if not words:
                continue
            if ended:
                self.fail(number, "text after END DESIGN")
            keyword = words[0]
            if keyword == "END" and words[1:] == ["DESIGN"]:
                ended = True
            elif keyword in SECTIONS:
                closing = "ENDEXT" if keyword == "BEGINEXT" else "END"
                header = number
                while number < len(lines):
                    stripped = lines[number].lstrip()
                    number += 1
                    if stripped.startswith(closing) and stripped.split()[:2] == ([closing] if keyword == "BEGINEXT"
                                                                                 else [closing, keyword]):
                        break
                else:
                    raise CheckError(f"FAIL {self.path}:{header}: {keyword} section has no end "
                                     "(truncated file)")
                if keyword in self.sections:
                    self.fail(header, f"second {keyword} section")
                self.sections[keyword] = (header, number)
            elif keyword in TOP_LEVEL:
                while words[-1] != ";":
                    if number >= len(lines):
                        self.fail(number, "statement not closed by ';' (truncated file)")
                    words = words_of(lines[number])
                    number += 1
                    if not words:
                        words = [""]
                if keyword == "UNITS":
                    self.read_units(number)
            else:
                self.fail(number, f"unknown statement '{keyword}'")
        if not ended:
            raise CheckError(f"FAIL {self.path}: no END DESIGN (truncated file)")
        if self.units is None:
            raise CheckError(f"FAIL {self.path} has no UNITS DISTANCE MICRONS")
        if "NETS" not in self.sections:
            raise CheckError(f"FAIL {self.path} has no NETS section")

    def read_units(self, number):
        words = words_of(self.lines[number - 1])
        if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) != 5 or not words[3].isdigit():
            self.fail(number, "units")
        self.units = int(words[3])

    def statements(self, section):
        """(line number, words) of each statement of a section, checked against its count."""
        if section not in self.sections:
            return
        header, end = self.sections[section]
        header_words = words_of(self.lines[header - 1])
        if len(header_words) != 3 or header_words[2] != ";" or not header_words[1].isdigit():
            self.fail(header, f"{section} header")
        declared = int(header_words[1])
        lines = self.lines
        count = 0
        statement = []
        start = None
        for index in range(header, end - 1):
            words = words_of(lines[index])
            if not words:
                continue
            if start is None:
                start = index + 1
            if words[-1] == ";" and ";" not in words[:-1]:
                statement.extend(words[:-1])
                count += 1
                yield start, statement
                statement = []
                start = None
                continue
            for word in words:
                if word == ";":
                    count += 1
                    yield start, statement
                    statement = []
                    start = index + 1
                elif word.endswith(";"):
                    self.fail(index + 1, f"';' joined to '{word[:-1]}'")
                else:
                    statement.append(word)
            if not statement:
                start = None
        if statement:
            self.fail(start, "statement not closed by ';' (truncated file)")
        if count != declared:
            self.fail(header, f"{section} declares {declared} statements, {count} found")

    def statement_at(self, section, number):
        """Words of the statement that starts on the given line."""
        header, end = self.sections[section]
        words = []
        for index in range(number - 1, end - 1):
            line_words = words_of(self.lines[index])
            if ";" in line_words:
                words.extend(line_words[:line_words.index(";")])
                return words
            words.extend(line_words)
        self.fail(number, "statement not closed by ';' (truncated file)")


class Cursor:
    """Reader over the words of one DEF statement."""

    def __init__(self, layout, number, words):
        self.layout = layout
        self.number = number
        self.words = words
        self.position = 0

    def fail(self, message):
        self.layout.fail(self.number, f"{message} (statement from this line)")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.words[index] if index < len(self.words) else None

    def take(self, what):
        if self.position >= len(self.words):
            self.fail(f"{what} missing")
        word = self.words[self.position]
        self.position += 1
        return word

    def expect(self, word):
        found = self.take(f"'{word}'")
        if found != word:
            self.fail(f"'{word}' expected, '{found}' found")

    def integer(self, what):
        word = self.take(what)
        try:
            return int(word)
        except ValueError:
            self.fail(f"{what} '{word}' is not an integer")

    def point(self):
        self.expect("(")
        x = self.integer("x")
        y = self.integer("y")
        self.expect(")")
        return x, y

    def rect(self):
        x1, y1 = self.point()
        x2, y2 = self.point()
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# DEF vias and rules
def read_def_vias(layout, technology):
    for number, words in layout.statements("VIAS"):
        cursor = Cursor(layout, number, words)
        cursor.expect("-")
        name = cursor.take("via name")
        values = {}
        rects = []
        while cursor.peek() is not None:
            cursor.expect("+")
            keyword = cursor.take("via option")
            if keyword == "RECT":
                layer = cursor.take("layer")
                if cursor.peek() == "+" and cursor.peek(1) == "MASK":
                    cursor.position += 3
                if layer not in technology.layers:
                    cursor.fail(f"via {name} names layer {layer}, which no LEF defines")
                rect = cursor.rect()
                if layer in technology.routing:
                    rects.append((layer, rect))
            elif keyword in ("VIARULE", "PATTERN"):
                values[keyword] = cursor.take(keyword.lower())
            elif keyword == "LAYERS":
                values[keyword] = [cursor.take("layer") for count in range(3)]
            elif keyword in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
                values[keyword] = [cursor.integer(keyword.lower()) for count in range(2)]
            elif keyword in ("ENCLOSURE", "OFFSET"):
                values[keyword] = [cursor.integer(keyword.lower()) for count in range(4)]
            else:
                cursor.fail(f"via option '{keyword}' is not supported")

        # Generated via: metal enclosures around the centered cut array
        if "VIARULE" in values:
            for needed in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
                if needed not in values:
                    cursor.fail(f"generated via {name} has no {needed}")
            rows, columns = values.get("ROWCOL", (1, 1))
            cut_width, cut_height = values["CUTSIZE"]
            space_x, space_y = values["CUTSPACING"]
            width = columns * cut_width + (columns - 1) * space_x
            height = rows * cut_height + (rows - 1) * space_y
            origin_x, origin_y = values.get("ORIGIN", (0, 0))
            offsets = values.get("OFFSET", (0, 0, 0, 0))
            enclosure = values["ENCLOSURE"]
            bottom, cut, top = values["LAYERS"]
            for index, layer in ((0, bottom), (2, top)):
                if layer not in technology.layers:
                    cursor.fail(f"via {name} names layer {layer}, which no LEF defines")
                if layer not in technology.routing:
                    continue
                x = origin_x + offsets[index]
                y = origin_y + offsets[index + 1]
                half_x = width / 2 + enclosure[index]
                half_y = height / 2 + enclosure[index + 1]
                rects.append((layer, (x - half_x, y - half_y, x + half_x, y + half_y)))
        technology.vias[name] = rects


def read_rules(layout, technology):
    rules = {}
    for number, words in layout.statements("NONDEFAULTRULES"):
        cursor = Cursor(layout, number, words)
        cursor.expect("-")
        name = cursor.take("rule name")
        layers = {}
        while cursor.peek() is not None:
            cursor.expect("+")
            keyword = cursor.take("rule option")
            if keyword == "HARDSPACING":
                continue
            if keyword in ("VIA", "VIARULE"):
                cursor.take(keyword.lower())
            elif keyword == "MINCUTS":
                cursor.take("layer")
                cursor.integer("cuts")
            elif keyword == "PROPERTY":
                cursor.take("property name")
                cursor.take("property value")
            elif keyword == "LAYER":
                layer = cursor.take("layer")
                if layer not in technology.routing:
                    cursor.fail(f"rule {name} names {layer}, which is no routing layer of the LEF")
                values = {}
                while cursor.peek() in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                    keyword = cursor.take("layer value")
                    values[keyword] = cursor.integer(keyword.lower())
                if "WIDTH" not in values:
                    cursor.fail(f"rule {name} gives no width on {layer}")
                layers[layer] = values
            else:
                cursor.fail(f"rule option '{keyword}' is not supported")
        rules[name] = layers
    return rules


# Net shapes
class Shape:
    __slots__ = ("layer", "rect", "kind", "rule")

    def __init__(self, layer, rect, kind, rule):
        self.layer = layer
        self.rect = rect
        self.kind = kind
        self.rule = rule


class NetReader:
    """Shapes and connections of one statement of NETS or SPECIALNETS."""

    def __init__(self, layout, technology, rules):
        self.layout = layout
        self.technology = technology
        self.rules = rules
        self.via_cache = {}

    def via_rects(self, cursor, name, orient):
        key = (name, orient)
        rects = self.via_cache.get(key)
        if rects is None:
            if name not in self.technology.vias:
                cursor.fail(f"via '{name}' is defined in neither the DEF nor the LEF")
            if name in self.technology.via_errors:
                raise CheckError(f"FAIL {self.technology.via_errors[name]}")
            rects = [(layer, place_rect(rect, orient, 0, 0)) for layer, rect in self.technology.vias[name]]
            self.via_cache[key] = rects
        return rects

    def add_via(self, cursor, name, orient, at, rule):
        for layer, rect in self.via_rects(cursor, name, orient):
            self.shapes.append(Shape(layer, (rect[0] + at[0], rect[1] + at[1], rect[2] + at[0], rect[3] + at[1]),
                                     f"via {name}", rule))

    def connections(self, cursor):
        while cursor.peek() == "(":
            cursor.take("(")
            component = cursor.take("component")
            pin = cursor.take("pin")
            if cursor.peek() == "+":
                cursor.take("+")
                cursor.expect("SYNTHESIZED")
            cursor.expect(")")
            self.pins.append((component, pin))

    def layer(self, cursor):
        layer = cursor.take("layer")
        if layer not in self.technology.routing:
            cursor.fail(f"'{layer}' is not a routing layer of the LEF")
        return layer

    def path_point(self, cursor, previous):
        cursor.expect("(")
        values = []
        for index in range(2):
            word = cursor.take("coordinate")
            if word == "*":
                if previous is None:
                    cursor.fail("'*' with no point before it")
                values.append(previous[index])
            else:
                try:
                    values.append(int(word))
                except ValueError:
                    cursor.fail(f"coordinate '{word}' is not an integer")
        extension = None
        if cursor.peek() != ")":
            extension = cursor.integer("extension")
        cursor.expect(")")
        return (values[0], values[1]), extension

    def segment(self, cursor, layer, start, end, width, extensions, rule, kind):
        (x1, y1), (x2, y2) = start, end
        half = width / 2
        begin, finish = extensions
        if x1 != x2 and y1 != y2:
            cursor.fail("diagonal wire")
        if y1 == y2 and x1 != x2:
            if x1 > x2:
                x1, x2, begin, finish = x2, x1, finish, begin
            rect = (x1 - begin, y1 - half, x2 + finish, y1 + half)
        elif x1 == x2 and y1 != y2:
            if y1 > y2:
                y1, y2, begin, finish = y2, y1, finish, begin
            rect = (x1 - half, y1 - begin, x1 + half, y2 + finish)
        else:
            reach = max(begin, finish)
            rect = (x1 - max(half, reach), y1 - max(half, reach), x1 + max(half, reach), y1 + max(half, reach))
        if width > 0:
            self.shapes.append(Shape(layer, rect, kind, rule))

    def other_option(self, cursor, keyword, what):
        """Options that NETS and SPECIALNETS share and that add no shape."""
        if keyword in NET_VALUE_OPTIONS:
            cursor.take(keyword.lower())
        elif keyword == "FIXEDBUMP":
            pass
        elif keyword == "PROPERTY":
            while cursor.peek() not in ("+", None):
                cursor.take("property name")
                cursor.take("property value")
        else:
            cursor.fail(f"{what} '{keyword}' is not supported")

    def path_via(self, cursor):
        """A via in a path, with its orientation (N when none is given)."""
        name = cursor.take("via")
        orient = "N"
        if cursor.peek() in ORIENTS:
            orient = cursor.take("orientation")
        return name, orient

    # Regular nets
    def net(self, number, words):
        cursor = Cursor(self.layout, number, words)
        cursor.expect("-")
        self.name = cursor.take("net name")
        if self.name == "MUSTJOIN":
            cursor.fail("MUSTJOIN nets are not supported")
        self.shapes = []
        self.pins = []
        self.rule = None
        self.routed = False
        self.connections(cursor)
        paths = []
        while cursor.peek() is not None:
            cursor.expect("+")
            keyword = cursor.take("net option")
            if keyword in WIRE_STATUS:
                self.routed = True
                paths.append(cursor.position)
                self.skip_paths(cursor)
            elif keyword == "NONDEFAULTRULE":
                self.rule = cursor.take("rule name")
            else:
                self.other_option(cursor, keyword, "net option")
        if self.rule is not None and self.rule not in self.rules:
            cursor.fail(f"net {self.name} names rule {self.rule}, which the DEF's NONDEFAULTRULES does not define")
        for position in paths:
            cursor.position = position
            self.paths(cursor)
        return self.shapes

    def skip_paths(self, cursor):
        while cursor.peek() is not None and not (cursor.peek() == "+" and cursor.peek(1) != "MASK"):
            cursor.position += 1

    def wire_rule(self, cursor, layer, taper, taper_rule):
        """Width, extension and the rule that a wire on the layer follows."""
        rule = None if taper else (taper_rule or self.rule)
        if rule is None:
            width = self.technology.routing[layer]
            return width, width / 2, None
        if rule not in self.rules:
            cursor.fail(f"rule {rule} is not defined in the DEF's NONDEFAULTRULES")
        values = self.rules[rule].get(layer)
        if values is None:
            width = self.technology.routing[layer]
            return width, width / 2, (rule, None)
        width = values["WIDTH"]
        return width, values.get("WIREEXT", width / 2), (rule, layer)

    def paths(self, cursor):
        while True:
            self.path(cursor)
            if cursor.peek() != "NEW":
                return
            cursor.take("NEW")

    def path(self, cursor):
        layer = self.layer(cursor)
        taper = False
        taper_rule = None
        while cursor.peek() in ("TAPER", "TAPERRULE", "STYLE"):
            keyword = cursor.take("taper")
            if keyword == "TAPER":
                taper = True
            elif keyword == "TAPERRULE":
                taper_rule = cursor.take("taper rule")
            else:
                cursor.fail("STYLE wires are not supported")
        width, default_extension, rule = self.wire_rule(cursor, layer, taper, taper_rule)
        at, extension = self.path_point(cursor, None)
        while True:
            word = cursor.peek()
            if word is None or word == "NEW" or (word == "+" and cursor.peek(1) != "MASK"):
                return
            if word == "MASK":
                cursor.take("MASK")
                cursor.integer("mask")
                continue
            if word == "(":
                end, end_extension = self.path_point(cursor, at)
                first = default_extension if extension is None else extension
                second = default_extension if end_extension is None else end_extension
                self.segment(cursor, layer, at, end, width, (first, second), rule, "wire")
                at, extension = end, end_extension
            elif word == "RECT":
                cursor.take("RECT")
                cursor.expect("(")
                x1, y1, x2, y2 = (cursor.integer("rectangle offset") for count in range(4))
                cursor.expect(")")
                rect = (at[0] + min(x1, x2), at[1] + min(y1, y2), at[0] + max(x1, x2), at[1] + max(y1, y2))
                self.shapes.append(Shape(layer, rect, "patch", rule))
            elif word == "VIRTUAL":
                cursor.take("VIRTUAL")
                at, extension = self.path_point(cursor, at)
            elif word in ("TAPER", "TAPERRULE", "STYLE"):
                cursor.fail(f"'{word}' out of place")
            else:
                name, orient = self.path_via(cursor)
                if cursor.peek() == "DO":
                    cursor.fail("via arrays are not allowed in NETS")
                via_rule = None if taper else rule and (rule[0], "via")
                self.add_via(cursor, name, orient, at, via_rule)
                layers = [item for item, rect in self.via_rects(cursor, name, orient)]
                if layer not in layers and layers:
                    cursor.fail(f"via '{name}' does not reach layer {layer}")
                others = [item for item in dict.fromkeys(layers) if item != layer]
                following = cursor.peek()
                if following is not None and following != "NEW" and following != "+":
                    if len(others) != 1:
                        cursor.fail(f"the path goes on after via '{name}', whose other layer is unknown")
                    layer = others[0]
                    width, default_extension, rule = self.wire_rule(cursor, layer, taper, taper_rule)
                extension = None

    # Special nets
    def special_net(self, number, words):
        cursor = Cursor(self.layout, number, words)
        cursor.expect("-")
        self.name = cursor.take("net name")
        self.shapes = []
        self.pins = []
        self.connections(cursor)
        while cursor.peek() is not None:
            cursor.expect("+")
            keyword = cursor.take("special net option")
            if keyword in SPECIAL_WIRE_STATUS:
                if keyword == "SHIELD":
                    cursor.take("shielded net")
                self.special_path(cursor)
                while cursor.peek() == "NEW":
                    cursor.take("NEW")
                    self.special_path(cursor)
            elif keyword == "RECT":
                layer = self.layer(cursor)
                self.special_mask(cursor)
                self.shapes.append(Shape(layer, cursor.rect(), "rectangle", None))
            elif keyword == "VIA":
                name = cursor.take("via")
                self.special_mask(cursor)
                orient = cursor.take("orientation")
                if orient not in ORIENTS:
                    cursor.fail(f"orientation '{orient}' unknown")
                while cursor.peek() == "(":
                    self.add_via(cursor, name, orient, cursor.point(), None)
            elif keyword == "POLYGON":
                cursor.fail("POLYGON in SPECIALNETS is not supported")
            else:
                self.other_option(cursor, keyword, "special net option")
        return self.shapes

    def special_mask(self, cursor):
        if cursor.peek() == "+" and cursor.peek(1) == "MASK":
            cursor.position += 2
            cursor.integer("mask")

    def special_path(self, cursor):
        layer = self.layer(cursor)
        width = cursor.integer("width")
        while cursor.peek() == "+" and cursor.peek(1) in ("SHAPE", "MASK", "STYLE"):
            cursor.take("+")
            keyword = cursor.take("path option")
            if keyword == "STYLE":
                cursor.fail("STYLE wires are not supported")
            cursor.take(keyword.lower())

        # Special wires end flush with their points
        at, extension = self.path_point(cursor, None)
        while True:
            word = cursor.peek()
            if word is None or word in ("NEW", "+"):
                return
            if word == "MASK":
                cursor.take("MASK")
                cursor.integer("mask")
                continue
            if word == "(":
                end, end_extension = self.path_point(cursor, at)
                self.segment(cursor, layer, at, end, width, (extension or 0, end_extension or 0), None, "wire")
                at, extension = end, end_extension
            else:
                name, orient = self.path_via(cursor)
                if cursor.peek() == "DO":
                    cursor.take("DO")
                    columns = cursor.integer("columns")
                    cursor.expect("BY")
                    rows = cursor.integer("rows")
                    cursor.expect("STEP")
                    step_x = cursor.integer("step")
                    step_y = cursor.integer("step")
                    for row in range(rows):
                        for column in range(columns):
                            self.add_via(cursor, name, orient, (at[0] + column * step_x, at[1] + row * step_y), None)
                else:
                    self.add_via(cursor, name, orient, at, None)
                layers = [item for item, rect in self.via_rects(cursor, name, orient)]
                others = [item for item in dict.fromkeys(layers) if item != layer]
                if cursor.peek() not in (None, "NEW", "+") and len(others) == 1:
                    layer = others[0]


# Index of the rule shapes
class RuleIndex:
    def __init__(self, shapes, margin, bin_size):
        self.shapes = shapes
        self.margin = margin
        self.bin_size = bin_size
        self.bins = defaultdict(list)
        self.layers = set()
        self.any_layer = set()
        self.window = None
        for index, shape in enumerate(shapes):
            x1, y1, x2, y2 = self.grown(shape.rect)
            self.layers.add(shape.layer)
            for bx in range(int(x1 // bin_size), int(x2 // bin_size) + 1):
                for by in range(int(y1 // bin_size), int(y2 // bin_size) + 1):
                    self.bins[(shape.layer, bx, by)].append(index)
                    self.any_layer.add((bx, by))
            if self.window is None:
                self.window = [x1, y1, x2, y2]
            else:
                self.window = [min(self.window[0], x1), min(self.window[1], y1), max(self.window[2], x2),
                               max(self.window[3], y2)]

    def grown(self, rect):
        return (rect[0] - self.margin, rect[1] - self.margin, rect[2] + self.margin, rect[3] + self.margin)

    def near_area(self, rect):
        """Whether a rectangle reaches a bin of some rule shape, on any layer."""
        window = self.window
        if window is None or rect[2] < window[0] or rect[0] > window[2] or rect[3] < window[1] or rect[1] > window[3]:
            return False
        size = self.bin_size
        x1 = max(rect[0], window[0])
        y1 = max(rect[1], window[1])
        x2 = min(rect[2], window[2])
        y2 = min(rect[3], window[3])
        for bx in range(int(x1 // size), int(x2 // size) + 1):
            for by in range(int(y1 // size), int(y2 // size) + 1):
                if (bx, by) in self.any_layer:
                    return True
        return False

    def candidates(self, layer, rect):
        window = self.window
        if layer not in self.layers or rect[2] < window[0] or rect[0] > window[2] or rect[3] < window[1] \
                or rect[1] > window[3]:
            return ()
        size = self.bin_size
        x1 = max(rect[0], window[0])
        y1 = max(rect[1], window[1])
        x2 = min(rect[2], window[2])
        y2 = min(rect[3], window[3])
        found = set()
        bins = self.bins
        for bx in range(int(x1 // size), int(x2 // size) + 1):
            for by in range(int(y1 // size), int(y2 // size) + 1):
                indices = bins.get((layer, bx, by))
                if indices:
                    found.update(indices)
        return found


class Check:
    def __init__(self, index, spacing, owners):
        self.index = index
        self.spacing = spacing
        self.owners = owners
        self.least = {}
        self.violations = []
        self.compared = 0
        self.seen = set()

    def against(self, layer, rect, other, other_net):
        for position in self.index.candidates(layer, rect):
            shape = self.index.shapes[position]
            owner = self.owners[position]
            if owner == other_net:
                continue
            self.compared += 1
            gap = distance(shape.rect, rect)
            key = (owner, shape.layer)
            if gap < self.least.get(key, math.inf):
                self.least[key] = gap
            if gap < self.spacing[key]:
                record = (owner, shape.layer, shape.rect, shape.kind, rect, other)
                if record not in self.seen:
                    self.seen.add(record)
                    self.violations.append((owner, shape.layer, gap, shape.kind, shape.rect, other, rect))


# Whole check
def microns(value, units):
    return f"{value / units:.3f}"


def rect_text(rect, units):
    return "(" + " ".join(microns(value, units) for value in rect) + ")"


def read_named_nets(layout, reader, names):
    header, end = layout.sections["NETS"]
    starts = {}
    wanted = set(names)
    for index in range(header, end - 1):
        stripped = layout.lines[index].lstrip()
        if stripped.startswith("- "):
            words = stripped.split(None, 2)
            if len(words) > 1 and words[1] in wanted:
                if words[1] in starts:
                    layout.fail(index + 1, f"net {words[1]} appears twice")
                starts[words[1]] = index + 1
    nets = {}
    for name in names:
        if name in nets:
            continue
        if name not in starts:
            raise CheckError(f"FAIL net {name} is not in {layout.path}")
        shapes = reader.net(starts[name], layout.statement_at("NETS", starts[name]))
        if reader.rule is None:
            raise CheckError(f"FAIL net {name} has no NONDEFAULTRULE, so no shape claims a rule")
        if not reader.routed or not shapes:
            raise CheckError(f"FAIL net {name} is not routed in {layout.path}")
        for shape in shapes:
            if shape.rule is not None and shape.rule[1] is None:
                raise CheckError(f"FAIL rule {reader.rule} of net {name} gives no width and spacing on "
                                 f"{shape.layer}, where the net has a wire without TAPER")
        nets[name] = {"rule": reader.rule, "shapes": shapes, "pins": set(reader.pins)}
    return nets


def split_rule_shapes(nets, rules):
    """Shapes on each net's own rule with their owners and spacing, and a count of the others."""
    shapes = []
    owners = []
    spacing = {}
    off_rule = defaultdict(int)
    for name, net in nets.items():
        for shape in net["shapes"]:
            if shape.rule is None or shape.rule[0] != net["rule"]:
                off_rule[(name, shape.layer)] += 1
                continue
            values = rules[net["rule"]].get(shape.layer)
            if values is None or "SPACING" not in values:
                raise CheckError(f"FAIL rule {net['rule']} of net {name} gives no spacing on {shape.layer}, "
                                 f"where the net has a {shape.kind} on the rule")
            shapes.append(shape)
            owners.append(name)
            spacing[(name, shape.layer)] = values["SPACING"]
        if name not in owners:
            raise CheckError(f"FAIL net {name} has no wire or via on rule {net['rule']} (every shape is TAPER "
                             "or on another rule), so its spacing cannot be measured")
    return shapes, owners, spacing, off_rule


def place_components(layout, technology, index):
    """Placed instances that reach the window, and the number of components."""
    placed = {}
    count = 0
    for number, words in layout.statements("COMPONENTS"):
        count += 1
        if len(words) < 3 or words[0] != "-":
            layout.fail(number, "component")
        name, master_name = words[1], words[2]
        macro = technology.macros.get(master_name)
        if macro is None:
            layout.fail(number, f"master {master_name} of {name} is in no LEF given")
        for position in range(3, len(words) - 6):
            if words[position] == "+" and words[position + 1] in PLACEMENTS:
                if words[position + 2] != "(" or words[position + 5] != ")" or words[position + 6] not in ORIENTS:
                    layout.fail(number, "placement")
                try:
                    x = int(words[position + 3])
                    y = int(words[position + 4])
                except ValueError:
                    layout.fail(number, "placement")
                orient = words[position + 6]
                if index.near_area(place_rect(macro.extent, orient, x, y, *macro.size)):
                    if macro.error:
                        raise CheckError(f"FAIL {macro.error}")
                    placed[name] = (macro, orient, x, y)
                break
    return placed, count


def measure_block_pins(layout, technology, reader, check):
    count = 0
    for number, words in layout.statements("PINS"):
        cursor = Cursor(layout, number, words)
        cursor.expect("-")
        pin = cursor.take("pin name")
        net_name = None
        pending = []
        while cursor.peek() is not None:
            cursor.expect("+")
            keyword = cursor.take("pin option")
            if keyword == "NET":
                net_name = cursor.take("net")
            elif keyword == "LAYER":
                layer = cursor.take("layer")
                if layer not in technology.layers:
                    cursor.fail(f"layer {layer} is in no LEF given")
                while cursor.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    cursor.take("layer option")
                    cursor.integer("value")
                pending.append((layer, cursor.rect()))
            elif keyword == "VIA":
                name = cursor.take("via")
                if cursor.peek() == "MASK":
                    cursor.take("MASK")
                    cursor.integer("mask")
                x, y = cursor.point()
                pending += [(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
                            for layer, rect in reader.via_rects(cursor, name, "N")]

            # Each port's shapes turn with the placement that follows them
            elif keyword in PLACEMENTS:
                x, y = cursor.point()
                orient = cursor.take("orientation")
                if orient not in ORIENTS:
                    cursor.fail(f"orientation '{orient}' unknown")
                for layer, rect in pending:
                    if layer in technology.routing:
                        count += 1
                        check.against(layer, place_rect(rect, orient, x, y), ("block pin", pin, f"(net {net_name})"),
                                      net_name)
                pending = []
            elif keyword == "POLYGON":
                cursor.fail("POLYGON pins are not supported")
            elif keyword in ("SPECIAL", "PORT"):
                continue
            elif keyword in ("DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                cursor.take(keyword.lower())
            elif keyword.startswith("ANTENNA"):
                while cursor.peek() not in ("+", None):
                    cursor.take("antenna value")
            else:
                cursor.fail(f"pin option '{keyword}' is not supported")
    return count


def measure_blockages_and_fill(layout, technology, reader, check):
    for number, words in layout.statements("BLOCKAGES"):
        cursor = Cursor(layout, number, words)
        cursor.expect("-")
        kind = cursor.take("blockage kind")
        if kind == "PLACEMENT":
            continue
        if kind != "LAYER":
            cursor.fail(f"blockage '{kind}' is not supported")
        layer = cursor.take("layer")
        if layer not in technology.layers:
            cursor.fail(f"layer {layer} is in no LEF given")
        while cursor.peek() == "+":
            cursor.take("+")
            option = cursor.take("blockage option")
            if option in ("COMPONENT", "SPACING", "DESIGNRULEWIDTH", "MASK"):
                cursor.take(option.lower())
            elif option not in ("SLOTS", "FILLS", "PUSHDOWN", "EXCEPTPGNET"):
                cursor.fail(f"blockage option '{option}' is not supported")
        while cursor.peek() is not None:
            if cursor.take("RECT") != "RECT":
                cursor.fail("only RECT blockages are supported")
            rect = cursor.rect()
            if layer in technology.routing:
                check.against(layer, rect, "routing blockage", None)

    for number, words in layout.statements("FILLS"):
        cursor = Cursor(layout, number, words)
        cursor.expect("-")
        kind = cursor.take("fill kind")
        name = cursor.take("layer or via")
        while cursor.peek() == "+":
            cursor.take("+")
            option = cursor.take("fill option")
            if option == "MASK":
                cursor.integer("mask")
            elif option != "OPC":
                cursor.fail(f"fill option '{option}' is not supported")
        while cursor.peek() is not None:
            if kind == "LAYER":
                if cursor.take("RECT") != "RECT":
                    cursor.fail("only RECT fill is supported")
                if name not in technology.layers:
                    cursor.fail(f"layer {name} is in no LEF given")
                rect = cursor.rect()
                if name in technology.routing:
                    check.against(name, rect, "fill", None)
            elif kind == "VIA":
                x, y = cursor.point()
                for layer, rect in reader.via_rects(cursor, name, "N"):
                    check.against(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), ("fill via", name),
                                  None)
            else:
                cursor.fail(f"fill '{kind}' is not supported")


def measure_nets(layout, reader, nets, placed, check):
    """Every wire and via of the special and regular nets, and the net of each cell pin in the window."""
    pin_nets = {}
    wildcard_nets = {}
    counts = {"special": 0, "regular": 0}
    for number, words in layout.statements("SPECIALNETS"):
        shapes = reader.special_net(number, words)
        for component, pin in reader.pins:
            if component == "*":
                wildcard_nets.setdefault(pin, reader.name)
            elif component in placed:
                pin_nets[(component, pin)] = reader.name
        counts["special"] += len(shapes)
        for shape in shapes:
            check.against(shape.layer, shape.rect, ("special net", reader.name, shape.kind), reader.name)

    for number, words in layout.statements("NETS"):
        name = words[1] if len(words) > 1 else None
        if name in nets:
            shapes = nets[name]["shapes"]
            pins = nets[name]["pins"]
        else:
            shapes = reader.net(number, words)
            pins = reader.pins
        for component, pin in pins:
            if component in placed:
                pin_nets[(component, pin)] = name
        counts["regular"] += len(shapes)
        for shape in shapes:
            check.against(shape.layer, shape.rect, ("net", name, shape.kind), name)
    return pin_nets, wildcard_nets, counts


def measure_cells(placed, pin_nets, wildcard_nets, check):
    count = 0
    for name, (macro, orient, x, y) in sorted(placed.items()):
        width, height = macro.size
        for pin, shapes in macro.pins.items():
            net_name = pin_nets.get((name, pin)) or wildcard_nets.get(pin)
            label = ("pin", f"{name}/{pin}", f"(net {net_name})" if net_name else "(unconnected)")
            for layer, rect in shapes:
                count += 1
                check.against(layer, place_rect(rect, orient, x, y, width, height), label, net_name)
        for layer, rect in macro.obstructions:
            count += 1
            check.against(layer, place_rect(rect, orient, x, y, width, height),
                          ("obstruction of", name, f"({macro.name})"), None)
    return count


def run(arguments):
    started = time.monotonic()
    layout = DefFile(arguments.def_path)
    units = layout.units
    technology = Technology(units)
    for path in arguments.lef:
        LefReader(path, technology).read()
    if not technology.routing:
        raise CheckError("FAIL no LEF given defines a routing layer (give the technology LEF with --lef)")
    read_def_vias(layout, technology)
    rules = read_rules(layout, technology)
    reader = NetReader(layout, technology, rules)

    # Rule shapes of the named nets
    nets = read_named_nets(layout, reader, arguments.net)
    rule_shapes, owners, spacing, off_rule = split_rule_shapes(nets, rules)
    margin = max(spacing.values())
    index = RuleIndex(rule_shapes, margin, BIN_MICRONS * units)
    check = Check(index, spacing, owners)

    # Every other shape near them
    placed, component_count = place_components(layout, technology, index)
    block_pin_shapes = measure_block_pins(layout, technology, reader, check)
    measure_blockages_and_fill(layout, technology, reader, check)
    pin_nets, wildcard_nets, net_counts = measure_nets(layout, reader, nets, placed, check)
    cell_shapes = measure_cells(placed, pin_nets, wildcard_nets, check)

    # Report
    rule_text = ", ".join(
        f"{rule} " + " ".join(f"{layer} {microns(values['WIDTH'], units)}/{microns(values.get('SPACING', 0), units)}"
                              for layer, values in rules[rule].items())
        for rule in sorted({net["rule"] for net in nets.values()}))
    lines = [f"rule spacing of {', '.join(nets)} in {layout.path}",
             f"rules from the DEF's NONDEFAULTRULES, width/spacing um: {rule_text}",
             f"window {rect_text(index.window, units)} um, the rule shapes grown by {microns(margin, units)} um",
             f"measured against {net_counts['regular']} net shapes, {net_counts['special']} special net shapes, "
             f"{block_pin_shapes} block pin shapes and {cell_shapes} pin and obstruction shapes of {len(placed)} of "
             f"{component_count} instances; {check.compared} pairs within the window",
             "off-rule shapes are TAPER wires, patches and vias, which keep the default spacing and are not measured",
             ""]
    counts = defaultdict(int)
    for owner, shape in zip(owners, rule_shapes):
        counts[(owner, shape.layer)] += 1
    violations_by = defaultdict(int)
    for owner, layer, *rest in check.violations:
        violations_by[(owner, layer)] += 1
    rows = [["net", "layer", "rule shapes", "off-rule shapes", "least spacing um", "rule spacing um", "violations"]]
    layer_order = list(technology.routing)
    for name in nets:
        layers = sorted({layer for owner, layer in list(counts) + list(off_rule) if owner == name},
                        key=layer_order.index)
        for layer in layers:
            key = (name, layer)
            if key not in counts:
                rows.append([name, layer, "0", str(off_rule[key]), "-", "-", "-"])
                continue
            least = check.least.get(key, math.inf)
            least_text = microns(least, units) if least < margin else f">= {microns(margin, units)}"
            rows.append([name, layer, str(counts[key]), str(off_rule[key]), least_text, microns(spacing[key], units),
                         str(violations_by[key])])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) if column < 2 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())

    failures = []
    for owner, layer, gap, kind, rect, other, other_rect in sorted(
            check.violations, key=lambda item: (item[0], item[1], item[2], item[4])):
        failures.append(f"FAIL {owner} {layer}: {microns(gap, units)} um where the rule asks "
                        f"{microns(spacing[(owner, layer)], units)}, {kind} {rect_text(rect, units)} to "
                        f"{other if isinstance(other, str) else ' '.join(other)} {rect_text(other_rect, units)}")
    if failures:
        lines += [""] + failures
        verdict = (f"NDR SPACING FAIL: {len(failures)} violations on "
                   f"{len({item[0] for item in check.violations})} of {len(nets)} nets")
    else:
        verdict = (f"NDR SPACING PASS: {len(rule_shapes)} rule shapes on {len(nets)} nets, no shape of another net "
                   "within the rule's spacing")
    lines += ["", verdict, f"ndr_spacing: {time.monotonic() - started:.1f} s"]
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[],
                        help="technology, cell and macro LEF (repeat the option)")
    parser.add_argument("--net", action="append", required=True, help="net with a non-default rule (repeat)")
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()

    try:
        lines, failures = run(arguments)
    except CheckError as error:
        print(error)
        print("NDR SPACING ERROR: the check could not run to its end")
        return 2

    text = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
        print("\n".join(line for line in lines if not line.startswith("FAIL")))
        if failures:
            print(f"{len(failures)} violations listed in {arguments.out}")
    else:
        sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
