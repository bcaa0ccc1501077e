#!/usr/bin/env python3
"""Finds instances of withdrawn kit cells in netlists and placed DEF files."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

EXAMPLES = 3
FANOUT_LIMIT = 32
SEARCH_DEPTH = 4


class CheckError(Exception):
    pass


def read_withdrawn(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"{path} withdrawn list cannot be read ({error.strerror})")
    names = []
    for number, line in enumerate(lines, 1):
        if not re.fullmatch(r"[A-Za-z_][\w$]*", line):
            raise CheckError(f"{path}:{number} withdrawn list line not understood: '{line}'")
        names.append(line)
    if not names:
        raise CheckError(f"{path} withdrawn list is empty")
    return set(names)


# Verilog
VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<name>\\\S+|[A-Za-z_][\w$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<string>\"(?:[^\"\\]|\\.)*\")"
    r"|(?P<other>.)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1", "assign"}


def verilog_statements(path, text):
    statement = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        token = match.group(kind)
        if kind == "other" and token == ";":
            yield match.start(), statement
            statement = []
        elif kind == "name" and token == "endmodule" and not statement:
            yield match.start(), [token]
        else:
            statement.append(token)
    if statement:
        raise CheckError(f"{path} ends inside a statement")


def connection_nets(tokens):
    """Net names in an instance's port list, with constant bit selects kept."""
    nets = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == ".":
            index += 2
            continue
        if token[0] == "\\" or token[0].isalpha() or token[0] == "_":
            name = token[1:] if token[0] == "\\" else token
            if tokens[index + 1:index + 2] == ["["] and index + 3 < len(tokens) and tokens[index + 3] == "]":
                name += f"[{tokens[index + 2]}]"
                index += 3
            nets.append(name)
        index += 1
    return nets


def read_verilog(path, text):
    instances = []
    in_module = False
    for position, tokens in verilog_statements(path, text):
        if not tokens:
            continue
        head = tokens[0]
        try:
            if head == "module":
                in_module = True
            elif head == "endmodule":
                in_module = False
            elif not in_module:
                raise CheckError("statement outside a module")
            elif head not in DECLARATIONS:
                instances.extend(parse_instances(tokens))
        except (CheckError, ValueError, IndexError) as error:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line} {error or 'statement not understood'}")
    return instances


def parse_instances(tokens):
    """One statement: CELL [#(...)] NAME (...) [, NAME (...)]"""
    if not re.fullmatch(r"[A-Za-z_][\w$]*|\\\S+", tokens[0]):
        raise CheckError("statement not understood")
    cell = tokens[0].lstrip("\\")
    index = 1
    if tokens[index:index + 1] == ["#"]:
        index = skip_parentheses(tokens, index + 1)
    found = []
    while True:
        if index >= len(tokens) or not (tokens[index][0] == "\\" or tokens[index][0].isalpha() or tokens[index][0] == "_"):
            raise CheckError(f"instance of {cell} has no name")
        name = tokens[index].lstrip("\\")
        index += 1
        if tokens[index:index + 1] == ["["]:
            index = tokens.index("]", index) + 1
        end = skip_parentheses(tokens, index)
        found.append((cell, name, connection_nets(tokens[index + 1:end - 1])))
        index = end
        if index == len(tokens):
            return found
        if tokens[index] != ",":
            raise CheckError(f"instance {name} not understood")
        index += 1


def skip_parentheses(tokens, index):
    if tokens[index:index + 1] != ["("]:
        raise CheckError("'(' expected")
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position] == "(":
            depth += 1
        elif tokens[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    raise CheckError("unbalanced parentheses")


# DEF
def read_def(path, text):
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    if not header:
        raise CheckError(f"{path} has no COMPONENTS section")
    end = re.compile(r"^\s*END\s+COMPONENTS\b", re.M).search(text, header.end())
    if not end:
        raise CheckError(f"{path} COMPONENTS section has no END")
    instances = []
    for entry in text[header.end():end.start()].split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path} component not understood: {' '.join(words[:4])}")
        instances.append((words[2], words[1].replace("\\", ""), []))
    if len(instances) != int(header.group(1)):
        raise CheckError(f"{path} lists {len(instances)} components where COMPONENTS says {header.group(1)}")
    return instances


# Units
# A unit is the leading instance of a flattened name. A generate scope below
# it that holds a unit of its own (the solver lanes) counts separately.
UNIT = re.compile(r"([^.]+)(\.g_\w+\[\d+\]\.u_\w+)?(?=\.)")


def unit_of(name):
    match = UNIT.match(name)
    return match.group(0) if match else None


def attribute_units(instances, selected):
    """Unit of each selected instance, by its name or else by the cells and nets around it."""
    net_members = defaultdict(list)
    for index, (_, _, nets) in enumerate(instances):
        for net in nets:
            net_members[net].append(index)
    attributed = {}
    for index in selected:
        unit = unit_of(instances[index][1])
        if unit:
            attributed[index] = (unit, "name")
            continue
        visited = {index}
        frontier = [index]
        attributed[index] = (None, "none")
        for _ in range(SEARCH_DEPTH):
            votes = Counter()
            following = []
            for member in frontier:
                for net in instances[member][2]:
                    if len(net_members[net]) > FANOUT_LIMIT:
                        continue
                    if unit_of(net):
                        votes[unit_of(net)] += 1
                    for neighbour in net_members[net]:
                        if neighbour in visited:
                            continue
                        visited.add(neighbour)
                        neighbour_unit = unit_of(instances[neighbour][1])
                        if neighbour_unit:
                            votes[neighbour_unit] += 1
                        else:
                            following.append(neighbour)
            if votes:
                best = max(votes.values())
                attributed[index] = (min(unit for unit, count in votes.items() if count == best), "connection")
                break
            frontier = following
    return attributed


def unit_tables(path, instances, withdrawn):
    selected = [index for index, (cell, _, _) in enumerate(instances) if cell in withdrawn]
    attributed = attribute_units(instances, selected)
    by_unit = defaultdict(Counter)
    matrix = defaultdict(Counter)
    for index in selected:
        unit, how = attributed[index]
        unit = unit or "(not attributed)"
        by_unit[unit][how] += 1
        matrix[instances[index][0]][unit] += 1
    units = sorted(by_unit)
    lines = [f"Withdrawn instances by unit in {path}", ""]
    lines += simple_table(["unit", "by name", "by connection", "total"],
                          [[unit, by_unit[unit]["name"], by_unit[unit]["connection"], sum(by_unit[unit].values())]
                           for unit in units]
                          + [["total", sum(c["name"] for c in by_unit.values()),
                              sum(c["connection"] for c in by_unit.values()), len(selected)]])
    lines += ["", f"Withdrawn instances by cell and unit in {path}", ""]
    short = [re.sub(r"^[^.]+\.g_\w+\[(\d+)\]\.u_(\w+)$", r"\2 \1", unit) for unit in units]
    lines += simple_table(["cell"] + short + ["total"],
                          [[cell.split("__")[-1]] + [matrix[cell][unit] for unit in units] + [sum(matrix[cell].values())]
                           for cell in sorted(matrix)])
    return lines


def simple_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(value)) for value in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)

    def row_text(row):
        return "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
    return [rule, row_text(header), rule] + [row_text(row) for row in rows] + [rule]


def check_file(path, kind, withdrawn, by_unit):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise CheckError(f"{path} cannot be read ({error.strerror})")
    instances = read_verilog(path, text) if kind == "netlist" else read_def(path, text)
    if not instances:
        raise CheckError(f"{path} holds no instances")
    examples = defaultdict(list)
    counts = Counter()
    for cell, name, _ in instances:
        if cell in withdrawn:
            counts[cell] += 1
            if len(examples[cell]) < EXAMPLES:
                examples[cell].append(name)
    lines = []
    for cell in sorted(counts):
        lines.append(f"FAIL {path} {cell} {counts[cell]} e.g. {' '.join(examples[cell])}")
    if counts:
        lines.append(f"FAIL {path} total {sum(counts.values())} withdrawn instances of {len(counts)} cells "
                     f"among {len(instances)} instances")
    else:
        lines.append(f"PASS {path} no withdrawn cell among {len(instances)} instances")
    table = unit_tables(path, instances, withdrawn) if by_unit and kind == "netlist" else []
    return lines, table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--withdrawn", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--def", dest="defs", action="append", default=[])
    parser.add_argument("--by-unit", type=Path, help="write tables by unit and cell for the netlists")
    arguments = parser.parse_args()
    if not arguments.netlist and not arguments.defs:
        parser.error("give at least one --netlist or --def")
    if arguments.by_unit and not arguments.netlist:
        parser.error("--by-unit needs a --netlist, because a DEF's components carry no connections")

    failed = False
    try:
        withdrawn = read_withdrawn(arguments.withdrawn)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1
    tables = []
    for kind, paths in (("netlist", arguments.netlist), ("def", arguments.defs)):
        for path in paths:
            try:
                lines, table = check_file(path, kind, withdrawn, arguments.by_unit is not None)
            except CheckError as error:
                lines, table = [f"FAIL {error}"], []
            print("\n".join(lines))
            failed |= any(line.startswith("FAIL") for line in lines)
            if table:
                tables += table + [""]
    if arguments.by_unit is not None:
        arguments.by_unit.parent.mkdir(parents=True, exist_ok=True)
        arguments.by_unit.write_text("\n".join(tables))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
