import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_options import lefdef_options

# COLOURS
BACKGROUND = 0xFFFFFF
DIE = 0x606060
CELLS = 0xE4E4E4
CELL_EDGE = 0x9A9A9A
MACRO_FILL = 0x6F8FC0
MACRO_EDGE = 0x1F3A66
PAIR_EDGE = 0x000000
DENSITY = [0xFFF1C9, 0xFFDC8C, 0xFFC05A, 0xF8963A, 0xE0602A]   # light to dense
SIGNAL_LAYERS = ["M2", "M3", "M4"]
TILE = 2.0   # um, side of a routing density tile
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# LOAD
# Power nets, vias, pins and labels are left out, because the M8 and M9 mesh and the via arrays
# otherwise cover the whole block at this scale.
options = lefdef_options(tech, lefs.split())
config = options.lefdef_config
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_labels = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.instance_property_name = "name"
options.lefdef_config = config

design = pya.Layout()
design.read(layout, options)
top = design.top_cell()

# CELL SIZES
# Taken from the LEF files, since the cells are read without shapes.
sizes = {}
for lef in lefs.split():
    with open(lef) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = pya.DBox(0, 0, float(size.group(1)), float(size.group(2))).to_itype(design.dbu)

# CELL AREA AND MACROS
# Macros that share a channel are framed together: the two halves of a bank, and neighbouring
# packet map and stream table wrappers.
def pair_key(name):
    name = name.replace("\\", "")
    bank = re.search(r"g_bank\[(\d+)\]", name)
    if bank:
        return "bank" + bank.group(1)
    wrapper = re.search(r"g_(pmap|stab)\[(\d+)\]", name)
    if wrapper:
        return wrapper.group(1) + str(int(wrapper.group(2)) // 2)
    return name


cell_region = pya.Region()
macro_region = pya.Region()
pairs = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.name not in sizes or PHYSICAL_ONLY.match(cell.name):
        continue
    box = sizes[cell.name].transformed(instance.trans)
    if cell.name.startswith("fakeram"):
        macro_region.insert(box)
        key = pair_key(str(instance.property("name")))
        pairs[key] = pairs.get(key, pya.Box()) + box
    else:
        cell_region.insert(box)
margin = int(round(0.6 / design.dbu))
pair_frames = pya.Region([box.enlarged(margin, margin) for box in pairs.values()])
macro_count = macro_region.count()

# Gaps of up to four microns between placed cells are closed and small islands dropped, so the
# area reads as a few outlines.
close = int(round(2.0 / design.dbu))
cell_area = cell_region.merged().sized(close).sized(-close)
cell_area = pya.Region([polygon for polygon in cell_area.each() if polygon.area() * design.dbu ** 2 > 20.0])
print(f"picture: {macro_count} macros in {len(pairs)} groups, {cell_region.count()} cells")

# ROUTING DENSITY
# Share of each tile covered by signal wires on the three layers together.
die = pya.Region(top.begin_shapes_rec(design.find_layer(pya.LayerInfo("DIEAREA")))).bbox()
tile = int(round(TILE / design.dbu))
columns = (die.width() + tile - 1) // tile
rows = (die.height() + tile - 1) // tile
coverage = [[0.0] * columns for _ in range(rows)]
for name in SIGNAL_LAYERS:
    index = design.find_layer(pya.LayerInfo(name))
    if index is None:
        continue
    wires = pya.Region(top.begin_shapes_rec(index)).merged()
    raster = wires.rasterize(die.p1, pya.Vector(tile, tile), pya.Vector(tile, tile), columns, rows)
    for row in range(rows):
        for column in range(columns):
            coverage[row][column] += raster[row][column] / (tile * tile * len(SIGNAL_LAYERS))

# Levels are relative to the densest tile, and tiles under a tenth of it stay uncoloured.
levels = [pya.Region() for _ in DENSITY]
peak = max(max(line) for line in coverage)
for row in range(rows):
    for column in range(columns):
        share = coverage[row][column] / peak if peak > 0 else 0.0
        if share < 0.1:
            continue
        level = min(len(DENSITY) - 1, int(share * len(DENSITY)))
        x = die.left + column * tile
        y = die.bottom + row * tile
        levels[level].insert(pya.Box(x, y, x + tile, y + tile))
print(f"picture: peak signal coverage {100 * peak:.0f}% of a {TILE:g} um tile on {'-'.join(SIGNAL_LAYERS)}")

# DRAWING
def add_layer(number, region):
    index = design.layer(number, 0)
    top.shapes(index).insert(region)
    return number


view = pya.LayoutView()
cellview = view.show_layout(design, False)
view.set_config("background-color", f"#{BACKGROUND:06x}")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()


def show(number, fill, frame, pattern=0, width=1):
    props = pya.LayerPropertiesNode()
    props.source = f"{number}/0@{cellview + 1}"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = pattern
    props.width = width
    view.insert_layer(view.end_layers(), props)


# The die is painted first, because the saved image does not take the background colour.
show(add_layer(1000, pya.Region(die)), BACKGROUND, DIE, width=2)
show(add_layer(1001, cell_area), CELLS, CELLS)
for level, colour in enumerate(DENSITY):
    show(add_layer(1010 + level, levels[level].merged() & cell_area), colour, colour)
show(add_layer(1003, cell_area), BACKGROUND, CELL_EDGE, pattern=1)
show(add_layer(1002, macro_region), MACRO_FILL, MACRO_EDGE)
show(add_layer(1004, pair_frames), BACKGROUND, PAIR_EDGE, pattern=1, width=2)

view.max_hier()
frame = die.to_dtype(design.dbu).enlarged(2.0, 2.0)
view.zoom_box(frame)
height = int(round(int(width) * frame.height() / frame.width()))
view.save_image(image, int(width), height)
print(f"picture: {image} {width} x {height}")
