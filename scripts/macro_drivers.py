#!/usr/bin/env python3
"""Checks that a flop without asynchronous reset or set drives every memory input."""

import argparse
import functools
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# Liberty
# Only what the check needs is kept: cell and pin attributes, bus widths,
# and the flop and latch groups with their clear and preset.
def read_liberty(path, cells):
    types = {}
    own_cells = {}
    stack = []
    current_cell = None
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            kind = opened.group(1)
            names = [part.strip().strip('"') for part in opened.group(2).split(",")]
            group = {"kind": kind, "name": names[0], "names": names, "attributes": {}}
            name = names[0]
            if kind == "cell":
                current_cell = {"pins": {}, "sequential": [], "attributes": group["attributes"]}
                own_cells[name] = current_cell
            elif kind in ("pin", "bus") and current_cell is not None and stack[-1]["kind"] == "cell":
                current_cell["pins"][name] = group
            elif kind in ("ff", "latch", "ff_bank", "latch_bank") and current_cell is not None:
                current_cell["sequential"].append(group)
            elif kind == "type":
                types[name] = group
            stack.append(group)
        else:
            attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;", line)
            if attribute and stack:
                stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip().strip('"')
        for _ in range(line.count("}")):
            if not stack:
                raise CheckError(f"{path}:{number}: unbalanced braces")
            closed = stack.pop()
            if closed["kind"] == "cell":
                current_cell = None
    if stack:
        raise CheckError(f"{path}: {len(stack)} groups left open")

    # Bus widths from this file's own types
    for cell in own_cells.values():
        for pin in cell["pins"].values():
            pin["width"] = 1
            if pin["kind"] == "bus":
                bus_type = types.get(pin["attributes"].get("bus_type"))
                if bus_type is None:
                    raise CheckError(f"{path}: bus {pin['name']} has no type")
                low = int(bus_type["attributes"]["bit_to"])
                high = int(bus_type["attributes"]["bit_from"])
                pin["width"] = abs(high - low) + 1
    cells.update(own_cells)


def cell_kind(cell):
    """flop, latch, tie, buffer, inverter or logic"""
    inputs = [name for name, pin in cell["pins"].items() if pin["attributes"].get("direction") == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin["attributes"].get("direction") == "output"]
    if any(group["kind"].startswith("ff") for group in cell["sequential"]):
        return "flop"
    if cell["sequential"]:
        return "latch"
    if not inputs and outputs and all(pin["attributes"].get("function") in ("0", "1") for pin in outputs):
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = outputs[0]["attributes"].get("function", "").replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return "inverter"
    return "logic"


def pins_of(cell, direction):
    return [name for name, pin in cell["pins"].items() if pin["attributes"].get("direction") == direction]


# Liberty functions
# Inversion binds first, then XOR, then AND (also written as a space
# between operands), then OR.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()])")


def evaluate(function, values):
    tokens = []
    position = 0
    text = function.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"cannot read the Liberty function '{function}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in ("!", "(", "0", "1") or token[0].isalpha() or token[0] == "_")

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            return not primary()
        if token == "(":
            value = either()
            if peek() != ")":
                raise CheckError(f"unbalanced parentheses in the Liberty function '{function}'")
            take()
        elif token in ("0", "1"):
            value = token == "1"
        elif token is not None and token in values:
            value = values[token]
        else:
            raise CheckError(f"the Liberty function '{function}' names an unknown input '{token}'")
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = value != primary()
        return value

    def both():
        value = exclusive()
        while peek() in ("&", "*") or starts_operand(peek()):
            if peek() in ("&", "*"):
                take()
            value = exclusive() and value
        return value

    def either():
        value = both()
        while peek() in ("|", "+"):
            take()
            value = both() or value
        return value

    result = either()
    if index != len(tokens):
        raise CheckError(f"cannot read the Liberty function '{function}'")
    return result


def is_nor2(cell):
    inputs = pins_of(cell, "input")
    outputs = pins_of(cell, "output")
    if len(inputs) != 2 or len(outputs) != 1 or cell["sequential"]:
        return False
    function = cell["pins"][outputs[0]]["attributes"].get("function")
    if not function:
        return False
    for first in (False, True):
        for second in (False, True):
            values = {inputs[0]: first, inputs[1]: second}
            if evaluate(function, values) != (not (first or second)):
                return False
    return True


# A clock gate for the memories must hold its output low while stopped,
# because the macros sample on the rising edge of clk0. Liberty calls that
# kind latch_posedge (with or without control or observation pins).
def clock_gate_pins(cell):
    if not cell["attributes"].get("clock_gating_integrated_cell", "").startswith("latch_posedge"):
        return None
    roles = {}
    for name, pin in cell["pins"].items():
        for role in ("clock", "enable", "test", "out"):
            if pin["attributes"].get(f"clock_gate_{role}_pin") == "true":
                roles.setdefault(role, []).append(name)
    if any(len(roles.get(role, [])) != 1 for role in ("clock", "enable", "out")) or len(roles.get("test", [])) > 1:
        return None
    return {role: names[0] for role, names in roles.items()}


def asynchronous_controls(cell):
    controls = []
    for group in cell["sequential"]:
        for name in ("clear", "preset"):
            if name in group["attributes"]:
                controls.append(f"{name} {group['attributes'][name]}")
    return controls


# Netlist
TOKEN = re.compile(r"""\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)|(\S))""")


def tokenize(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        if match.lastindex is None:
            break
        kind = ("escaped", "name", "based", "number", "symbol")[match.lastindex - 1]
        value = match.group(match.lastindex)
        if kind == "escaped":
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if re.search(r"[xz?]", digits):
            bits = ["x"] * width
        else:
            bits = list(format(int(digits), "b"))
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [digit.replace("?", "z")] * per_digit
            else:
                bits += list(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{per_digit}b"))
    bits = bits[-width:] if len(bits) >= width else ["0"] * (width - len(bits)) + bits
    return [f"const:{bit}" for bit in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.index = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.modules = []
        self.parse()

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: text ends early")
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}: expected '{expected}' but found '{token[1]}' near token {self.index}")
        self.index += 1
        return token[1]

    def parse(self):
        while self.peek()[0] != "end":
            if self.take() == "module":
                self.modules.append(self.take())
                if len(self.modules) > 1:
                    raise CheckError(f"{self.path}: holds more than one module ({', '.join(self.modules)}); "
                                     "the check reads flat netlists only")
                self.parse_module()
        if not self.modules:
            raise CheckError(f"{self.path}: no module found")

    def parse_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def parse_declaration(self, keyword, stop):
        direction = keyword if keyword in ("input", "output", "inout") else None
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        bounds = self.parse_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if bounds:
                self.ranges[name] = bounds
            if direction:
                self.ports[name] = direction
            if self.peek()[1] == "," and self.peek(1)[1] not in ("input", "output", "inout"):
                self.take(",")
                continue
            break
        if stop == ";":
            self.take(";")

    def parse_module(self):
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                word = self.take()
                if word in ("input", "output", "inout"):
                    self.parse_declaration(word, ",")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.parse_declaration(word, ";")
            elif word == "assign":
                while True:
                    left = self.parse_expression()
                    self.take("=")
                    right = self.parse_expression()
                    if len(left) != len(right):
                        right = (["const:0"] * len(left) + right)[-len(left):]
                    self.aliases += list(zip(left, right))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif self.peek()[0] == "name" or self.peek()[1] == "#":
                self.parse_instance(word)
            else:
                raise CheckError(f"{self.path}: cannot read the statement starting with '{word}'")

    def parse_instance(self, master):
        if self.peek()[1] == "#":
            raise CheckError(f"{self.path}: parameters on instance of {master} are not read by this check")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise CheckError(f"{self.path}: instance {name} connects by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.parse_expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise CheckError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (master, connections)

    def parse_expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.parse_expression()
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.parse_expression()
                if self.peek()[1] == "}":
                    break
                self.take(",")
            self.take("}")
            return bits
        if kind == "based":
            return constant_bits(self.take())
        if kind == "number":
            return constant_bits(f"'d{self.take()}")
        if kind != "name":
            raise CheckError(f"{self.path}: cannot read the expression starting with '{value}'")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [(name, bit) for bit in range(high, low + step, step)]
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [(name, bit) for bit in range(high, low + step, step)]
        return [name]


def bit_name(bit):
    return f"{bit[0]}[{bit[1]}]" if isinstance(bit, tuple) else bit


# Connectivity
class Drivers:
    def __init__(self, netlist, cells):
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)
        self.sources = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                bits = [(port, bit) for bit in self.port_bits(netlist, port)] if port in netlist.ranges else [port]
                for bit in bits:
                    self.add(bit, ("port", bit_name(bit)))
        for name, (master, connections) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin_name, bits in connections.items():
                pin = cell["pins"].get(pin_name)
                if pin is None or pin["attributes"].get("direction") != "output":
                    continue
                for bit in bits:
                    self.add(bit, ("pin", name, pin_name))

    @staticmethod
    def port_bits(netlist, port):
        high, low = netlist.ranges[port]
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root != right_root:
            if isinstance(left_root, str) and left_root.startswith("const:"):
                left_root, right_root = right_root, left_root
            self.parent[left_root] = right_root

    def add(self, bit, source):
        self.sources.setdefault(self.find(bit), []).append(source)

    def of(self, bit):
        root = self.find(bit)
        if isinstance(root, str) and root.startswith("const:"):
            return [("const", root[len("const:"):])]
        return self.sources.get(root, [])


def trace(bit, netlist, cells, drivers, limit=64):
    """Follows a net back through buffers and inverters to its source."""
    stages = []
    for _ in range(limit):
        sources = drivers.of(bit)
        if not sources:
            return {"source": "undriven", "net": bit_name(bit), "stages": stages}
        if len(sources) > 1:
            return {"source": "multiple drivers", "net": bit_name(bit), "stages": stages}
        source = sources[0]
        if source[0] == "const":
            return {"source": "constant", "value": source[1], "stages": stages}
        if source[0] == "port":
            return {"source": "port", "port": source[1], "stages": stages}
        _, name, pin_name = source
        master, connections = netlist.instances[name]
        cell = cells[master]
        kind = cell_kind(cell)
        if kind == "tie":
            return {"source": "constant", "value": cell["pins"][pin_name]["attributes"]["function"],
                    "stages": stages}
        if kind == "flop":
            return {"source": "flop", "instance": name, "master": master, "pin": pin_name,
                    "asynchronous": asynchronous_controls(cell), "stages": stages}
        if kind in ("buffer", "inverter"):
            stages.append((kind, name, master))
            input_pin = next(pin for pin, entry in cell["pins"].items()
                             if entry["attributes"].get("direction") == "input")
            bits = connections.get(input_pin, [])
            if len(bits) != 1:
                return {"source": "undriven", "net": f"{name}/{input_pin}", "stages": stages}
            bit = bits[0]
            continue
        return {"source": kind, "instance": name, "master": master, "pin": pin_name, "stages": stages}
    return {"source": f"a chain of more than {limit} stages", "stages": stages}


# Rules
# Port 0's request pins need a flop without asynchronous control, so that a
# reset cannot change them inside the macro's setup window. The write mask
# may also be tied. Port 1 is deselected and tied, and clk0 is the core
# clock.
PORT1_PINS = ("clk1", "csb1", "addr1")


def judge(pin, result, clock_port):
    stages = result["stages"]
    inverters = sum(1 for kind, _, _ in stages if kind == "inverter")
    source = result["source"]
    if pin == "clk0":
        if source == "port" and result["port"] == clock_port and inverters % 2 == 0:
            return None
        return f"is not the {clock_port} port through buffers"
    if pin in PORT1_PINS:
        if source != "constant":
            return "of the unused port 1 is not tied"
        if result["value"] not in ("0", "1"):
            return "is tied to an unknown value"
        if pin == "csb1" and int(result["value"]) ^ (inverters % 2) != 1:
            return "selects port 1"
        return None
    if pin == "wmask0" and source == "constant":
        return None
    if source != "flop":
        return "is not driven by a flop"
    if result["asynchronous"]:
        return f"comes from a flop with asynchronous {' and '.join(result['asynchronous'])}"
    if inverters % 2:
        return "passes an odd number of inverters"
    return None


def inverters_of(result):
    return sum(1 for kind, _, _ in result["stages"] if kind == "inverter")


def trace_pin(instance, pin, netlist, cells, drivers):
    bits = netlist.instances[instance][1].get(pin, [])
    if len(bits) != 1:
        return None
    return trace(bits[0], netlist, cells, drivers)


# Gated memory clock
# With --gated-clock, clk0 is the output of a clock gate reached through
# buffers alone. The gate runs on the core clock, its test input is tied
# low, and its enable is the NOR of the flop behind csb0 and the scan mode
# port, so the memory sees no edge in scan mode.
def judge_gated_clock(memory, clock_result, select_result, netlist, cells, drivers, clock_port, scan_port,
                      deselect=None):
    where = f"{memory}/clk0"
    gate = clock_result.get("instance")
    roles = clock_gate_pins(cells[clock_result["master"]]) if clock_result["source"] == "logic" else None
    if roles is None or clock_result["pin"] != roles["out"] or inverters_of(clock_result) % 2:
        return [f"{where} is not a clock gate output through buffers and inverter pairs: {describe(clock_result)}"]

    faults = []
    gate_clock = trace_pin(gate, roles["clock"], netlist, cells, drivers)
    if gate_clock is None:
        faults.append(f"{where} gate {gate}/{roles['clock']} is not connected")
    elif gate_clock["source"] != "port" or gate_clock["port"] != clock_port or inverters_of(gate_clock) % 2:
        faults.append(f"{where} gate {gate}/{roles['clock']} is not the {clock_port} port through buffers: "
                      f"{describe(gate_clock)}")

    if "test" in roles:
        test = trace_pin(gate, roles["test"], netlist, cells, drivers)
        if test is None:
            faults.append(f"{where} gate {gate}/{roles['test']} is not connected")
        elif test["source"] != "constant" or test["value"] not in ("0", "1") \
                or int(test["value"]) ^ (inverters_of(test) % 2) != 0:
            faults.append(f"{where} gate {gate}/{roles['test']} is not tied low: {describe(test)}")

    enable = trace_pin(gate, roles["enable"], netlist, cells, drivers)
    if enable is None:
        faults.append(f"{where} gate {gate}/{roles['enable']} is not connected")
        return faults
    if deselect is not None and deselect["function"]:
        return faults + judge_enable_function(where, gate, roles["enable"], select_result, netlist, cells, drivers,
                                              scan_port, deselect)
    if deselect is not None:
        return faults + judge_deselect_enable(where, f"{gate}/{roles['enable']}", enable, select_result, netlist,
                                              cells, drivers, scan_port, deselect)
    if enable["source"] != "logic" or not is_nor2(cells[enable["master"]]) or inverters_of(enable) % 2:
        faults.append(f"{where} gate {gate}/{roles['enable']} is not a two-input NOR through buffers: "
                      f"{describe(enable)}")
        return faults

    nor = enable["instance"]
    inputs = []
    for pin in sorted(pins_of(cells[enable["master"]], "input")):
        result = trace_pin(nor, pin, netlist, cells, drivers)
        if result is None:
            faults.append(f"{where} enable {nor}/{pin} is not connected")
        else:
            inputs.append(result)
    if len(inputs) != 2:
        return faults
    seen = f"inputs from {describe(inputs[0])} and {describe(inputs[1])}"

    if select_result is None or select_result["source"] != "flop" or inverters_of(select_result) % 2:
        faults.append(f"{where} enable {nor} has no csb0 flop to take, {seen}")
    elif not any(result["source"] == "flop" and result["instance"] == select_result["instance"]
                 and result["pin"] == select_result["pin"] and inverters_of(result) % 2 == 0
                 for result in inputs):
        faults.append(f"{where} enable {nor} does not take flop {select_result['instance']} of csb0, {seen}")

    if not any(result["source"] == "port" and result["port"] == scan_port and inverters_of(result) % 2 == 0
               for result in inputs):
        faults.append(f"{where} enable {nor} does not take the {scan_port} port, {seen}")
    return faults


# Memory deselect
# With --deselect the enable is one cell of function !((a & b & c) | d).
# The scan mode port is d, the input that alone closes the gate. The other
# three are the csb0 flop, a flop holding that flop's value of the edge
# before, and the core reset's edge-aligned output from the bypass
# multiplexer of its synchronizer. Pin names come from the Liberty function,
# so another drive or kit can take the place of a31oi_2.
def input_values(inputs):
    for number in range(1 << len(inputs)):
        yield {pin: bool(number >> position & 1) for position, pin in enumerate(inputs)}


def single_function(cell, count):
    inputs = pins_of(cell, "input")
    outputs = pins_of(cell, "output")
    if len(inputs) != count or len(outputs) != 1 or cell["sequential"]:
        return None, None
    return inputs, cell["pins"][outputs[0]]["attributes"].get("function")


def and_or_invert_pins(cell):
    inputs, function = single_function(cell, 4)
    if not function:
        return None
    rows = [(values, evaluate(function, values)) for values in input_values(inputs)]
    forcing = [pin for pin in inputs if not any(output for values, output in rows if values[pin])]
    if len(forcing) != 1:
        return None
    terms = sorted(pin for pin in inputs if pin != forcing[0])
    for values, output in rows:
        if output == (all(values[pin] for pin in terms) or values[forcing[0]]):
            return None
    return terms, forcing[0]


def multiplexer_pins(cell):
    """select, input passed with select low, input passed with select high"""
    inputs, function = single_function(cell, 3)
    if not function:
        return None
    for select in inputs:
        others = [pin for pin in inputs if pin != select]
        for low, high in (others, others[::-1]):
            if all(evaluate(function, values) == values[high if values[select] else low]
                   for values in input_values(inputs)):
                return select, low, high
    return None


def flop_data_pin(cell):
    inputs = pins_of(cell, "input")
    marked = [pin for pin in inputs if cell["pins"][pin]["attributes"].get("nextstate_type") == "data"]
    if len(marked) == 1:
        return marked[0]
    flops = [group for group in cell["sequential"] if group["kind"] == "ff"]
    if not flops:
        return None
    state = flops[0]["attributes"].get("next_state", "").replace(" ", "")
    while state.startswith("(") and state.endswith(")"):
        state = state[1:-1]
    return state if state in inputs else None


def output_inversions(cell, pin):
    function = cell["pins"][pin]["attributes"].get("function", "").replace(" ", "")
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    for group in cell["sequential"]:
        names = group.get("names", [])
        if names and function == names[0]:
            return 0
        if names and function in (f"!{names[0]}", f"{names[0]}'") + tuple(names[1:2]):
            return 1
    return None


def flop_inversions(result, cells):
    inversions = output_inversions(cells[result["master"]], result["pin"])
    return None if inversions is None else inversions + inverters_of(result)


def same_flop(result, flop):
    return result["source"] == "flop" and result["instance"] == flop["instance"] \
        and result["pin"] == flop["pin"] and inverters_of(result) % 2 == 0


def find_instance(netlist, name):
    for candidate in (name, f"\\{name}"):
        if candidate in netlist.instances:
            return candidate
    raise CheckError(f"{netlist.path} holds no reset source {name}")


def judge_reset_source(source, netlist, cells, drivers, scan_port, reset_port):
    master = netlist.instances[source][0]
    pins = multiplexer_pins(cells[master]) if master in cells else None
    if pins is None:
        return [f"{source} ({master}) is not a two-input multiplexer"]
    select, functional, bypass = pins
    problems = []
    results = {pin: trace_pin(source, pin, netlist, cells, drivers) for pin in pins}
    for pin, result in results.items():
        if result is None:
            problems.append(f"{source}/{pin} is not connected")
    if results[functional] is not None:
        result = results[functional]
        if result["source"] != "flop" or result["asynchronous"] or flop_inversions(result, cells) != 0:
            problems.append(f"{source}/{functional} is not a flop without asynchronous controls through buffers: "
                            f"{describe(result)}")
    for pin, port in ((select, scan_port), (bypass, reset_port)):
        result = results[pin]
        if result is not None and (result["source"] != "port" or result["port"] != port
                                   or inverters_of(result) % 2):
            problems.append(f"{source}/{pin} is not the {port} port through buffers: {describe(result)}")
    return problems


def judge_deselect_enable(where, gate_pin, enable, select_result, netlist, cells, drivers, scan_port, deselect):
    pins = and_or_invert_pins(cells[enable["master"]]) if enable["source"] == "logic" else None
    if pins is None or inverters_of(enable) % 2:
        return [f"{where} gate {gate_pin} is not an and-or-invert cell !((a & b & c) | d) through buffers: "
                f"{describe(enable)}"]
    terms, scan_pin = pins
    cell = enable["instance"]

    faults = []
    results = {}
    for pin in sorted(terms + [scan_pin]):
        result = trace_pin(cell, pin, netlist, cells, drivers)
        if result is None:
            faults.append(f"{where} enable {cell}/{pin} is not connected")
        else:
            results[pin] = result
    if len(results) != 4:
        return faults

    scan = results[scan_pin]
    if scan["source"] != "port" or scan["port"] != scan_port or inverters_of(scan) % 2:
        faults.append(f"{where} enable {cell}/{scan_pin} is not the {scan_port} port through buffers: "
                      f"{describe(scan)}")

    seen = "inputs " + ", ".join(f"{pin} from {describe(results[pin])}" for pin in terms)

    # csb_q and csb_last
    if select_result is None or select_result["source"] != "flop" or inverters_of(select_result) % 2:
        faults.append(f"{where} enable {cell} has no csb0 flop to take, {seen}")
    else:
        flop = select_result["instance"]
        selects = [pin for pin in terms if same_flop(results[pin], select_result)]
        if not selects:
            faults.append(f"{where} enable {cell} does not take flop {flop} of csb0, {seen}")
        elif len(selects) > 1:
            faults.append(f"{where} enable {cell} takes flop {flop} of csb0 on {len(selects)} inputs, {seen}")

        lasts = []
        notes = []
        for pin in terms:
            result = results[pin]
            if result["source"] != "flop" or result["instance"] == flop:
                continue
            master = cells[result["master"]]
            data_pin = flop_data_pin(master)
            data = trace_pin(result["instance"], data_pin, netlist, cells, drivers) if data_pin else None
            if result["asynchronous"]:
                notes.append(f"flop {result['instance']} has asynchronous {' and '.join(result['asynchronous'])}")
            elif flop_inversions(result, cells) != 0:
                notes.append(f"flop {result['instance']} reaches {pin} inverted")
            elif data is None:
                notes.append(f"flop {result['instance']} has no connected data input")
            elif not same_flop(data, select_result):
                notes.append(f"flop {result['instance']} takes {describe(data)}")
            else:
                lasts.append(pin)
        if len(lasts) != 1:
            taken = f"takes {len(lasts)} flops" if lasts else "does not take a flop"
            faults.append(f"{where} enable {cell} {taken} without asynchronous controls fed by flop {flop} of csb0, "
                          + ", ".join([seen] + notes))

    # Edge-aligned reset
    source = deselect["source"]
    resets = [pin for pin in terms if results[pin]["source"] == "logic" and results[pin]["instance"] == source
              and inverters_of(results[pin]) % 2 == 0]
    if not resets:
        faults.append(f"{where} enable {cell} does not take reset source {source} through buffers, "
                      f"{seen}")
    elif len(resets) > 1:
        faults.append(f"{where} enable {cell} takes reset source {source} on {len(resets)} inputs, "
                      f"{seen}")
    else:
        faults += [f"{where} enable {cell} reset source {problem}" for problem in deselect["problems"]]
    return faults


# Enable as a function
# With --deselect-function the enable can be any cone of combinational cells,
# as synthesis builds it from the RTL. The cone is traced back to flops,
# ports, constants and the reset source, and its truth table over those
# leaves must equal (!csb_q | !csb_last | !rst_sync_n) & !scan_mode. A flop
# leaf stands for the flop's state, so Q and Q_N of one flop are one leaf.
CONE_CELLS = 64
CONE_LEAVES = 10
TERMS = ("csb_q", "csb_last", "rst_sync_n")


@functools.lru_cache(maxsize=None)
def evaluate_once(function, items):
    return evaluate(function, dict(items))


def function_inputs(cell, pin):
    attributes = cell["pins"][pin]["attributes"]
    function = attributes.get("function")
    if not function or "three_state" in attributes or cell["sequential"]:
        return None
    names = {token for token in FUNCTION_TOKEN.findall(function) if token[0].isalpha() or token[0] == "_"}
    return sorted(names) if names <= set(pins_of(cell, "input")) else None


def enable_cone(bit, netlist, cells, drivers, reset_source):
    """nets of the cone by their root, its leaves, and a problem if it cannot be read"""
    nets = {}
    leaves = {}
    pending = [bit]
    count = 0
    while pending:
        bit = pending.pop()
        root = drivers.find(bit)
        if root in nets:
            continue
        sources = drivers.of(bit)
        if not sources:
            return None, None, f"net {bit_name(bit)} is undriven"
        if len(sources) > 1:
            return None, None, f"net {bit_name(bit)} has {len(sources)} drivers"
        source = sources[0]
        if source[0] == "const":
            if source[1] not in ("0", "1"):
                return None, None, f"net {bit_name(bit)} is tied to an unknown value"
            nets[root] = ("constant", source[1] == "1")
            continue
        if source[0] == "port":
            key = ("port", source[1])
            leaves[key] = f"port {source[1]}"
            nets[root] = ("leaf", key, 0)
            continue

        _, name, pin = source
        master, connections = netlist.instances[name]
        cell = cells[master]
        kind = cell_kind(cell)
        if name == reset_source:
            key = ("reset", name, pin)
            leaves[key] = f"reset source {name}"
            nets[root] = ("leaf", key, 0)
        elif kind == "tie":
            nets[root] = ("constant", cell["pins"][pin]["attributes"]["function"] == "1")
        elif kind == "flop":
            inversion = output_inversions(cell, pin)
            if inversion is None:
                return None, None, f"reaches {name}/{pin} ({master}), which is not the flop's state"
            key = ("flop", name)
            leaves[key] = f"flop {name} ({master})"
            nets[root] = ("leaf", key, inversion)
        else:
            inputs = function_inputs(cell, pin)
            if inputs is None:
                return None, None, f"reaches {name}/{pin} ({master}), which has no combinational function"
            count += 1
            if count > CONE_CELLS:
                return None, None, f"has more than {CONE_CELLS} cells"
            wires = {}
            for input_pin in inputs:
                bits = connections.get(input_pin, [])
                if len(bits) != 1:
                    return None, None, f"reaches {name}/{input_pin}, which is not connected"
                wires[input_pin] = drivers.find(bits[0])
                pending.append(bits[0])
            nets[root] = ("cell", cell["pins"][pin]["attributes"]["function"], wires)
    if len(leaves) > CONE_LEAVES:
        return None, None, f"has {len(leaves)} leaves, more than {CONE_LEAVES}"
    return nets, leaves, None


def cone_order(start, nets):
    """roots with every cell after its inputs, or None on a loop"""
    order = []
    marks = {}

    def visit(root):
        if marks.get(root) == "done":
            return True
        if marks.get(root) == "open":
            return False
        marks[root] = "open"
        entry = nets[root]
        if entry[0] == "cell" and not all(visit(wire) for wire in entry[2].values()):
            return False
        marks[root] = "done"
        order.append(root)
        return True

    return order if visit(start) else None


def cone_table(start, nets, keys):
    order = cone_order(start, nets)
    if order is None:
        return None
    table = []
    for number in range(1 << len(keys)):
        states = {key: bool(number >> index & 1) for index, key in enumerate(keys)}
        values = {}
        for root in order:
            entry = nets[root]
            if entry[0] == "constant":
                values[root] = entry[1]
            elif entry[0] == "leaf":
                values[root] = states[entry[1]] != bool(entry[2])
            else:
                items = tuple(sorted((pin, values[wire]) for pin, wire in entry[2].items()))
                values[root] = evaluate_once(entry[1], items)
        table.append(values[start])
    return table


def last_select_note(name, select, netlist, cells, drivers):
    """why flop name cannot hold csb0 of the edge before, or None"""
    cell = cells[netlist.instances[name][0]]
    controls = asynchronous_controls(cell)
    if controls:
        return f"flop {name} has asynchronous {' and '.join(controls)}"
    data_pin = flop_data_pin(cell)
    data = trace_pin(name, data_pin, netlist, cells, drivers) if data_pin else None
    if data is None:
        return f"flop {name} has no connected data input"
    if data["source"] != "flop" or data["instance"] != select or flop_inversions(data, cells) is None:
        return f"flop {name} takes {describe(data)}"
    return None


def judge_enable_function(where, gate, pin, select_result, netlist, cells, drivers, scan_port, deselect):
    gate_pin = f"{gate}/{pin}"
    bit = netlist.instances[gate][1][pin][0]
    nets, leaves, problem = enable_cone(bit, netlist, cells, drivers, deselect["source"])
    if problem:
        return [f"{where} enable {gate_pin} cone {problem}"]
    start = drivers.find(bit)
    keys = list(leaves)
    table = cone_table(start, nets, keys)
    if table is None:
        return [f"{where} enable {gate_pin} cone holds a combinational loop"]
    matters = {key for index, key in enumerate(keys)
               if any(table[number] != table[number ^ (1 << index)] for number in range(len(table)))}
    seen = "leaves " + ", ".join(leaves[key] for key in keys)

    # Terms, each as its leaf and the inversion from leaf to term
    faults = []
    roles = {}
    notes = {}
    if ("port", scan_port) in leaves:
        roles[scan_port] = (("port", scan_port), 0)
    else:
        faults.append(f"{where} enable {gate_pin} does not take the {scan_port} port, {seen}")

    select_inversion = flop_inversions(select_result, cells) if select_result is not None \
        and select_result["source"] == "flop" else None
    if select_inversion is None:
        faults.append(f"{where} enable {gate_pin} has no csb0 flop to take, {seen}")
    else:
        select = select_result["instance"]
        if ("flop", select) in leaves:
            roles["csb_q"] = (("flop", select), select_inversion % 2)
        else:
            faults.append(f"{where} enable {gate_pin} does not take flop {select} of csb0, {seen}")

        lasts = {}
        for key in keys:
            if key[0] != "flop" or key[1] == select:
                continue
            note = last_select_note(key[1], select, netlist, cells, drivers)
            if note:
                notes[key] = note
                continue
            data_pin = flop_data_pin(cells[netlist.instances[key[1]][0]])
            data = trace_pin(key[1], data_pin, netlist, cells, drivers)
            lasts[key] = (flop_inversions(data, cells) + select_inversion) % 2
        chosen = [key for key in lasts if key in matters] or list(lasts)
        if len(chosen) == 1:
            roles["csb_last"] = (chosen[0], lasts[chosen[0]])
        else:
            taken = f"takes {len(chosen)} flops" if chosen else "does not take a flop"
            faults.append(f"{where} enable {gate_pin} {taken} without asynchronous controls fed by flop {select} "
                          "of csb0, " + ", ".join([seen] + [notes[key] for key in keys if key in notes]))

    resets = [key for key in keys if key[0] == "reset"]
    if len(resets) == 1:
        roles["rst_sync_n"] = (resets[0], 0)
        faults += [f"{where} enable {gate_pin} reset source {problem}" for problem in deselect["problems"]]
    elif resets:
        faults.append(f"{where} enable {gate_pin} takes {len(resets)} outputs of reset source {deselect['source']}")
    else:
        faults.append(f"{where} enable {gate_pin} does not take reset source {deselect['source']}, {seen}")

    # Leaves that are no term
    taken = {key for key, _ in roles.values()}
    others = [key for key in keys if key in matters and key not in taken]
    for key in others:
        note = f", {notes[key]}" if key in notes else ""
        faults.append(f"{where} enable {gate_pin} depends on {leaves[key]}, which is none of csb_q, csb_last, "
                      f"rst_sync_n and {scan_port}{note}")
    if others:
        return faults

    # Truth table against the terms
    def terms_of(number):
        return {term: bool(number >> keys.index(key) & 1) != bool(inversion)
                for term, (key, inversion) in roles.items()}

    def example(number):
        values = terms_of(number)
        return ", ".join(f"{term} {int(values[term])}" for term in TERMS + (scan_port,) if term in values)

    def first_miss(condition, wanted):
        for number, value in enumerate(table):
            if condition(terms_of(number)) and value != wanted:
                return number
        return None

    checks = []
    if scan_port in roles:
        checks.append((f"is not closed by {scan_port} high", lambda values: values[scan_port], False))
    present = [term for term in TERMS if term in roles]
    for term in present:
        checks.append((f"does not open for {term} low",
                       lambda values, term=term: not values.get(scan_port) and not values[term], True))
    if present:
        listed = " and ".join([", ".join(present[:-1]), present[-1]] if len(present) > 1 else present)
        checks.append((f"opens with {listed} high",
                       lambda values: not values.get(scan_port) and all(values[term] for term in present), False))
    for text, condition, wanted in checks:
        number = first_miss(condition, wanted)
        if number is not None:
            faults.append(f"{where} enable {gate_pin} {text}, at {example(number)}")
    return faults


def describe(result):
    source = result["source"]
    if source == "flop":
        text = f"flop {result['instance']} ({result['master']})"
    elif source == "constant":
        text = f"constant {result['value']}"
    elif source == "port":
        text = f"port {result['port']}"
    elif "instance" in result:
        text = f"{source} cell {result['instance']} ({result['master']})"
    else:
        text = f"{source} {result.get('net', '')}".strip()
    if result["stages"]:
        text += " through " + ", ".join(f"{kind} {name}" for kind, name, _ in result["stages"])
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True,
                        help="standard cells and memories, for pin directions and flop types")
    parser.add_argument("--macros", nargs="+", required=True, help="memory masters to check")
    parser.add_argument("--clock", default="clk_core", help="port that must clock the memories")
    parser.add_argument("--expect", type=int, help="number of memory instances the netlist must hold")
    parser.add_argument("--gated-clock", action="store_true",
                        help="clk0 must come from a clock gate on --clock, enabled by csb0 and --scan-mode")
    parser.add_argument("--scan-mode", default="scan_mode", help="port that must close the memory clock gates")
    parser.add_argument("--deselect", action="store_true",
                        help="with --gated-clock, the enable also takes csb0 of the edge before and the core reset")
    parser.add_argument("--deselect-function", action="store_true",
                        help="as --deselect, with the enable checked by its function over any cone of cells")
    parser.add_argument("--reset-source",
                        help="bypass multiplexer of the core reset synchronizer (default u_reset_core.u_bypass_sync)")
    parser.add_argument("--reset-port", help="reset pin that the bypass multiplexer passes in scan mode "
                        "(default rst_core_n)")
    args = parser.parse_args()
    if args.deselect and not args.gated_clock:
        parser.error("--deselect changes the clock gate's enable and needs --gated-clock")
    if args.deselect_function and not args.gated_clock:
        parser.error("--deselect-function changes the clock gate's enable and needs --gated-clock")
    if args.deselect and args.deselect_function:
        parser.error("--deselect and --deselect-function exclude each other")
    if not (args.deselect or args.deselect_function) and (args.reset_source or args.reset_port):
        parser.error("--reset-source and --reset-port need --deselect or --deselect-function")

    try:
        cells = {}
        for liberty in args.liberty:
            if not liberty.is_file():
                raise CheckError(f"missing Liberty file {liberty}")
            read_liberty(liberty, cells)
        for macro in args.macros:
            if macro not in cells:
                raise CheckError(f"no Liberty view of {macro}")
        if not args.netlist.is_file():
            raise CheckError(f"missing netlist {args.netlist}")
        netlist = Netlist(args.netlist)
        drivers = Drivers(netlist, cells)

        unknown = sorted({master for master, connections in netlist.instances.values()
                          if master not in cells and connections})
        if unknown:
            raise CheckError(f"cells without a Liberty view: {', '.join(unknown[:10])}")

        memories = sorted(name for name, (master, _) in netlist.instances.items() if master in args.macros)
        if not memories:
            raise CheckError(f"{args.netlist} holds no instance of {', '.join(args.macros)}")
        if args.expect is not None and len(memories) != args.expect:
            raise CheckError(f"{args.netlist} holds {len(memories)} memories, not {args.expect}")

        deselect = None
        if args.deselect or args.deselect_function:
            source = find_instance(netlist, args.reset_source or "u_reset_core.u_bypass_sync")
            deselect = {"source": source, "function": args.deselect_function,
                        "problems": judge_reset_source(source, netlist, cells, drivers, args.scan_mode,
                                                       args.reset_port or "rst_core_n")}

        faults = []
        for name in memories:
            master, connections = netlist.instances[name]
            cell = cells[master]
            counts = {}
            deepest = 0
            traced = {}
            for pin_name, pin in sorted(cell["pins"].items()):
                if pin["attributes"].get("direction") != "input":
                    continue
                bits = connections.get(pin_name, [])
                if len(bits) != pin["width"]:
                    faults.append(f"{name}/{pin_name}: {len(bits)} of {pin['width']} bits connected")
                    continue
                for position, bit in enumerate(bits):
                    label = pin_name if pin["width"] == 1 else f"{pin_name}[{pin['width'] - 1 - position}]"
                    result = trace(bit, netlist, cells, drivers)
                    traced[label] = result
                    deepest = max(deepest, len(result["stages"]))
                    if args.gated_clock and pin_name == "clk0":
                        continue
                    problem = judge(pin_name, result, args.clock)
                    counts[result["source"]] = counts.get(result["source"], 0) + 1
                    if problem:
                        faults.append(f"{name}/{label} {problem}: {describe(result)}")
            if args.gated_clock and "clk0" in traced:
                gate_faults = judge_gated_clock(name, traced["clk0"], traced.get("csb0"), netlist, cells, drivers,
                                                args.clock, args.scan_mode, deselect)
                source = "clock gate" if not gate_faults else traced["clk0"]["source"]
                counts[source] = counts.get(source, 0) + 1
                faults += gate_faults
            words = {"flop": "from flops", "constant": "tied", "port": "from a port", "clock gate": "from a clock gate"}
            sources = ", ".join(f"{count} {words.get(source, source)}" for source, count in sorted(counts.items()))
            print(f"  {name} ({master}): input bits {sources}; at most {deepest} buffers or inverters")
    except CheckError as error:
        print(f"macro_drivers: FAIL {error}")
        sys.exit(1)

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"macro_drivers: FAIL {len(faults)} memory input bits of {args.netlist}")
        sys.exit(1)
    print(f"macro_drivers: PASS {len(memories)} memories of {args.netlist}")


if __name__ == "__main__":
    main()
