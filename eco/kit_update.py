#!/usr/bin/env python3
"""Writes copies of the installed kit views with the kit release applied."""

import argparse
import hashlib
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

SCALE = Decimal("1.15")
PREFIX = "sky130_fd_sc_hd__"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
TYPICAL = "tt_025C_1v80"
RC_CORNERS = ["min", "nom", "max"]
RAISED_LAYERS = ["met1", "met2", "met3", "met4"]


class KitError(Exception):
    pass


def read_text(path):
    with open(path, newline="") as stream:
        return stream.read()


def write_text(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    partial = path.with_name(path.name + ".partial")
    with open(partial, "w", newline="") as stream:
        stream.write(text)
    os.replace(partial, path)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


# Number scaling
# The product is exact in decimal, so the same input always gives the same
# text. The exponent is kept as written, and a mantissa that was normalized
# stays normalized.
NUMBER = re.compile(r"([-+]?(?:\d+\.?\d*|\.\d+))(?:([eE])([-+]?)(\d+))?")


def scale_number(text):
    match = NUMBER.fullmatch(text)
    if not match:
        raise KitError(f"'{text}' is not a number")
    mantissa = Decimal(match.group(1))
    product = mantissa * SCALE
    letter, sign, digits = match.group(2), match.group(3), match.group(4)
    if letter is None:
        return format(product.normalize(), "f")
    exponent = int(sign + digits)
    if 1 <= abs(mantissa) < 10 and abs(product) >= 10:
        product /= 10
        exponent += 1
    if exponent < 0:
        exponent_text = "-" + str(-exponent).zfill(len(digits))
    else:
        exponent_text = sign.replace("-", "") + str(exponent).zfill(len(digits))
    return format(product.normalize(), "f") + letter + exponent_text


# Liberty
# Statements end at ';', '{' or '}' outside strings and comments. Only the
# groups of cells and pins keep their attributes.
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|[{};]', re.S)
COMMENT = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*', re.S)
GROUP_HEADER = re.compile(r"\s*(\w+)\s*\((.*)\)\s*", re.S)
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*(.*?)\s*", re.S)


def strip_comments(text):
    return COMMENT.sub(lambda match: match.group(0) if match.group(0).startswith('"') else " ", text)


def parse_liberty(path, text):
    cells = {}
    order = []
    stack = []
    statement_start = 0
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token not in ("{", "}", ";"):
            continue
        statement = text[statement_start:match.start()]
        if token == "{":
            header = GROUP_HEADER.fullmatch(strip_comments(statement))
            if not header:
                line = text.count("\n", 0, match.start()) + 1
                raise KitError(f"{path}:{line}: group header not understood")
            kind = header.group(1)
            name = header.group(2).strip().strip('"')
            group = {"kind": kind, "name": name, "attributes": {}, "pins": {},
                     "start": statement_start + len(statement) - len(statement.lstrip())}
            if kind == "cell" and len(stack) == 1:
                if name in cells:
                    raise KitError(f"{path}: cell {name} appears twice")
                cells[name] = group
                order.append(name)
            elif kind in ("pin", "bus") and len(stack) == 2 and stack[-1]["kind"] == "cell":
                stack[-1]["pins"][name] = group
            stack.append(group)
        elif token == "}":
            if not stack:
                line = text.count("\n", 0, match.start()) + 1
                raise KitError(f"{path}:{line}: unbalanced braces")
            group = stack.pop()
            group["end"] = match.end()
        else:
            if stack and stack[-1]["kind"] in ("cell", "pin", "bus"):
                attribute = ATTRIBUTE.fullmatch(strip_comments(statement))
                if attribute:
                    stack[-1]["attributes"][attribute.group(1)] = attribute.group(2).strip('"')
        statement_start = match.end()
    if stack:
        raise KitError(f"{path}: {len(stack)} groups left open at the end")
    if text[statement_start:].strip():
        raise KitError(f"{path}: text after the last group")
    return cells, order


def input_count(cell):
    return sum(1 for pin in cell["pins"].values() if pin["attributes"].get("direction") == "input")


def output_pins(cell):
    return [pin for pin in cell["pins"].values() if pin["attributes"].get("direction") == "output"]


def remove_spans(text, spans):
    """Removes whole lines from each span's line start through its end, and one blank line after."""
    pieces = []
    position = 0
    for start, end in sorted(spans):
        line_start = text.rfind("\n", 0, start) + 1
        if text[line_start:start].strip():
            raise KitError("a removed group does not start its line")
        line_end = text.find("\n", end)
        line_end = len(text) if line_end < 0 else line_end + 1
        if text[end:line_end].strip():
            raise KitError("a removed group does not end its line")
        if text.startswith("\n", line_end) and text[:line_start].endswith("\n\n"):
            line_end += 1
        pieces.append(text[position:line_start])
        position = line_end
    pieces.append(text[position:])
    return "".join(pieces)


def name_pattern(names):
    return re.compile(r"(?<![\w$])(" + "|".join(re.escape(name) for name in sorted(names)) + r")(?![\w$])")


# Withdrawn cells
# xor3, xnor3 and mux4 go at every drive. Of the inverting AOI and OAI cells
# the release names drive 1 only, and only those with four or more inputs.
def withdrawn_cells(path, cells):
    withdrawn = {}
    groups = {"xor3": [], "xnor3": [], "mux4": [], "aoi_oai": []}
    expected_inputs = {"xor3": 3, "xnor3": 3, "mux4": 6}
    for name, cell in cells.items():
        short = name[len(PREFIX):] if name.startswith(PREFIX) else None
        if short is None:
            continue
        family = re.fullmatch(r"(xor3|xnor3|mux4)_\d+", short)
        if family:
            inputs = input_count(cell)
            if inputs != expected_inputs[family.group(1)]:
                raise KitError(f"{path}: {name} has {inputs} inputs, not {expected_inputs[family.group(1)]}")
            groups[family.group(1)].append(name)
            withdrawn[name] = inputs
        elif re.fullmatch(r"[ao]\w*(oi|ai)_1", short) and input_count(cell) >= 4:
            groups["aoi_oai"].append(name)
            withdrawn[name] = input_count(cell)
    for family, names in groups.items():
        if not names:
            raise KitError(f"{path}: no cell matches the {family} pattern")
    return withdrawn


# Drive-0 variants stay in the kit but out of use. Each must be weaker than
# the withdrawn drive-1 cell, which the output's load limit shows.
def drive0_variants(path, cells, withdrawn):
    variants = {}
    for name in sorted(withdrawn):
        if not re.search(r"(oi|ai)_1$", name):
            continue
        weak = name[:-1] + "0"
        if weak not in cells:
            continue
        weak_outputs = output_pins(cells[weak])
        strong_outputs = output_pins(cells[name])
        if len(weak_outputs) != 1 or len(strong_outputs) != 1:
            raise KitError(f"{path}: {weak} or {name} has no single output")
        loads = [outputs[0]["attributes"].get("max_capacitance") for outputs in (weak_outputs, strong_outputs)]
        if None in loads:
            raise KitError(f"{path}: {weak} or {name} has no max_capacitance on its output")
        weak_load, strong_load = (Decimal(load) for load in loads)
        if weak_load >= strong_load:
            raise KitError(f"{path}: {weak} drives {weak_load} pF, not less than {name}'s {strong_load} pF")
        variants[weak] = (name, weak_load, strong_load)
    return variants


def update_liberty(source, text, withdrawn):
    cells, order = parse_liberty(source, text)
    missing = [name for name in sorted(withdrawn) if name not in cells]
    if missing:
        raise KitError(f"{source}: withdrawn cells missing from this corner: {' '.join(missing)}")
    updated = remove_spans(text, [(cells[name]["start"], cells[name]["end"]) for name in withdrawn])

    # Check the copy
    _, kept_order = parse_liberty(f"{source} (updated)", updated)
    expected = [name for name in order if name not in withdrawn]
    if kept_order != expected:
        lost = sorted(set(expected) - set(kept_order))
        raise KitError(f"{source}: the updated copy lost cells: {' '.join(lost)}")
    left = name_pattern(withdrawn).search(updated)
    if left:
        raise KitError(f"{source}: the updated copy still names {left.group(1)}")
    return updated, len(order), len(kept_order)


# Cell LEF
MACRO_START = re.compile(r"^MACRO\s+(\S+)\s*$", re.M)


def macro_spans(path, text):
    spans = {}
    order = []
    for match in MACRO_START.finditer(text):
        name = match.group(1)
        end = re.compile(r"^END\s+" + re.escape(name) + r"\s*$", re.M).search(text, match.end())
        if not end:
            raise KitError(f"{path}: MACRO {name} has no END {name}")
        if name in spans:
            raise KitError(f"{path}: MACRO {name} appears twice")
        spans[name] = (match.start(), end.end())
        order.append(name)
    if not order:
        raise KitError(f"{path}: no MACRO found")
    if not re.search(r"^END LIBRARY\s*$", text, re.M):
        raise KitError(f"{path}: no END LIBRARY")
    return spans, order


def update_cell_lef(source, text, withdrawn):
    spans, order = macro_spans(source, text)
    missing = [name for name in sorted(withdrawn) if name not in spans]
    if missing:
        raise KitError(f"{source}: withdrawn macros missing: {' '.join(missing)}")

    # The merged LEF closes each macro with a separator comment, which goes too.
    removed = []
    for name in withdrawn:
        start, end = spans[name]
        trailer = re.compile(r"\n(?:[ \t]*(?:#[^\n]*)?\n)*").match(text, end)
        removed.append((start, trailer.end() - 1 if trailer else end))
    updated = remove_spans(text, removed)

    # Check the copy
    _, kept_order = macro_spans(f"{source} (updated)", updated)
    if kept_order != [name for name in order if name not in withdrawn]:
        raise KitError(f"{source}: the updated copy does not hold every other macro")
    left = name_pattern(withdrawn).search(updated)
    if left:
        raise KitError(f"{source}: the updated copy still names {left.group(1)}")
    return updated, len(order), len(kept_order)


# Technology LEF
LAYER_START = re.compile(r"^LAYER\s+(\S+)\s*$", re.M)


def tech_layers(path, text):
    layers = {}
    for match in LAYER_START.finditer(text):
        name = match.group(1)
        end = re.compile(r"^END\s+" + re.escape(name) + r"\s*$", re.M).search(text, match.end())
        if not end:
            raise KitError(f"{path}: LAYER {name} has no END {name}")
        body = text[match.end():end.start()]
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        layers[name] = {"span": (match.end(), end.start()), "type": kind.group(1) if kind else None,
                        "width": Decimal(width.group(1)) if width else None}
    return layers


def update_tech_lef(source, text, samples):
    layers = tech_layers(source, text)
    pieces = []
    position = 0
    count = 0
    for layer in RAISED_LAYERS:
        if layer not in layers or layers[layer]["type"] != "ROUTING":
            raise KitError(f"{source}: no routing layer {layer}")
        start, end = layers[layer]["span"]
        body = text[start:end]
        for keyword in ("CAPACITANCE CPERSQDIST", "EDGECAPACITANCE"):
            pattern = re.compile(r"^(\s*" + keyword + r"\s+)(\S+)(\s*;)", re.M)
            found = pattern.findall(body)
            if len(found) != 1:
                raise KitError(f"{source}: LAYER {layer} has {len(found)} {keyword} lines, not 1")
            before = found[0][1]
            after = scale_number(before)
            body = pattern.sub(lambda match: match.group(1) + after + match.group(3), body)
            samples.append(f"{Path(source).name} {layer} {keyword} {before} -> {after}")
            count += 1
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), count, layers


# Layer RC of placement and routing
def update_layer_rc(source, text, samples):
    lines = text.splitlines(keepends=True)
    found = {layer: 0 for layer in RAISED_LAYERS}
    count = 0
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0] != "set_layer_rc" or "-layer" not in words:
            continue
        layer = words[words.index("-layer") + 1]
        if layer not in found:
            continue
        if "-capacitance" not in words:
            raise KitError(f"{source}:{index + 1}: set_layer_rc for {layer} has no -capacitance")
        before = words[words.index("-capacitance") + 1]
        after = scale_number(before)
        lines[index] = re.sub(r"(-capacitance\s+)" + re.escape(before) + r"(?=\s)",
                              lambda match: match.group(1) + after, line)
        found[layer] += 1
        count += 1
        samples.append(f"setRC.tcl {layer} -capacitance {before} -> {after}")
    for layer, times in found.items():
        if times != 1:
            raise KitError(f"{source}: {times} set_layer_rc lines for {layer}, not 1")
    return "".join(lines), count


# Extraction rules
# OpenRCX counts li1 as metal 1, so met1 to met4 are metals 2 to 5. Rows of
# the capacitance tables read: distance, coupling, fringe, resistance. The
# RESOVER tables hold resistance only and are left alone.
RULE_HEADERS = [
    re.compile(r"Extraction Rules for OpenRCX"),
    re.compile(r"DIAGMODEL (ON|OFF)"),
    re.compile(r"LayerCount \d+"),
    re.compile(r"DensityRate .*"),
    re.compile(r"(END )?DensityModel \d+"),
    re.compile(r"WIDTH Table \d+ entries:.*"),
    re.compile(r"Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)"),
]
RULE_TABLE = re.compile(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER) \d+(?: UNDER \d+)?")
RULE_DIST = re.compile(r"DIST count (\d+) width (\S+)")


def update_rules(source, text, layer_widths, samples):
    layer_count = re.search(r"^LayerCount (\d+)\s*$", text, re.M)
    if not layer_count or int(layer_count.group(1)) != len(layer_widths):
        raise KitError(f"{source}: LayerCount differs from the {len(layer_widths)} routing layers of the technology LEF")
    layer_names = [name for name, _ in layer_widths]
    raised_metals = {layer_names.index(layer) + 1 for layer in RAISED_LAYERS}

    lines = text.splitlines(keepends=True)
    metal = table = heading = None
    rows_left = None
    raised_rows = {number: 0 for number in raised_metals}
    values = 0
    for index, line in enumerate(lines):
        content = line.rstrip("\r\n")
        where = f"{source}:{index + 1}"
        if rows_left is not None:
            if content == "END DIST":
                if rows_left != 0:
                    raise KitError(f"{where}: table ends {rows_left} rows short")
                rows_left = None
                continue
            fields = content.split(" ")
            if len(fields) != 4 or not all(NUMBER.fullmatch(field) for field in fields):
                raise KitError(f"{where}: row not understood: {content}")
            rows_left -= 1
            if metal in raised_metals and table != "RESOVER":
                fields[1:3] = [scale_number(field) for field in fields[1:3]]
                values += sum(1 for field in fields[1:3] if Decimal(field) != 0)
                raised_rows[metal] += 1
                if raised_rows[metal] == 1 and source.name.endswith(".nom.calibre"):
                    samples.append(f"{source.name} {heading} ({layer_names[metal - 1]}): "
                                   f"{content} -> {' '.join(fields)}")
                lines[index] = " ".join(fields) + line[len(content):]
            continue
        if not content.strip():
            continue
        dist = RULE_DIST.fullmatch(content)
        if dist:
            if metal is None:
                raise KitError(f"{where}: DIST outside a table")
            if Decimal(dist.group(2)) != layer_widths[metal - 1][1]:
                raise KitError(f"{where}: width {dist.group(2)} is not the width of {layer_names[metal - 1]}")
            rows_left = int(dist.group(1))
            continue
        table_heading = RULE_TABLE.fullmatch(content)
        if table_heading:
            heading = content
            metal, table = int(table_heading.group(1)), table_heading.group(2)
            if not 1 <= metal <= len(layer_widths):
                raise KitError(f"{where}: metal {metal} outside the layer count")
            continue
        if not any(pattern.fullmatch(content) for pattern in RULE_HEADERS):
            raise KitError(f"{where}: line not understood: {content}")
        metal = table = None
    if rows_left is not None:
        raise KitError(f"{source}: the last table has no END DIST")
    for number, rows in sorted(raised_rows.items()):
        if rows == 0:
            raise KitError(f"{source}: no capacitance row found for metal {number} ({layer_names[number - 1]})")
    return "".join(lines), values, sum(raised_rows.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME"))
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    if not arguments.pdk_root or not arguments.flow_home:
        raise KitError("the kit paths are not set (PDK_ROOT, FLOW_HOME)")

    pdk = Path(arguments.pdk_root) / "sky130A"
    platform = Path(arguments.flow_home) / "platforms" / "sky130hd"
    liberty = {corner: pdk / "libs.ref/sky130_fd_sc_hd/lib" / f"{PREFIX}{corner}.lib" for corner in CORNERS}
    tech_lef = platform / "lef/sky130_fd_sc_hd.tlef"
    cell_lef = platform / "lef/sky130_fd_sc_hd_merged.lef"
    layer_rc = platform / "setRC.tcl"
    rules = {corner: pdk / "libs.tech/openlane" / f"rules.openrcx.sky130A.{corner}.calibre" for corner in RC_CORNERS}
    inputs = [*liberty.values(), tech_lef, cell_lef, layer_rc, *rules.values()]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        raise KitError("missing kit files: " + " ".join(missing))
    out = arguments.out
    if any(out.resolve() == path.parent.resolve() for path in inputs):
        raise KitError(f"{out} is a folder of the installed kit")

    summary = [f"kit update: capacitance x {SCALE} on {' '.join(RAISED_LAYERS)}, withdrawn cells removed", ""]
    summary += ["inputs"] + [f"  {path}  sha256 {digest(path)}" for path in inputs] + [""]
    report = []
    samples = []
    outputs = {}

    # Technology LEF
    text, count, layers = update_tech_lef(tech_lef, read_text(tech_lef), samples)
    outputs[Path("lef") / tech_lef.name] = text
    report.append(f"lef/{tech_lef.name}: {count} capacitance values raised")
    layer_widths = [(name, layer["width"]) for name, layer in layers.items() if layer["type"] == "ROUTING"]
    if [name for name, _ in layer_widths][:1] != ["li1"] or any(width is None for _, width in layer_widths):
        raise KitError(f"{tech_lef}: routing layers do not start at li1 or lack a width")

    # Layer RC
    text, count = update_layer_rc(layer_rc, read_text(layer_rc), samples)
    outputs[Path("setRC.tcl")] = text
    report.append(f"setRC.tcl: {count} capacitance values raised")

    # Extraction rules
    for corner, path in rules.items():
        text, values, rows = update_rules(path, read_text(path), layer_widths, samples)
        outputs[Path("rcx") / path.name] = text
        report.append(f"rcx/{path.name}: {values} capacitance values raised in {rows} rows")

    # Withdrawn cells from the typical Liberty
    typical_text = read_text(liberty[TYPICAL])
    typical_cells, _ = parse_liberty(liberty[TYPICAL], typical_text)
    withdrawn = withdrawn_cells(liberty[TYPICAL], typical_cells)
    variants = drive0_variants(liberty[TYPICAL], typical_cells, withdrawn)

    # Liberty
    for corner, path in liberty.items():
        text = typical_text if corner == TYPICAL else read_text(path)
        text, before, after = update_liberty(path, text, withdrawn)
        outputs[Path("lib") / path.name] = text
        report.append(f"lib/{path.name}: {before - after} cells removed, {before} -> {after}")

    # Cell LEF
    text, before, after = update_cell_lef(cell_lef, read_text(cell_lef), withdrawn)
    outputs[Path("lef") / cell_lef.name] = text
    report.append(f"lef/{cell_lef.name}: {before - after} macros removed, {before} -> {after}")

    outputs[Path("withdrawn.txt")] = "".join(f"{name}\n" for name in sorted(withdrawn))
    outputs[Path("dont_use.txt")] = "".join(f"{name}\n" for name in sorted(variants))

    summary += report
    summary += ["", f"withdrawn cells ({len(withdrawn)}), inputs counted in {liberty[TYPICAL].name}"]
    summary += [f"  {name}  {inputs} inputs" for name, inputs in sorted(withdrawn.items())]
    summary += ["", "kept out of use, output load limit against the withdrawn drive-1 cell (typical)"]
    summary += [f"  {weak}  {weak_load} pF against {strong} {strong_load} pF"
                for weak, (strong, weak_load, strong_load) in sorted(variants.items())]
    summary += ["", "samples"] + [f"  {line}" for line in samples] + [""]

    for relative, text in sorted(outputs.items()):
        write_text(out / relative, text)
    write_text(out / "kit_update.txt", "\n".join(summary))
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)
