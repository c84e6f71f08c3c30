import os
import re
import sys

import pya

design = os.environ["GDS_DESIGN"]
platform_dir = os.environ["PLATFORM_DIR"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEFS"].split()
cell_gds = os.environ["GDS_CELLS"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# DEF with the platform's layer map
# LEF paths are given absolute, since the technology file would look for them beside the DEF.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# cell layouts
# The LEF views of the cells are cleared and replaced by the library GDS. Vias keep their DEF shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.cell_index() != merged_top.cell_index():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1

# pin shapes on the drawing layers
# The top's wires end on the block's pins, so each pin shape (datatype 251) is also drawn as metal (datatype 0).
copied = 0
for layer_index in merged.layer_indexes():
    info = merged.get_info(layer_index)
    if info.datatype != 251:
        continue
    drawing = merged.layer(info.layer, 0)
    for shape in merged_top.shapes(layer_index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            merged_top.shapes(drawing).insert(shape)
            copied += 1
print(f"gds: {copied} pin shapes drawn as metal")

if errors:
    sys.exit(f"gds: {errors} cells without layout")
merged.write(out_file)
print(f"gds: wrote {out_file}")
