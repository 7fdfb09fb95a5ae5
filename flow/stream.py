import sys

import pya

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = range(67, 73)  # li1 to met5


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


# CELL LAYOUTS
cell_layouts = []
for path in gds.split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF WITH ITS LEFS
# Every cell takes its layout from the GDS files, none from its LEF, so a missing layout shows as an
# empty cell and is refused below.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts
design = pya.Layout()
design.read(design_def, options)
top = design.top_cell()

# Every master that the DEF places must come from a GDS file.
drawn = {cell.name for layout in cell_layouts for cell in layout.each_cell()}
masters = set()
with open(design_def) as text:
    inside = False
    for line in text:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            masters.add(line.split()[2])
missing = sorted(masters - drawn)
if missing:
    fail(f"no layout for {len(missing)} masters: {' '.join(missing[:10])}")
empty = [design.cell(index).name for index in top.each_child_cell() if design.cell(index).is_empty()]
if empty:
    fail(f"empty cells: {' '.join(sorted(empty)[:10])}")

# PIN SHAPES
# The DEF's pins stream to the pin datatype only. A copy on the drawing datatype lets a wire of the
# level above join them, and lets the rule deck count them as metal.
copied = 0
for layer in METAL_LAYERS:
    source = design.find_layer(layer, PIN_DATATYPE)
    if source is None:
        continue
    target = design.layer(layer, DRAWING_DATATYPE)
    for shape in top.shapes(source).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(target).insert(shape)
            copied += 1
if copied == 0:
    fail("the DEF has no pin shapes")

design.write(out)
print(f"stream: {top.name} with {top.child_cells()} cells, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")
