#!/usr/bin/env python3
"""Clock nets of a routed DEF against the non-default rule of the clock tree."""

import argparse
import math
import sys
from collections import defaultdict
from pathlib import Path

# Longest off-rule run allowed on a rule net. The frozen layout leaves the
# rule for up to 5.96 um on the way into a pin (clkbuf_6_2_0_clk_core) and
# for 1.94 um at most elsewhere, apart from two clk_reg nets that are faults.
PIN_ACCESS_TOLERANCE = 6.0

NET_RULE = object()
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_TYPES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PATH_ENDS = {"NEW", "+", None}
VALUE_OPTIONS = {"SOURCE", "WEIGHT", "XTALK", "ESTCAP", "PATTERN", "ORIGINAL", "FREQUENCY", "SHIELDNET"}


class CheckError(Exception):
    pass


def segment_length(start, end):
    dx = end[0] - start[0]
    dy = end[1] - start[1]
    return abs(dx) + abs(dy) if dx == 0 or dy == 0 else math.hypot(dx, dy)


class Net:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.use = "SIGNAL"
        self.rule = None
        self.routed = defaultdict(float)
        self.off_rule = defaultdict(float)
        self.segments = []
        self.vias = []
        self.shapes = None

    def routed_length(self):
        return sum(self.routed.values())

    def off_rule_length(self):
        return sum(self.off_rule.values())


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.rules = set()
        self.via_layers = {}
        self.nets = {}

    def clock_nets(self):
        return {name: net for name, net in self.nets.items() if net.use == "CLOCK"}


# LEF: routing layers, via layers and rule names
def read_lef(path, routing_layers, via_layers, rules):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"FAIL {path} cannot be read ({error.strerror})")
    block = None
    for line in lines:
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if block is None:
            if words[0] in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "MACRO", "SITE") and len(words) > 1:
                block = (words[0], words[1])
                if words[0] == "VIA":
                    via_layers[words[1]] = []
                elif words[0] == "NONDEFAULTRULE":
                    rules.add(words[1])
            elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = (words[0], words[0])
            continue
        kind, name = block
        if words[:2] == ["END", name]:
            block = None
        elif kind == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
            routing_layers.add(name)
        elif kind == "VIA" and words[0] == "LAYER" and len(words) > 1:
            via_layers[name].append(words[1])
    if not routing_layers:
        raise CheckError(f"FAIL {path} defines no routing layer")


# DEF
def def_statements(path, lines, first, last):
    """Statements of a section as lists of (token, line number)."""
    statement = []
    for number in range(first, last):
        line = lines[number]
        if line.lstrip().startswith("#"):
            continue
        for token in line.split():
            if token == ";":
                yield statement
                statement = []
            elif token.endswith(";"):
                raise CheckError(f"FAIL {path}:{number + 1}: cannot parse, ';' joined to '{token[:-1]}': "
                                 f"{line.strip()}")
            else:
                statement.append((token, number + 1))
    if statement:
        raise CheckError(f"FAIL {path}:{statement[0][1]}: cannot parse, statement not closed by ';': "
                         f"{lines[statement[0][1] - 1].strip()}")


def find_section(lines, name):
    header = None
    for number, line in enumerate(lines):
        words = line.split()
        if header is None and len(words) == 3 and words[0] == name and words[2] == ";":
            header = number
        elif header is not None and words == ["END", name]:
            return header, number
    return header, None


class NetParser:
    def __init__(self, layout, lines, routing_layers):
        self.layout = layout
        self.lines = lines
        self.routing_layers = routing_layers
        self.taper_rules = set()

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1]
        raise CheckError(f"FAIL {self.layout.path}:{line}: cannot parse, {message}: {self.lines[line - 1].strip()}")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][0]
        return None

    def take(self, what):
        if self.position >= len(self.tokens):
            self.fail(f"{what} missing before ';'")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def expect(self, token):
        found = self.take(f"'{token}'")
        if found != token:
            self.position -= 1
            self.fail(f"'{token}' expected, '{found}' found")

    def integer(self, what, star=False):
        token = self.take(what)
        if star and token == "*":
            return None
        try:
            return int(token)
        except ValueError:
            self.position -= 1
            self.fail(f"{what} '{token}' is not an integer")

    def parse(self, tokens):
        self.tokens = tokens
        self.position = 0
        self.expect("-")
        name = self.take("net name")
        if name == "MUSTJOIN":
            self.fail("MUSTJOIN nets are not supported")
        net = Net(name, tokens[0][1])
        self.net = net
        self.previous = None

        # Connections
        while self.peek() == "(":
            self.take("(")
            self.take("component")
            self.take("pin")
            if self.peek() == "+":
                self.take("+")
                self.expect("SYNTHESIZED")
            self.expect(")")

        # Options and wiring
        while self.position < len(tokens):
            self.expect("+")
            keyword = self.take("net option")
            if keyword in WIRE_TYPES:
                self.path()
                while self.peek() == "NEW":
                    self.take("NEW")
                    self.path()
            elif keyword == "USE":
                net.use = self.take("use")
            elif keyword == "NONDEFAULTRULE":
                net.rule = self.take("rule name")
            elif keyword in VALUE_OPTIONS:
                self.take(keyword.lower())
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while self.peek() not in PATH_ENDS:
                    self.take("property name")
                    self.take("property value")
            else:
                self.position -= 1
                self.fail(f"net option '{keyword}' is not supported")
        self.measure(net)
        return net

    def point(self):
        self.expect("(")
        line = self.tokens[self.position - 1][1]
        x = self.integer("x", star=True)
        y = self.integer("y", star=True)
        if self.peek() != ")":
            extension = self.peek()
            if extension is None or not extension.lstrip("-").isdigit():
                self.fail("point not closed by ')'", line)
            self.take("extension")
        if self.peek() != ")":
            self.fail("point not closed by ')'", line)
        self.take(")")
        if (x is None or y is None) and self.previous is None:
            self.fail("'*' with no point before it")
        if x is None:
            x = self.previous[0]
        if y is None:
            y = self.previous[1]
        self.previous = (x, y)
        return self.previous

    def via(self, name, line, layer, at, more):
        layers = self.layout.via_layers.get(name)
        if self.routing_layers:
            if layers is None:
                self.fail(f"via '{name}' is defined in neither the DEF nor the LEF", line)
            layers = [item for item in layers if item in self.routing_layers]
        self.net.vias.append((layer, at, name))
        if layers is not None and layer not in layers:
            self.fail(f"via '{name}' does not reach layer {layer}", line)
        if not more:
            return layer
        if layers is None or len(layers) != 2:
            self.fail(f"the path goes on after via '{name}', whose layers are unknown (give --lef)", line)
        return layers[1] if layers[0] == layer else layers[0]

    def path(self):
        net = self.net
        layer = self.take("layer")
        if layer in ("TAPER", "TAPERRULE", "(", "NEW", "+"):
            self.position -= 1
            self.fail("layer name missing")
        if self.routing_layers and layer not in self.routing_layers:
            self.position -= 1
            self.fail(f"'{layer}' is not a routing layer of the LEF")
        rule = NET_RULE
        while self.peek() in ("TAPER", "TAPERRULE", "STYLE"):
            keyword = self.take("taper or style")
            if keyword == "TAPER":
                rule = None
            # A TAPERRULE wire follows the rule that it names, which is off
            # the net's own rule unless it names that rule.
            elif keyword == "TAPERRULE":
                rule = self.take("taper rule")
                self.taper_rules.add(rule)
            else:
                self.integer("style")
        at = self.point()
        while self.peek() not in PATH_ENDS:
            token = self.peek()
            if token == "MASK":
                self.take("MASK")
                mask = self.take("mask number")
                if not mask.isdigit():
                    self.position -= 1
                    self.fail(f"mask '{mask}' is not a number")
                token = self.peek()
                if token in PATH_ENDS:
                    self.fail("nothing after MASK")
            if token == "(":
                start = at
                at = self.point()
                self.segment(layer, start, at, rule)
            # No wire leads to a virtual point, but the path goes on from it.
            elif token == "VIRTUAL":
                self.take("VIRTUAL")
                at = self.point()
            elif token == "RECT":
                self.take("RECT")
                self.expect("(")
                for offset in range(4):
                    self.integer("rectangle offset")
                self.expect(")")
            elif token in ("TAPER", "TAPERRULE", "STYLE", "NEW"):
                self.fail(f"'{token}' out of place")
            else:
                name = self.take("via")
                line = self.tokens[self.position - 1][1]
                if self.peek() in ORIENTS:
                    self.take("orientation")
                if self.peek() == "DO":
                    self.fail("via arrays are not allowed in NETS")
                layer = self.via(name, line, layer, at, self.peek() not in PATH_ENDS)

    def segment(self, layer, start, end, rule):
        self.net.segments.append((layer, start, end, rule))

    def measure(self, net):
        """Lengths by layer, once the whole statement has given the net's rule."""
        segments = []
        for layer, start, end, rule in net.segments:
            length = segment_length(start, end) / self.layout.units
            if rule is NET_RULE:
                rule = net.rule
            off_rule = net.rule is not None and rule != net.rule
            net.routed[layer] += length
            if off_rule:
                net.off_rule[layer] += length
            segments.append((layer, start, end, off_rule))
        net.segments = segments if net.use == "CLOCK" else []
        if net.use == "CLOCK":
            net.shapes = hash((tuple(sorted(segments)), tuple(sorted(net.vias))))
        else:
            net.vias = []


def read_def(path, lef_paths):
    layout = Layout(path)
    routing_layers = set()
    for lef in lef_paths:
        read_lef(lef, routing_layers, layout.via_layers, layout.rules)
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"FAIL {path} cannot be read ({error.strerror})")

    # Units
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            if len(words) != 5 or words[4] != ";" or not words[3].isdigit() or int(words[3]) == 0:
                raise CheckError(f"FAIL {path}:{number}: cannot parse units: {line.strip()}")
            layout.units = int(words[3])
            break
    if layout.units is None:
        raise CheckError(f"FAIL {path} has no UNITS DISTANCE MICRONS")

    # Rules and vias
    for section in ("NONDEFAULTRULES", "VIAS"):
        first, last = find_section(lines, section)
        if first is not None and last is None:
            raise CheckError(f"FAIL {path}:{first + 1}: {section} section has no END {section}")
    first, last = find_section(lines, "NONDEFAULTRULES")
    if first is not None:
        for statement in def_statements(path, lines, first + 1, last):
            if statement and statement[0][0] == "-" and len(statement) > 1:
                layout.rules.add(statement[1][0])
    first, last = find_section(lines, "VIAS")
    if first is not None:
        for statement in def_statements(path, lines, first + 1, last):
            words = [token for token, number in statement]
            if len(words) < 2 or words[0] != "-":
                continue
            layers = []
            for index, word in enumerate(words[:-1]):
                if word == "+" and words[index + 1] == "LAYERS" and index + 4 < len(words):
                    layers = [words[index + 2], words[index + 4]]
                elif word == "+" and words[index + 1] == "RECT" and index + 2 < len(words):
                    layers.append(words[index + 2])
            if routing_layers:
                layers = [layer for layer in layers if layer in routing_layers]
            layout.via_layers[words[1]] = list(dict.fromkeys(layers))

    # Nets
    first, last = find_section(lines, "NETS")
    if first is None:
        raise CheckError(f"FAIL {path} has no NETS section")
    if last is None:
        raise CheckError(f"FAIL {path}:{first + 1}: NETS section has no END NETS")
    declared = lines[first].split()[1]
    parser = NetParser(layout, lines, routing_layers)
    for statement in def_statements(path, lines, first + 1, last):
        if not statement:
            raise CheckError(f"FAIL {path}: empty statement in NETS")
        net = parser.parse(statement)
        if net.name in layout.nets:
            raise CheckError(f"FAIL {path}:{net.line}: net {net.name} appears twice")
        layout.nets[net.name] = net
    if str(len(layout.nets)) != declared:
        raise CheckError(f"FAIL {path}:{first + 1}: NETS declares {declared} nets, {len(layout.nets)} found")
    for net in layout.nets.values():
        if net.rule is not None and net.rule not in layout.rules:
            raise CheckError(f"FAIL {path}:{net.line}: net {net.name} names rule {net.rule}, "
                             "which neither the DEF nor the LEF defines")
    unknown = sorted(parser.taper_rules - layout.rules)
    if unknown:
        raise CheckError(f"FAIL {path}: TAPERRULE {unknown[0]} is defined in neither the DEF nor the LEF")
    if not layout.clock_nets():
        raise CheckError(f"FAIL {path} has no clock net")
    return layout


# Off-rule runs
def on_segment(point, segment):
    (x1, y1), (x2, y2) = segment
    if (x2 - x1) * (point[1] - y1) != (y2 - y1) * (point[0] - x1):
        return False
    return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def off_rule_runs(net, units):
    """Connected pieces of off-rule wire, joined on one layer where they touch and across
    layers at the net's vias, longest first."""
    pieces = [(layer, (start, end)) for layer, start, end, off_rule in net.segments if off_rule]
    via_points = {at for layer, at, name in net.vias}
    parent = list(range(len(pieces)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first, (layer_a, ends_a) in enumerate(pieces):
        for second in range(first + 1, len(pieces)):
            layer_b, ends_b = pieces[second]
            if layer_a == layer_b:
                touching = any(on_segment(point, ends_b) for point in ends_a) or \
                    any(on_segment(point, ends_a) for point in ends_b)
            else:
                touching = any(on_segment(point, ends_a) and on_segment(point, ends_b) for point in via_points)
            if touching:
                parent[root(first)] = root(second)

    runs = {}
    for index, (layer, ends) in enumerate(pieces):
        run = runs.setdefault(root(index), {"length": 0.0, "layers": defaultdict(float), "at": ends[0]})
        length = segment_length(*ends) / units
        run["length"] += length
        run["layers"][layer] += length
    return sorted(runs.values(), key=lambda run: -run["length"])


# Reports
def by_layer(lengths):
    return ", ".join(f"{layer} {length:.2f}" for layer, length in sorted(lengths.items()) if length > 0) or "-"


def rule_counts(nets):
    counts = defaultdict(int)
    for net in nets.values():
        if net.rule is not None:
            counts[net.rule] += 1
    return ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items())) or "none"


def summary(layout):
    clocks = layout.clock_nets()
    with_rule = sum(1 for net in clocks.values() if net.rule is not None)
    return (f"{layout.path}: {len(clocks)} clock nets, {with_rule} with a non-default rule "
            f"({rule_counts(clocks)})")


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).ljust(width) if column in (0, 1, len(row) - 1) else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def single_report(layout):
    clocks = layout.clock_nets()
    ruled = sorted((net for net in clocks.values() if net.rule is not None), key=lambda net: net.name)
    plain = sorted((net for net in clocks.values() if net.rule is None), key=lambda net: net.name)
    off_rule = defaultdict(float)
    for net in ruled:
        for layer, length in net.off_rule.items():
            off_rule[layer] += length
    lines = [summary(layout),
             f"off-rule wire on the rule nets: {sum(off_rule.values()):.2f} um ({by_layer(off_rule)})", ""]
    rows = [[net.name, net.rule, f"{net.routed_length():.2f}", f"{net.off_rule_length():.2f}", by_layer(net.off_rule)]
            for net in ruled]
    rows += [[net.name, "none", f"{net.routed_length():.2f}", "-", "-"] for net in plain]
    lines += table(["net", "rule", "routed um", "off-rule um", "off-rule by layer um"], rows)
    return lines


def compare_report(before, after):
    old_clocks = before.clock_nets()
    new_clocks = after.clock_nets()
    common = sorted(set(old_clocks) & set(new_clocks))
    lines = ["before " + summary(before), "after  " + summary(after), f"clock nets in both: {len(common)}", ""]
    rows = []
    for name in common:
        old = old_clocks[name]
        new = new_clocks[name]
        if old.rule is not None and new.rule != old.rule:
            change = f"{old.rule} -> {new.rule or 'none'}"
            rows.append([name, change, f"{old.off_rule_length():.2f}", f"{new.routed_length():.2f}",
                         f"{old.routed_length():.2f}", f"{new.routed_length():.2f}", by_layer(new.routed)])
        elif new.rule is not None and new.off_rule_length() > old.off_rule_length() + 0.5 / after.units:
            rows.append([name, new.rule, f"{old.off_rule_length():.2f}", f"{new.off_rule_length():.2f}",
                         f"{old.routed_length():.2f}", f"{new.routed_length():.2f}", by_layer(new.off_rule)])
    rerouted = [name for name in common if old_clocks[name].shapes != new_clocks[name].shapes]
    rerouted_with_rule = [name for name in rerouted if old_clocks[name].rule is not None]
    lines.append(f"clock nets rerouted: {len(rerouted)}, {len(rerouted_with_rule)} of them with a rule before")
    lines.append(f"clock nets that left the rule: {len(rows)}")
    if rows:
        lines.append("")
        lines += table(["net", "rule", "off-rule before um", "off-rule after um", "routed before um",
                        "routed after um", "off-rule after by layer um"], rows)
    return lines


# Requirement
def rule_failures(layout, required, tolerance):
    failures = []
    clocks = layout.clock_nets()
    for name in sorted(clocks):
        net = clocks[name]
        if net.rule is None:
            if name in required:
                before = f", {required[name]} before" if required[name] else ""
                failures.append(f"FAIL {name} has no non-default rule{before}, {net.routed_length():.2f} um routed")
            continue
        for run in off_rule_runs(net, layout.units):
            if run["length"] > tolerance:
                x, y = (value / layout.units for value in run["at"])
                failures.append(f"FAIL {name} off-rule wire of {run['length']:.2f} um ({by_layer(run['layers'])}) "
                                f"from ({x:.2f}, {y:.2f}), over the {tolerance:.2f} um tolerance")
    return failures


def rerouted_failures(before, after, allowed):
    failures = [f"FAIL {name} is not a clock net of the layout" for name in allowed
                if name not in after.clock_nets()]
    old_clocks = before.clock_nets()
    new_clocks = after.clock_nets()
    for name in sorted(set(old_clocks) & set(new_clocks)):
        if name in allowed or old_clocks[name].rule is None:
            continue
        if old_clocks[name].shapes != new_clocks[name].shapes:
            failures.append(f"FAIL {name} has the rule and its wires changed")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--compare", metavar="BEFORE.def", help="earlier DEF of the same design")
    parser.add_argument("--require-rule", action="store_true",
                        help="fail on a clock net without a rule (with --compare, one that had a rule before) "
                             "and on an off-rule run longer than the tolerance")
    parser.add_argument("--tolerance", type=float, default=PIN_ACCESS_TOLERANCE,
                        help="longest off-rule run allowed, um (default %(default)s)")
    parser.add_argument("--allow-rerouted", metavar="NET", action="append", default=[],
                        help="with --compare and --require-rule, a rule net whose wires may change; "
                             "any other rule net with changed wires fails")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for via layers")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    try:
        after = read_def(args.def_path, args.lef)
        before = read_def(args.compare, args.lef) if args.compare else None
    except CheckError as error:
        print(error)
        return 2

    if before is None:
        lines = single_report(after)
        required = {name: None for name in after.clock_nets()}
    else:
        lines = compare_report(before, after)
        common = set(before.clock_nets()) & set(after.clock_nets())
        required = {name: before.nets[name].rule for name in common if before.nets[name].rule is not None}

    failures = rule_failures(after, required, args.tolerance) if args.require_rule else []
    if before is not None and args.require_rule and args.allow_rerouted:
        failures += rerouted_failures(before, after, args.allow_rerouted)
    if failures:
        lines += [""] + failures
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
        print(lines[0] if before is None else "\n".join(lines[:2]))
        for line in failures:
            print(line)
    else:
        sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
