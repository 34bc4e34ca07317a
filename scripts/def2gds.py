# GDS of the routed block: the DEF's wiring merged with the kit's cell layouts (klayout -zz -r, values by -rd)
import re
import sys

import pya

# Values given with -rd: def_file, gds_file, top, tech_file, lef_files, cell_gds, allow_empty
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
# The technology names its LEF files relative to the DEF's folder, so they are given here in full.
options.lefdef_config.lef_files = lef_files.split()

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cell views from the LEF are emptied and replaced by the kit's layouts. Vias stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# Pin shapes of the block, written on the pin purpose, are copied to the drawing purpose so that wires
# that reach a pin from above see metal there.
pin_layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        pin_layers[index] = layout.layer(info.layer, 0)
top_cell = layout.cell(top)
copied = 0
for pin_layer, drawing_layer in pin_layers.items():
    for shape in top_cell.shapes(pin_layer).each(pya.Shapes.SBoxes | pya.Shapes.SPolygons):
        top_cell.shapes(drawing_layer).insert(shape)
        copied += 1
print(f"Pin shapes copied to drawing: {copied}")

# Only the top and what it places go out.
out = pya.Layout()
out.dbu = layout.dbu
out.create_cell(top).copy_tree(top_cell)

allowed = re.compile(allow_empty)
errors = 0
for cell in out.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"Black box: {cell.name}")
        else:
            print(f"ERROR: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"ERROR: {cell.name} is placed nowhere")
        errors += 1

# Without timestamps, so that a rebuild gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
out.write(gds_file, save)
print(f"Wrote {gds_file} with {out.cells()} cells")
sys.exit(1 if errors else 0)
