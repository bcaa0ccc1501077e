# Layer-by-layer XOR of two GDS files, flattened from one top cell
#
# klayout -zz -r scripts/gds_layer_diff.py -rd before=A.gds -rd after=B.gds -rd top=CELL
#   -rd out=REPORT.txt [-rd expect_changed="68/20 68/44 ..."]

import os
import re
import resource
import sys
import time
from collections import Counter

import klayout.db as db

THREADS = 4
TILE_UM = 400.0
EXAMPLES = 5

LAYER_NAMES = {
    (64, 18): "dnwell", (64, 20): "nwell", (64, 5): "nwell.label", (64, 16): "nwell.pin",
    (64, 59): "pwell.label", (122, 16): "pwell.pin",
    (65, 20): "diff", (65, 44): "tap", (65, 5): "tap.label",
    (66, 20): "poly", (66, 44): "licon1", (66, 5): "poly.label", (66, 16): "poly.pin",
    (67, 20): "li1", (67, 44): "mcon", (67, 5): "li1.label", (67, 16): "li1.pin",
    (68, 20): "met1", (68, 44): "via", (68, 5): "met1.label", (68, 16): "met1.pin",
    (69, 20): "met2", (69, 44): "via2", (69, 5): "met2.label", (69, 16): "met2.pin",
    (70, 20): "met3", (70, 44): "via3", (70, 5): "met3.label", (70, 16): "met3.pin",
    (71, 20): "met4", (71, 44): "via4", (71, 5): "met4.label", (71, 16): "met4.pin",
    (72, 20): "met5", (72, 5): "met5.label", (72, 16): "met5.pin",
    (78, 44): "hvtp", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc",
    (81, 4): "areaid.sc", (235, 4): "prBoundary",
}


class CompareError(Exception):
    pass


def layer_text(key):
    return f"{key[0]}/{key[1]}"


def load(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path} cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path} has no cell {top_name}")
    return layout, top


# Each cell's shapes count once for every placement of the cell under the top.
def flat_counts(layout, top, layers):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = placements.get(index, 0)
        if times == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + times * instance.size()

    shapes = Counter()
    labels = Counter()
    for index, times in placements.items():
        cell = layout.cell(index)
        for key, layer in layers.items():
            cell_shapes = cell.shapes(layer)
            total = cell_shapes.size()
            if total == 0:
                continue
            texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
            shapes[key] += times * (total - texts)
            labels[key] += times * texts
    return shapes, labels


def label_keys(layout, top, layer, trans):
    texts = db.Texts(db.RecursiveShapeIterator(layout, top, layer), trans)
    return ((text.string, text.x, text.y) for text in texts.each())


def child_instances(layout, top):
    found = Counter()
    names = {}
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in names:
            names[index] = layout.cell(index).name
        placement = str(instance.dcplx_trans)
        if instance.is_regular_array():
            placement += f" array {instance.na}x{instance.nb} {instance.da} {instance.db}"
        found[(names[index], placement)] += 1
    return found


def drawn_layers(layout, name, layers):
    cell = layout.cell(name)
    if cell is None:
        return set()
    return {key for key, layer in layers.items() if not cell.bbox(layer).empty()}


def compare(settings, expected):
    started = time.time()
    before_layout, before_top = load(settings["before"], settings["top"])
    after_layout, after_top = load(settings["after"], settings["top"])
    dbu = before_layout.dbu
    scale = db.ICplxTrans(after_layout.dbu / dbu)
    loaded = time.time()

    # Layers of either file
    # A layer that one file lacks is made empty in it, so that both sides
    # have an index for every layer.
    keys = set()
    for layout in (before_layout, after_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)
    before_layers = {key: before_layout.layer(*key) for key in keys}
    after_layers = {key: after_layout.layer(*key) for key in keys}

    # Shape counts and labels
    before_shapes, before_labels = flat_counts(before_layout, before_top, before_layers)
    after_shapes, after_labels = flat_counts(after_layout, after_top, after_layers)
    label_changes = {}
    for key in keys:
        if before_labels[key] or after_labels[key]:
            balance = Counter(label_keys(before_layout, before_top, before_layers[key], db.ICplxTrans()))
            balance.subtract(label_keys(after_layout, after_top, after_layers[key], scale))
            label_changes[key] = sum(abs(number) for number in balance.values())
    counted = time.time()

    # XOR by tiles
    # Each tile sees whole shapes and clips only what it puts out, so a tile
    # border never shows up as a difference.
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = THREADS
    processor.tile_size(TILE_UM, TILE_UM)
    xor_regions = {}
    for number, key in enumerate(keys):
        processor.input(f"a{number}", before_layout, before_top.cell_index(), before_layers[key])
        processor.input(f"b{number}", after_layout, after_top.cell_index(), after_layers[key], scale)
        xor_regions[key] = db.Region()
        processor.output(f"x{number}", xor_regions[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number}, true)")
    processor.execute("GDS layer XOR")
    compared = time.time()

    # Child instances of the top
    # Vias are child cells of the top too. Their instances differ wherever
    # wires change, so a cell drawn only on layers that may change is
    # listed but left to the layer comparison.
    before_children = child_instances(before_layout, before_top)
    after_children = child_instances(after_layout, after_top)
    removed = before_children - after_children
    added = after_children - before_children
    by_cell = {}
    for (name, _), number in removed.items():
        by_cell.setdefault(name, [0, 0])[0] += number
    for (name, _), number in added.items():
        by_cell.setdefault(name, [0, 0])[1] += number
    routing_cells = set()
    if expected is not None:
        for name in by_cell:
            layers = drawn_layers(before_layout, name, before_layers) | drawn_layers(after_layout, name, after_layers)
            if layers <= expected:
                routing_cells.add(name)
    other_changes = [(name, placement, "removed") for name, placement in removed if name not in routing_cells]
    other_changes += [(name, placement, "added") for name, placement in added if name not in routing_cells]
    finished = time.time()

    # Report
    lines = [
        f"GDS layer comparison of {settings['top']}",
        f"before: {settings['before']}",
        f"after:  {settings['after']}",
        "expected to change: " + (" ".join(layer_text(key) for key in sorted(expected)) if expected else "not given"),
        "",
        f"{'layer':<8} {'name':<12} {'shapes before':>13} {'shapes after':>13} {'labels before':>13} "
        f"{'labels after':>13} {'labels diff':>11} {'XOR um2':>14}  result",
    ]
    changed = []
    for key in keys:
        area = xor_regions[key].area() * dbu * dbu
        difference = label_changes.get(key, 0)
        result = "equal"
        if area > 0 or difference:
            result = "changed"
            changed.append(key)
        lines.append(f"{layer_text(key):<8} {LAYER_NAMES.get(key, ''):<12} {before_shapes[key]:>13} "
                     f"{after_shapes[key]:>13} {before_labels[key]:>13} {after_labels[key]:>13} "
                     f"{difference:>11} {area:>14.4f}  {result}")

    removed_total = sum(removed.values())
    added_total = sum(added.values())
    lines += ["", f"instances in {settings['top']}: {sum(before_children.values())} before, "
              f"{sum(after_children.values())} after, {removed_total + added_total} differ "
              f"({removed_total} removed, {added_total} added)"]
    for name in sorted(by_cell, key=lambda name: (-sum(by_cell[name]), name)):
        note = " (drawn only on layers expected to change)" if name in routing_cells else ""
        lines.append(f"  {name}: {by_cell[name][0]} removed, {by_cell[name][1]} added{note}")
    if expected is not None:
        lines.append(f"instances of other cells that differ: {len(other_changes)}")
        for name, placement, how in sorted(other_changes)[:EXAMPLES]:
            lines.append(f"  {how} {name} at {placement}")

    lines.append("")
    status = 0
    if expected is None:
        lines.append("changed layers: " + (" ".join(layer_text(key) for key in changed) or "none"))
    else:
        unexpected = [key for key in changed if key not in expected]
        for key in unexpected:
            area = xor_regions[key].area() * dbu * dbu
            where = f" within {xor_regions[key].bbox().to_dtype(dbu)}" if area > 0 else ""
            lines.append(f"FAIL layer {layer_text(key)} {LAYER_NAMES.get(key, '')} changed: XOR {area:.4f} um2"
                         f"{where}, {label_changes.get(key, 0)} labels differ")
        if other_changes:
            lines.append(f"FAIL {len(other_changes)} instances of cells outside the expected layers differ")
        if unexpected or other_changes:
            status = 1
        else:
            lines.append("PASS changed layers " + (" ".join(layer_text(key) for key in changed) or "none")
                         + " are all expected, and no other instance differs")

    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    lines.append(f"time {finished - started:.1f} s (reading {loaded - started:.1f}, counts and labels "
                 f"{counted - loaded:.1f}, XOR {compared - counted:.1f}, instances {finished - compared:.1f}), "
                 f"peak memory {peak:.2f} GB, {THREADS} threads, {TILE_UM:.0f} um tiles")
    return status, "\n".join(lines) + "\n"


def main():
    names = ("before", "after", "top", "out")
    missing = [name for name in names if name not in globals()]
    if missing:
        raise CompareError("missing -rd " + ", ".join(missing))
    settings = {name: globals()[name] for name in names}

    expected = None
    if globals().get("expect_changed", "").strip():
        expected = set()
        for word in globals()["expect_changed"].split():
            match = re.fullmatch(r"(\d+)/(\d+)", word)
            if not match:
                raise CompareError(f"expect_changed entry '{word}' is not LAYER/DATATYPE")
            expected.add((int(match.group(1)), int(match.group(2))))

    status, report = compare(settings, expected)
    try:
        with open(settings["out"], "w") as handle:
            handle.write(report)
    except OSError as error:
        raise CompareError(f"{settings['out']} cannot be written: {error.strerror}")
    print(report, end="")
    return status


# Any fault of the comparison itself ends with status 2, never 1, so that a
# crash cannot pass for a changed layer.
try:
    exit_status = main()
except CompareError as error:
    print(f"gds_layer_diff: {error}", file=sys.stderr)
    exit_status = 2
except Exception as error:
    print(f"gds_layer_diff: comparison failed: {type(error).__name__}: {error}", file=sys.stderr)
    exit_status = 2
sys.exit(exit_status)
