# ----------------------------------------------------------------------
# gds.py                      Top level GDS with the partitions merged
# ----------------------------------------------------------------------
import os
import re
import sys

import pya

design_top = os.environ["DESIGN_TOP"]
output = os.environ["OUTPUT"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
cell_gds = os.environ["GDS_FILES"].split()
partition_gds = os.environ.get("PARTITION_GDS", "").split()

# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------
# The technology names its LEF files relative to the DEF, so they are
# given here with their full paths.
technology = pya.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEF_FILES"].split()]
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(os.environ["INPUT"], options)
top = layout.cell(design_top)
if top is None:
    sys.exit(f"gds: no cell {design_top} in {os.environ['INPUT']}")


# ----------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------
# Each LEF stand-in that a cell library has is cleared, and the library
# is read on top of it. Unused library cells stay as loose top cells
# until the end.
kit_names = set()
for path in cell_gds:
    library = pya.Layout()
    library.read(path)
    kit_names |= {cell.name for cell in library.each_cell()}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in kit_names:
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.AddToCell
for path in cell_gds:
    layout.read(path, merge)

# ----------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------
# A partition's GDS also holds kit cells and vias. In a copy of it, those
# that the top has already are emptied, so that merging the copy adds
# only the partition itself. A via of the same name but other shapes is
# kept under a new name.
def same_shapes(cell, other):
    source = cell.layout()
    for layer in source.layer_indexes():
        found = layout.find_layer(source.get_info(layer))
        count = cell.shapes(layer).size()
        if count != (other.shapes(found).size() if found is not None else 0):
            return False
    return cell.bbox() == other.bbox()


scratch = output + ".partition.gds"
for path in partition_gds:
    source = pya.Layout()
    source.read(path)
    suffix = os.path.splitext(os.path.basename(path))[0]
    blocks = {cell.name for cell in source.top_cells()}
    for name in blocks:
        if layout.cell(name) is None:
            sys.exit(f"gds: {design_top} has no instance of {name} from {path}")
        layout.cell(name).clear()

    renamed = 0
    for cell in list(source.each_cell()):
        target = layout.cell(cell.name)
        if cell.name in blocks or target is None or target.is_empty():
            continue
        if cell.name in kit_names or same_shapes(cell, target):
            cell.clear()
        else:
            cell.name = f"{cell.name}_{suffix}"
            renamed += 1

    source.write(scratch)
    layout.read(scratch, merge)
    os.remove(scratch)
    print(f"gds: merged {path}, {renamed} cells renamed")

# ----------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = sorted(layout.cell(index).name for index in top.called_cells()
                 if layout.cell(index).is_empty() and not allow_empty.match(layout.cell(index).name))
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")

layout.write(output)
print(f"gds: {output}, {layout.cells()} cells")
