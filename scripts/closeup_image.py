# Close-up picture of a routed DEF around a few nets, drawn with KLayout
#
# klayout -zz -r scripts/closeup_image.py -rd def=FINAL.def -rd lefs="TECH.lef CELLS.lef ..."
#   -rd nets="NET ..." -rd area="X0 Y0 X1 Y1" -rd out=PICTURE.png [-rd pixels=WIDTH]

import re
import sys

import klayout.db as db
import klayout.lay as lay

ROUTING = ["met1", "met2", "met3", "met4"]
FAINT = {"met1": 0x3355aa, "met2": 0x338833, "met3": 0x886622, "met4": 0x883366}
BRIGHT = {"met1": 0x66ccff, "met2": 0x44ff44, "met3": 0xffcc00, "met4": 0xff3399}


def fail(message):
    print(f"closeup_image: {message}", file=sys.stderr)
    sys.exit(1)


names = ("def", "lefs", "nets", "area", "out")
missing = [name for name in names if name not in globals()]
if missing:
    fail("missing -rd " + ", ".join(missing))
highlight = set(globals()["nets"].split())
x0, y0, x1, y1 = (float(value) for value in globals()["area"].split())

# Masters and default widths
sizes = {}
widths = {}
for path in globals()["lefs"].split():
    master = layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
        elif words[0] == "SIZE" and master:
            sizes[master] = (float(words[1]), float(words[3]))
        elif words[0] == "LAYER" and len(words) > 1 and master is None:
            layer = words[1]
        elif words[0] == "WIDTH" and layer in ROUTING and layer not in widths:
            widths[layer] = float(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == master:
            master = None

text = open(globals()["def"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

layout = db.Layout()
layout.dbu = 1 / units
top = layout.create_cell("closeup")
cell_layer = layout.layer(200, 0)
macro_layer = layout.layer(201, 0)
wire_layers = {(name, lit): layout.layer(68 + index, 1 if lit else 0)
               for index, name in enumerate(ROUTING) for lit in (False, True)}
window = db.Box(int(x0 * units), int(y0 * units), int(x1 * units), int(y1 * units))

# Cells and memories
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
    master, x, y, orient = match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)
    if master not in sizes:
        continue
    width, height = (int(value * units) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if box.overlaps(window):
        top.shapes(macro_layer if width > 100 * units else cell_layer).insert(box)

# Wires, with vias drawn as small squares
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
segment = re.compile(r"(?:ROUTED|NEW) (met\d)( TAPER)? \( (\d+) (\d+)(?: \d+)? \) (?:\( (\S+) (\S+)(?: \d+)? \)|(\S+))")
for entry in nets.split(";\n"):
    words = entry.split()
    if len(words) < 2:
        continue
    lit = words[1] in highlight
    for match in segment.finditer(entry):
        layer, taper, x, y, x2, y2, via = match.groups()
        if layer not in ROUTING:
            continue
        x, y = int(x), int(y)
        half = int(widths[layer] * units / 2)
        if via is not None:
            if via.startswith("RECT"):
                continue
            box = db.Box(x - half, y - half, x + half, y + half)
        else:
            x2 = x if x2 == "*" else int(x2)
            y2 = y if y2 == "*" else int(y2)
            box = db.Box(min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)
        if box.overlaps(window):
            top.shapes(wire_layers[(layer, lit)]).insert(box)

# Picture
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer_index, color, dither, width=0):
    info = layout.get_info(layer_index)
    properties = lay.LayerProperties()
    properties.source_layer = info.layer
    properties.source_datatype = info.datatype
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(macro_layer, 0x663344, 0)
show(cell_layer, 0x333333, 1)
for name in ROUTING:
    show(wire_layers[(name, False)], FAINT[name], 0)
for name in ROUTING:
    show(wire_layers[(name, True)], BRIGHT[name], 0, 2)
view.zoom_box(db.DBox(x0, y0, x1, y1))
pixels = int(globals().get("pixels", 1200))
height = int(pixels * (y1 - y0) / (x1 - x0))
view.save_image(globals()["out"], pixels, height)
print(f"closeup_image: {globals()['out']} {pixels} x {height}")
