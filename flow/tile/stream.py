# Tile GDS from the final DEF and the kit's cell layouts

import os
import sys

import pya

design = os.environ["TILE_TOP"]
def_file = os.environ["STAGE_IN"]
gds_file = os.environ["STAGE_OUT"]

# Read the DEF with the kit's layer map. The technology file names its LEF relative
# to the DEF's folder, so name every LEF here by its full path instead.
technology = pya.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"read {def_file}: {layout.cells()} cells")
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: {def_file} has no cell {design}")

# Empty the cells that stand for LEF macros, so that the kit's layouts fill them.
# Vias that the DEF defines keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds)
    print(f"merged {gds}")

# Keep only the design's tree, and stop on any cell that has no layout
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
missing = [cell.name for cell in final.each_cell() if cell.is_empty()]
if missing:
    sys.exit(f"stream: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")
final.write(gds_file)
print(f"wrote {gds_file}: {final.cells()} cells under {design}")
