#!/usr/bin/env python3
"""Digest of a DEF's base (die, pins, components, special nets), and its check."""

import argparse
import bisect
import hashlib
import lzma
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

SECTIONS = ("die", "pins", "components", "specialnets")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "SHIELD"}

# Statements outside every section that the base does not depend on
IGNORED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS", "GCELLGRID",
                      "COMPONENTMASKSHIFT"}

# Sections with a count in their header
COUNTED_SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "PINPROPERTIES",
                    "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
SECTION_READS = {"pins": {"PINS"}, "components": {"COMPONENTS"}, "specialnets": {"SPECIALNETS", "VIAS"},
                 "die": set()}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
HASH_LENGTH = 8


class ParseError(Exception):
    pass


# Statement reader
class Reader:
    """Statements of a DEF as token lists, with sections that are not needed skipped by line."""

    def __init__(self, path):
        self.path = path
        self.file = open(path, encoding="ascii", errors="surrogateescape")
        self.number = 0
        self.buffer = []
        self.position = 0
        self.marks = []

    def fail(self, line, message, index=None):
        # A statement can run over thousands of lines, so a token's own line is named where it is known.
        if index is not None and self.marks and self.marks[0][1] == line:
            line = self.marks[bisect.bisect_right(self.marks, (index, float("inf"))) - 1][1]
        raise ParseError(f"FAIL {self.path}:{line}: cannot parse, {message}")

    def next_line(self):
        line = self.file.readline()
        if not line:
            return False
        self.number += 1
        if '"' in line:
            tokens = TOKEN.findall(line)
        else:
            tokens = line.split()
        if "#" in line:
            for index, token in enumerate(tokens):
                if token.startswith("#"):
                    tokens = tokens[:index]
                    break
        if ";" in line:
            split = []
            for token in tokens:
                if len(token) > 1 and token.endswith(";") and not token.endswith("\\;") and token[0] != '"':
                    split.append(token[:-1])
                    split.append(";")
                else:
                    split.append(token)
            tokens = split
        self.buffer = tokens
        self.position = 0
        return True

    def statement(self):
        """The next statement without its ';', or ['END', name], or None at the end of the file."""
        words = []
        start = None
        self.marks = []
        while True:
            if self.position >= len(self.buffer):
                if not self.next_line():
                    if words:
                        self.fail(start, f"the file ends inside the statement '{' '.join(words[:4])} ...' "
                                         "(truncated file)")
                    return None, self.number
                continue
            if start is None:
                start = self.number
            if not words and self.buffer[self.position] in ("END", "PROPERTYDEFINITIONS"):
                words.append(self.buffer[self.position])
                self.position += 1
                if words[0] == "PROPERTYDEFINITIONS":
                    return words, start
                while self.position >= len(self.buffer):
                    if not self.next_line():
                        self.fail(start, "the file ends after END")
                words.append(self.buffer[self.position])
                self.position += 1
                return words, start
            try:
                end = self.buffer.index(";", self.position)
            except ValueError:
                self.marks.append((len(words), self.number))
                words.extend(self.buffer[self.position:])
                self.position = len(self.buffer)
                continue
            self.marks.append((len(words), self.number))
            words.extend(self.buffer[self.position:end])
            self.position = end + 1
            return words, start

    def skip_section(self, name, start):
        rest = self.buffer[self.position:]
        for index in range(len(rest) - 1):
            if rest[index] == "END" and rest[index + 1] == name:
                self.position += index + 2
                return
        for line in self.file:
            self.number += 1
            if "END" in line:
                tokens = line.split()
                if tokens[:2] == ["END", name]:
                    self.buffer = tokens
                    self.position = 2
                    return
        self.fail(start, f"section {name} is not closed by END {name} (truncated file)")


# Geometry tokens
def integer(words, index, reader, line):
    try:
        return str(int(words[index]))
    except (IndexError, ValueError):
        reader.fail(line, f"integer expected at '{' '.join(words[index:index + 3])}' in '{' '.join(words[:3])} ...'",
                    index)


def point(words, index, reader, line):
    """( x y ) at index, as text and the index after it."""
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        reader.fail(line, f"point expected at '{' '.join(words[index:index + 4])}' in '{' '.join(words[:3])} ...'",
                    index)
    x = integer(words, index + 1, reader, line)
    y = integer(words, index + 2, reader, line)
    return f"( {x} {y} )", index + 4


def points(words, index, reader, line):
    found = []
    while index < len(words) and words[index] == "(":
        text, index = point(words, index, reader, line)
        found.append(text)
    return found, index


def orient(words, index, reader, line):
    if index >= len(words) or words[index] not in ORIENTS:
        reader.fail(line, f"orientation expected at '{' '.join(words[index:index + 2])}' in "
                          f"'{' '.join(words[:3])} ...'", index)
    return words[index]


def option_groups(words, start, reader, line):
    """Tokens after start split at each '+', for statements whose options are kept as written."""
    groups = []
    for token in words[start:]:
        if token == "+":
            groups.append([])
        elif not groups:
            reader.fail(line, f"'+' expected before '{token}' in '{' '.join(words[:3])} ...'")
        else:
            groups[-1].append(token)
    for group in groups:
        if not group:
            reader.fail(line, f"empty option in '{' '.join(words[:3])} ...'")
    return groups


# Die
def row_record(words, reader, line):
    if len(words) < 6:
        reader.fail(line, f"short ROW statement '{' '.join(words)}'")
    name, site = words[1], words[2]
    x = integer(words, 3, reader, line)
    y = integer(words, 4, reader, line)
    text = [f"row {name} {site} {x} {y} {orient(words, 5, reader, line)}"]
    index = 6
    if words[index:index + 1] == ["DO"]:
        if words[index + 2:index + 3] != ["BY"]:
            reader.fail(line, f"DO without BY in '{' '.join(words)}'")
        text.append(f"DO {integer(words, index + 1, reader, line)} BY {integer(words, index + 3, reader, line)}")
        index += 4
        if words[index:index + 1] == ["STEP"]:
            text.append(f"STEP {integer(words, index + 1, reader, line)} {integer(words, index + 2, reader, line)}")
            index += 3
    for group in option_groups(words, index, reader, line):
        if group[0] != "PROPERTY":
            reader.fail(line, f"unknown ROW option '{group[0]}'")
        text.append("+ " + " ".join(group))
    return " ".join(text)


# Components
def component_record(words, reader, line):
    if len(words) < 3 or words[0] != "-":
        reader.fail(line, f"component expected, found '{' '.join(words[:4])}'")
    placement = None
    options = []
    index = 3
    count = len(words)
    while index < count:
        if words[index] != "+" or index + 1 >= count:
            reader.fail(line, f"'+' expected at '{' '.join(words[index:index + 3])}' in component {words[1]}")
        key = words[index + 1]
        index += 2
        if key in PLACEMENTS:
            location, index = point(words, index, reader, line)
            text = f"+ {key} {location} {orient(words, index, reader, line)}"
            index += 1
        elif key == "UNPLACED":
            text = "+ UNPLACED"
        elif key in ("SOURCE", "EEQMASTER", "REGION", "WEIGHT", "MASKSHIFT") and index < count:
            text = f"+ {key} {words[index]}"
            index += 1
        elif key == "HALO":
            soft = words[index:index + 1] == ["SOFT"]
            index += soft
            values = " ".join(integer(words, index + offset, reader, line) for offset in range(4))
            text = f"+ HALO {'SOFT ' if soft else ''}{values}"
            index += 4
        elif key == "ROUTEHALO" and index + 3 <= count:
            text = f"+ ROUTEHALO {integer(words, index, reader, line)} {words[index + 1]} {words[index + 2]}"
            index += 3
        elif key == "PROPERTY":
            end = index
            while end < count and words[end] != "+":
                end += 1
            text = "+ PROPERTY " + " ".join(words[index:end])
            index = end
        else:
            reader.fail(line, f"unknown component option '{key}' in component {words[1]}")
        if key in PLACEMENTS or key == "UNPLACED":
            if placement is not None:
                reader.fail(line, f"two placements in component {words[1]}")
            placement = text
        else:
            options.append(text)
    return " ".join([f"component {words[1]} {words[2]}", placement or "+ UNPLACED"] + sorted(options))


# Pins
PIN_VALUES = {"NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAMODEL"}


def pin_record(words, reader, line):
    if len(words) < 2 or words[0] != "-":
        reader.fail(line, f"pin expected, found '{' '.join(words[:4])}'")
    name = words[1]
    attributes = []
    ports = []
    index = 2
    count = len(words)
    while index < count:
        if words[index] != "+" or index + 1 >= count:
            reader.fail(line, f"'+' expected at '{' '.join(words[index:index + 3])}' in pin {name}")
        key = words[index + 1]
        index += 2
        if key in PIN_VALUES and index < count:
            attributes.append(f"+ {key} {words[index]}")
            index += 1
        elif key == "SPECIAL":
            attributes.append("+ SPECIAL")
        elif key.startswith("ANTENNA") and index < count:
            text = f"+ {key} {words[index]}"
            index += 1
            if words[index:index + 1] == ["LAYER"] and index + 1 < count:
                text += f" LAYER {words[index + 1]}"
                index += 2
            attributes.append(text)
        elif key == "PORT":
            ports.append({"shapes": [], "placement": None})
        elif key in ("LAYER", "POLYGON", "VIA"):
            if not ports:
                ports.append({"shapes": [], "placement": None})
            start = index
            while index < count and words[index] != "(":
                index += 1
            if index == start:
                reader.fail(line, f"{key} without a name in pin {name}")
            modifiers = words[start:index]
            corners, index = points(words, index, reader, line)
            needed = {"LAYER": 2, "POLYGON": 3, "VIA": 1}[key]
            if len(corners) < needed or (key != "POLYGON" and len(corners) != needed):
                reader.fail(line, f"{key} with {len(corners)} points in pin {name}")
            ports[-1]["shapes"].append(" ".join([f"+ {key}"] + modifiers + corners))
        elif key in PLACEMENTS:
            if not ports:
                ports.append({"shapes": [], "placement": None})
            if ports[-1]["placement"] is not None:
                reader.fail(line, f"two placements in one port of pin {name}")
            location, index = point(words, index, reader, line)
            ports[-1]["placement"] = f"+ {key} {location} {orient(words, index, reader, line)}"
            index += 1
        else:
            reader.fail(line, f"unknown pin option '{key}' in pin {name}")
    port_texts = []
    for port in ports:
        port_texts.append(" ".join(["+ PORT", port["placement"] or "+ UNPLACED"] + sorted(port["shapes"])))
    return " ".join([f"pin {name}"] + sorted(attributes) + sorted(port_texts))



# Special nets
NET_VALUES = {"USE", "SOURCE", "ORIGINAL", "PATTERN", "WEIGHT", "ESTCAP", "VOLTAGE"}


def via_definition(words, reader, line):
    if len(words) < 2 or words[0] != "-":
        reader.fail(line, f"via expected, found '{' '.join(words[:4])}'")
    groups = option_groups(words, 2, reader, line)
    layers = None
    for group in groups:
        if group[0] == "LAYERS" and len(group) == 4:
            layers = (group[1], group[3])
    text = " ".join("+ " + " ".join(group) for group in sorted(groups))
    return words[1], layers, text


def routing_point(words, index, previous, reader, line):
    """( x y [extension] ), where '*' repeats the coordinate of the previous point."""
    if words[index + 3:index + 4] == [")"]:
        extension = None
        end = index + 3
    elif words[index + 4:index + 5] == [")"]:
        extension = integer(words, index + 3, reader, line)
        end = index + 4
    else:
        reader.fail(line, f"point expected at '{' '.join(words[index:index + 5])}' in net {words[1]}", index)
    coordinates = []
    for offset in (1, 2):
        if words[index + offset] == "*":
            if previous is None:
                reader.fail(line, f"'*' in the first point of a wire in net {words[1]}", index)
            coordinates.append(previous[offset - 1])
        else:
            coordinates.append(int(integer(words, index + offset, reader, line)))
    return (coordinates[0], coordinates[1], extension), end + 1


def point_text(location):
    x, y, extension = location
    return f"( {x} {y} )" if extension is None else f"( {x} {y} {extension} )"


def wire_records(words, index, head, vias, used, records, reader, line):
    """One wire of a special net from its layer name on, as one record per segment and per via."""
    count = len(words)
    if index + 2 > count:
        reader.fail(line, f"wire without layer and width in net {words[1]}", index)
    layer = words[index]
    width = integer(words, index + 1, reader, line)
    index += 2
    modifiers = ""
    while index + 2 < count and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE"):
        modifiers += f" + {words[index + 1]} {words[index + 2]}"
        index += 3
    previous = None
    mask = ""
    made = 0
    while index < count and words[index] not in ("NEW", "+"):
        token = words[index]
        if token == "MASK" and index + 1 < count:
            mask = f" MASK {words[index + 1]}"
            index += 2
        elif token == "(":
            location, index = routing_point(words, index, previous, reader, line)
            if previous is not None:
                ends = sorted((previous, location), key=lambda end: (end[0], end[1], end[2] or ""))
                records.append(f"{head} {layer} {width}{modifiers} {point_text(ends[0])} {point_text(ends[1])}"
                               f"{mask}")
                made += 1
            previous = location
            mask = ""
        else:
            if token in (")", "*", ";") or token.lstrip("-").isdigit():
                reader.fail(line, f"'{token}' where a point or via is expected in net {words[1]}", index)
            if previous is None:
                reader.fail(line, f"via {token} before the first point of a wire in net {words[1]}", index)
            index += 1
            text = f"{head} {layer} {width}{modifiers} {point_text(previous[:2] + (None,))}{mask} {token}"
            if index < count and words[index] in ORIENTS:
                text += f" {words[index]}"
                index += 1
            if words[index:index + 1] == ["DO"]:
                if words[index + 2:index + 3] != ["BY"] or words[index + 4:index + 5] != ["STEP"]:
                    reader.fail(line, f"via array of {token} without BY and STEP in net {words[1]}", index)
                values = [integer(words, index + offset, reader, line) for offset in (1, 3, 5, 6)]
                text += f" DO {values[0]} BY {values[1]} STEP {values[2]} {values[3]}"
                index += 7
            records.append(text)
            used.add(token)
            made += 1
            mask = ""
            # The wire goes on in the via's other metal; a via without LAYERS in the DEF keeps its name.
            layers = vias.get(token, (None, None))[0]
            if layers and layer in layers:
                layer = layers[1] if layer == layers[0] else layers[0]
            else:
                layer = f"{layer}~{token}"
    if previous is None:
        reader.fail(line, f"wire on {layer} without points in net {words[1]}", index)
    if made == 0:
        records.append(f"{head} {layer} {width}{modifiers} {point_text(previous)} {point_text(previous)}{mask}")
    return index


def special_net_records(words, vias, used, reader, line):
    if len(words) < 2 or words[0] != "-":
        reader.fail(line, f"special net expected, found '{' '.join(words[:4])}'")
    name = words[1]
    key = f"net {name}"
    count = len(words)
    connections = []
    index = 2
    while index < count and words[index] == "(":
        try:
            end = words.index(")", index)
        except ValueError:
            reader.fail(line, f"connection not closed in net {name}")
        if end - index < 3:
            reader.fail(line, f"short connection '{' '.join(words[index:end + 1])}' in net {name}")
        connections.append(" ".join(words[index:end + 1]))
        index = end + 1
    attributes = []
    records = []
    while index < count:
        if words[index] != "+" or index + 1 >= count:
            reader.fail(line, f"'+' expected at '{' '.join(words[index:index + 3])}' in net {name}", index)
        option = words[index + 1]
        index += 2
        if option in WIRE_STATUS:
            status = option
            if option == "SHIELD" and index < count:
                status = f"SHIELD {words[index]}"
                index += 1
            index = wire_records(words, index, f"{key} + {status}", vias, used, records, reader, line)
            while index < count and words[index] == "NEW":
                index = wire_records(words, index + 1, f"{key} + {status}", vias, used, records, reader, line)
        elif option in ("RECT", "POLYGON") and index < count:
            layer = words[index]
            index += 1
            mask = ""
            if words[index:index + 2] == ["+", "MASK"]:
                mask = f" + MASK {words[index + 2]}"
                index += 3
            corners, index = points(words, index, reader, line)
            if len(corners) < 2 or (option == "RECT" and len(corners) != 2):
                reader.fail(line, f"{option} on {layer} with {len(corners)} points in net {name}", index - 1)
            records.append(f"{key} + {option} {layer}{mask} {' '.join(corners)}")
        elif option == "VIA" and index < count:
            via = words[index]
            index += 1
            mask = ""
            if words[index:index + 2] == ["+", "MASK"]:
                mask = f" + MASK {words[index + 2]}"
                index += 3
            via_orient = orient(words, index, reader, line)
            corners, index = points(words, index + 1, reader, line)
            if not corners:
                reader.fail(line, f"VIA {via} without points in net {name}", index)
            for corner in corners:
                records.append(f"{key} + VIA {via}{mask} {via_orient} {corner}")
            used.add(via)
        elif option in NET_VALUES and index < count:
            attributes.append(f"+ {option} {words[index]}")
            index += 1
        elif option == "FIXEDBUMP":
            attributes.append("+ FIXEDBUMP")
        elif option == "PROPERTY":
            end = index
            while end < count and words[end] != "+":
                end += 1
            attributes.append("+ PROPERTY " + " ".join(words[index:end]))
            index = end
        else:
            reader.fail(line, f"unknown special net option '{option}' in net {name}", index - 1)
    records.append(" ".join([key] + sorted(connections) + sorted(attributes)))
    return records


# Whole file
class Base:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.records = {}


def read_base(path, sections):
    try:
        reader = Reader(path)
    except OSError as error:
        raise ParseError(f"FAIL {path} cannot be read ({error.strerror})")
    wanted = set().union(*(SECTION_READS[section] for section in sections))
    base = Base(path)
    die = []
    diearea = None
    seen = set()
    vias = {}
    used_vias = set()
    special = []

    def section_statements(name, count, start):
        found = 0
        while True:
            words, line = reader.statement()
            if words is None:
                reader.fail(start, f"section {name} is not closed by END {name} (truncated file)")
            if words[0] == "END":
                if words[1] != name:
                    reader.fail(line, f"END {words[1]} inside section {name}")
                break
            found += 1
            yield words, line
        if found != count:
            reader.fail(start, f"section {name} holds {found} statements, its header gives {count}")

    while True:
        words, line = reader.statement()
        if words is None:
            raise ParseError(f"FAIL {path}: cannot parse, the file ends without END DESIGN (truncated file)")
        keyword = words[0]
        if keyword == "END":
            if words[1] != "DESIGN":
                reader.fail(line, f"END {words[1]} outside its section")
            trailing, trailing_line = reader.statement()
            if trailing is not None:
                reader.fail(trailing_line, f"statement '{' '.join(trailing[:3])}' after END DESIGN")
            break
        if keyword in IGNORED_STATEMENTS:
            continue
        if keyword == "DESIGN" and len(words) == 2:
            base.design = words[1]
        elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and len(words) == 4:
            base.units = integer(words, 3, reader, line)
        elif keyword == "DIEAREA":
            corners, end = points(words, 1, reader, line)
            if diearea is not None or end != len(words) or len(corners) < 2:
                reader.fail(line, f"DIEAREA '{' '.join(words[1:])}'")
            diearea = "diearea - " + " ".join(corners)
        elif keyword == "ROW":
            die.append(row_record(words, reader, line))
        elif keyword == "PROPERTYDEFINITIONS":
            reader.skip_section(keyword, line)
        elif keyword in COUNTED_SECTIONS:
            if len(words) != 2 or not words[1].isdigit():
                reader.fail(line, f"section header '{' '.join(words)}'")
            if keyword in seen:
                reader.fail(line, f"second {keyword} section")
            seen.add(keyword)
            count = int(words[1])
            if keyword not in wanted:
                reader.skip_section(keyword, line)
            elif keyword == "COMPONENTS":
                base.records["components"] = [component_record(statement, reader, number)
                                              for statement, number in section_statements(keyword, count, line)]
            elif keyword == "PINS":
                base.records["pins"] = [pin_record(statement, reader, number)
                                        for statement, number in section_statements(keyword, count, line)]
            elif keyword == "VIAS":
                for statement, number in section_statements(keyword, count, line):
                    name, layers, text = via_definition(statement, reader, number)
                    if name in vias:
                        reader.fail(number, f"via {name} defined twice")
                    vias[name] = (layers, text)
            elif keyword == "SPECIALNETS":
                # A net may use a via of the VIAS section, which comes first in every DEF that we write.
                for statement, number in section_statements(keyword, count, line):
                    special.extend(special_net_records(statement, vias, used_vias, reader, number))
        else:
            reader.fail(line, f"unknown statement '{' '.join(words[:3])}'")

    if base.design is None or base.units is None:
        raise ParseError(f"FAIL {path}: cannot parse, DESIGN or UNITS statement missing")
    if "die" in sections:
        if diearea is None:
            raise ParseError(f"FAIL {path}: cannot parse, DIEAREA missing")
        base.records["die"] = [diearea] + die
    for section in ("pins", "components"):
        if section in sections and section not in base.records:
            raise ParseError(f"FAIL {path}: cannot parse, {section.upper()} section missing")
    if "specialnets" in sections:
        if "SPECIALNETS" not in seen:
            raise ParseError(f"FAIL {path}: cannot parse, SPECIALNETS section missing")
        for name in sorted(used_vias):
            definition = vias[name][1] if name in vias else "+ LEF"
            special.append(f"via {name} {definition}")
        base.records["specialnets"] = special
    return base


# Digest
def record_key(record):
    return " ".join(record.split(" ", 2)[:2])


def record_hash(record):
    return hashlib.sha256(record.encode()).hexdigest()[:HASH_LENGTH]


def section_hash(records):
    digest = hashlib.sha256()
    for record in sorted(records):
        digest.update(record.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def record_list(base):
    lines = []
    for section in SECTIONS:
        entries = sorted((record_key(record), record_hash(record)) for record in base.records[section])
        lines.extend(f"{section} {key} {value}\n" for key, value in entries)
    return "".join(lines).encode()


def write_digest(arguments):
    base = read_base(arguments.def_file, SECTIONS)
    lines = [f"# generated by scripts/def_base.py from {arguments.source}",
             f"design {base.design}", f"units {base.units}"]
    if arguments.records:
        listing = record_list(base)
        lines.append(f"records {hashlib.sha256(listing).hexdigest()}")
        Path(arguments.records).write_bytes(lzma.compress(listing, preset=9 | lzma.PRESET_EXTREME))
    for section in SECTIONS:
        records = base.records[section]
        lines.append(f"section {section} {len(records)} {section_hash(records)}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{section} {len(base.records[section])}" for section in SECTIONS)
    print(f"wrote {arguments.out} from {arguments.def_file}: {counts} records")
    return 0


def read_digest(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ParseError(f"FAIL {path} cannot be read ({error.strerror})")
    digest = {"design": None, "units": None, "records": None, "sections": {}}
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("design", "units", "records") and len(words) == 2:
            digest[words[0]] = words[1]
        elif words[0] == "section" and len(words) == 4 and words[1] in SECTIONS and words[2].isdigit():
            digest["sections"][words[1]] = (int(words[2]), words[3])
        else:
            raise ParseError(f"FAIL {path}:{number}: cannot parse digest line '{line}'")
    if digest["design"] is None or digest["units"] is None:
        raise ParseError(f"FAIL {path}: cannot parse, design or units line missing")
    return digest


def read_record_list(path, expected):
    try:
        listing = lzma.decompress(Path(path).read_bytes())
    except (OSError, lzma.LZMAError) as error:
        raise ParseError(f"FAIL {path} cannot be read ({error})")
    if expected is None or hashlib.sha256(listing).hexdigest() != expected:
        raise ParseError(f"FAIL {path} is not the record list of the digest (its hash differs)")
    entries = defaultdict(lambda: defaultdict(Counter))
    for number, line in enumerate(listing.decode().splitlines(), 1):
        words = line.split(" ")
        if len(words) != 4 or words[0] not in SECTIONS:
            raise ParseError(f"FAIL {path}:{number}: cannot parse record line '{line}'")
        entries[words[0]][f"{words[1]} {words[2]}"][words[3]] += 1
    return entries


def differing_keys(expected, records):
    """Keys whose records differ, each with the count of expected records missing and the records added."""
    found = defaultdict(list)
    for record in records:
        found[record_key(record)].append(record)
    differences = []
    for key in sorted(set(expected) | set(found)):
        present = Counter()
        by_hash = defaultdict(list)
        for record in found.get(key, ()):
            value = record_hash(record)
            present[value] += 1
            by_hash[value].append(record)
        wanted = expected.get(key, Counter())
        if present == wanted:
            continue
        added = []
        for value, excess in (present - wanted).items():
            added.extend(by_hash[value][:excess])
        differences.append((key, sum((wanted - present).values()), sorted(added)))
    return differences


def describe(key, missing, added):
    if missing and added:
        return f"{key} differs from the digest, the DEF has '{added[0]}'"
    if added:
        return f"{key} is not in the digest, the DEF has '{added[0]}'"
    return f"{key} of the digest is missing from the DEF ({missing} record{'s' if missing > 1 else ''})"


def check_digest(arguments):
    sections = arguments.sections or list(SECTIONS)
    digest = read_digest(arguments.digest)
    for section in sections:
        if section not in digest["sections"]:
            raise ParseError(f"FAIL {arguments.digest}: cannot parse, section {section} missing")
    entries = read_record_list(arguments.records, digest["records"]) if arguments.records else None
    base = read_base(arguments.def_file, sections)
    failed = []
    if (base.design, base.units) == (digest["design"], digest["units"]):
        print(f"PASS design {base.design}, units {base.units}")
    else:
        print(f"FAIL design {base.design}, units {base.units}, the digest has design {digest['design']}, "
              f"units {digest['units']}")
        failed.append("design")
    for section in sections:
        records = base.records[section]
        count, expected = digest["sections"][section]
        if len(records) == count and section_hash(records) == expected:
            print(f"PASS {section}: {count} records, equal to the digest")
            continue
        failed.append(section)
        print(f"FAIL {section}: differs from the digest ({len(records)} records, the digest {count})")
        if entries is None:
            print(f"FAIL {section}: no record list given, so no record is named")
            continue
        differences = differing_keys(entries[section], records)
        if not differences:
            print(f"FAIL {section}: every record matches the record list, so no record is named")
            continue
        names = f"{len(differences)} names differ" if len(differences) > 1 else "1 name differs"
        print(f"FAIL {section}: {names}, first: {describe(*differences[0])}")
    if failed:
        print(f"FAIL base of {arguments.def_file} differs from {arguments.digest} in {', '.join(failed)}")
        return 1
    print(f"PASS base of {arguments.def_file} equals {arguments.digest} ({', '.join(sections)})")
    return 0


# Special nets of two DEFs
def compare_special(arguments):
    reference = read_base(arguments.against, ["specialnets"])
    current = read_base(arguments.def_file, ["specialnets"])
    grouped = []
    for base in (reference, current):
        groups = defaultdict(Counter)
        for record in base.records["specialnets"]:
            groups[record_key(record)][record] += 1
        grouped.append(groups)
    keys = sorted(set(grouped[0]) | set(grouped[1]))
    nets = [key for key in keys if key.startswith("net ")]
    differing = 0
    for key in keys:
        before = grouped[0].get(key, Counter())
        after = grouped[1].get(key, Counter())
        if before == after:
            continue
        differing += 1
        label = f"special {key}" if key.startswith("net ") else f"{key} of the special nets"
        missing = sorted((before - after).elements())
        added = sorted((after - before).elements())
        print(f"FAIL {label}: {len(missing)} of {sum(before.values())} records missing, {len(added)} added")
        if missing:
            print(f"FAIL {label}: first missing '{missing[0]}'")
        if added:
            print(f"FAIL {label}: first added '{added[0]}'")
    records = sum(sum(group.values()) for group in grouped[1].values())
    if differing:
        print(f"FAIL special nets of {arguments.def_file} differ from {arguments.against} in {differing} of "
              f"{len(keys)} nets and vias")
        return 1
    print(f"PASS special nets of {arguments.def_file} equal {arguments.against}: {len(nets)} nets, "
          f"{records} records")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the digest of a DEF")
    write.add_argument("--def", dest="def_file", required=True)
    write.add_argument("--out", required=True)
    write.add_argument("--records", help="record list to write beside the digest (xz)")
    write.add_argument("--source", required=True, help="origin named in the digest's first line")
    check = commands.add_parser("check", help="check a DEF against a digest")
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--digest", required=True)
    check.add_argument("--records", help="record list of the digest, to name the first differing record")
    check.add_argument("--sections", nargs="+", choices=SECTIONS)
    special = commands.add_parser("special", help="compare the special nets of two DEFs")
    special.add_argument("--def", dest="def_file", required=True)
    special.add_argument("--against", required=True)
    arguments = parser.parse_args()
    started = time.monotonic()
    try:
        command = {"write": write_digest, "check": check_digest, "special": compare_special}[arguments.command]
        status = command(arguments)
    except ParseError as error:
        print(error)
        status = 2
    print(f"def_base {arguments.command}: {time.monotonic() - started:.1f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
