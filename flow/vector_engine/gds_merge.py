# ----------------------------------------------------------------------------
# gds_merge.py
# Stream of the routed top, alone or flat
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
partition = os.environ["GDS_PARTITION"]
partition_gds = os.environ.get("GDS_PARTITION_STREAM", "")
empty_cells = re.compile(os.environ["GDS_EMPTY"])

# ----------------------------------------------------------------------------
# Top from its DEF
# ----------------------------------------------------------------------------

# Technology with absolute LEF paths, since the kit's names them from its own folder
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

kit_names = set()
for stream in cell_gds:
    kit = pya.Layout()
    kit.read(stream)
    kit_names.update(cell.name for cell in kit.each_cell())

# ----------------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------------

def drawing(source, cell):
    shapes = {}
    for index in source.layer_indexes():
        info = source.get_info(index)
        found = sorted(str(shape) for shape in cell.shapes(index).each())
        if found:
            shapes[(info.layer, info.datatype)] = found
    return shapes


# The partition's own vias may share names with the top's. A via drawn alike is taken from
# the top, and one drawn otherwise is renamed before the partition's stream is read.
if partition_gds:
    block = pya.Layout()
    block.read(partition_gds)
    for cell in block.each_cell():
        if cell.name == partition or cell.name in kit_names or empty_cells.search(cell.name):
            continue
        if layout.has_cell(cell.name):
            if drawing(block, cell) == drawing(layout, layout.cell(cell.name)):
                cell.clear()
            else:
                cell.name = f"{partition}_{cell.name}"
    renamed = os.path.join(os.path.dirname(out_file), f"{partition}_renamed.gds")
    block.write(renamed)
    layout.read(renamed)
    os.remove(renamed)

# Kit cells replace their abstracts whole, so cells that the partition's stream filled
# are not drawn twice
kit_options = pya.LoadLayoutOptions()
kit_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for stream in cell_gds:
    layout.read(stream, kit_options)

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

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
