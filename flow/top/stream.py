# Top GDS from the final DEF, the routed tile and the kit's cell layouts

import os
import re
import sys

import pya

design = os.environ["TOP_NAME"]
def_file = os.environ["STAGE_IN"]
gds_file = os.environ["STAGE_OUT"]
empty_allowed = re.compile(os.environ["GDS_EMPTY_CELLS"])

# Read the DEF with the kit's layer map, naming every LEF by its full path because
# the technology file names its LEF relative to the DEF's folder.
technology = pya.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["TOP_MACRO_LEFS"].split()
)
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"read {def_file}: {layout.cells()} cells")
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: {def_file} has no cell {design}")

# Empty the cells that stand for LEF macros, so that the layouts read next fill
# them. The kit's SRAM has no layout and stays an empty cell. The tile's GDS holds
# the kit's cells again, so a cell that is already filled keeps its first layout.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds, merge)
    print(f"merged {gds}")

# Keep only the design's tree, and stop on any other cell without layout
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty())
missing = [name for name in empty if not empty_allowed.fullmatch(name)]
if missing:
    sys.exit(f"stream: {len(missing)} cells have no layout, such as {', '.join(missing[:5])}")
print(f"left empty, as the kit has no layout for them: {', '.join(empty) or 'none'}")
final.write(gds_file)
print(f"wrote {gds_file}: {final.cells()} cells under {design}")
