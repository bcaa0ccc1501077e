# Final GDS from the routed DEF and the kit's cell and memory layouts

import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# li1 to met5, whose pin shapes must also be drawn metal
METAL_LAYERS = range(67, 73)


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


names = ("def", "top", "tech", "lefs", "gds", "out")
missing = [name for name in names if name not in globals()]
if missing:
    fail("missing -rd " + ", ".join(missing))
settings = {name: globals()[name] for name in names}

# Reader settings
# The technology's layer map is used as it stands. Its LEF list counts from
# the DEF's folder, so the LEFs are given here with their full paths, or the
# vias of the DEF would be lost with only a warning.
technology = db.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = settings["lefs"].split()
lefdef.read_lef_with_def = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# Every master is taken from its own layout, never from its LEF abstract.
libraries = []
for path in settings["gds"].split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(settings["def"], options)
top = layout.cell(settings["top"])
if top is None:
    fail(f"{settings['def']} has no cell {settings['top']}")

# Cells of the libraries that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_tree()

drawn = {library.cell(index).name for library in libraries for index in range(library.cells())}
empty = []
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    if cell.name.startswith("VIA"):
        continue
    if cell.name not in drawn or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} masters have no layout, such as {', '.join(sorted(empty)[:5])}")

# Pin shapes on drawn metal
# The DEF's pins land on the pin datatype alone, where a wire of the parent
# that abuts them would not join them.
copied = 0
for layer_number in METAL_LAYERS:
    source = layout.find_layer(layer_number, PIN_DATATYPE)
    if source is None:
        continue
    target = layout.layer(layer_number, DRAWING_DATATYPE)
    shapes = top.shapes(source)
    copied += shapes.size()
    top.shapes(target).insert(shapes)
if copied == 0:
    fail("the top cell has no pin shapes")

layout.write(settings["out"])
masters = sum(1 for _ in top.each_child_cell())
print(f"stream_gds: {top.name} with {masters} child cells and {copied} pin shapes "
      f"copied to drawn metal, written to {settings['out']}")
