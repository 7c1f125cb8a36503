# ----------------------------------------------------------------------------
# gds_merge.py
# Stream of the routed partition with cell layouts
# ----------------------------------------------------------------------------

import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
design = os.environ["GDS_DESIGN"]
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
lef_files = os.environ["GDS_LEFS"].split()
cell_gds = os.environ["GDS_CELLS"].split()
empty_cells = re.compile(os.environ["GDS_EMPTY"])

# Technology with absolute LEF paths, since the kit's names them from its own folder
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# DEF first, then the cells' layouts in place of their abstracts
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in cell_gds:
    layout.read(stream)

# Only the design's own tree is kept
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.name == design:
        continue
    if cell.is_empty() and not empty_cells.search(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed")
        errors += 1

vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
print(f"gds: {result.cells()} cells, {vias} vias")
if vias == 0:
    print("gds: no vias, so the technology LEF was not read")
    errors += 1

result.write(out_file)
sys.exit(1 if errors else 0)
