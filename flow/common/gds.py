# ----------------------------------------------------------------------
# gds.py                      GDS of a DEF with the kit's cells
# ----------------------------------------------------------------------
import os
import re
import sys

import pya

design_top = os.environ["DESIGN_TOP"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------
# The technology lists the LEF files by name only. They are read from
# their full paths here, so that the DEF can lie in any folder.
technology = pya.Technology()
technology.load(os.environ["LAYER_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(os.environ["INPUT"], options)
top = layout.cell(design_top)
if top is None:
    print(f"gds: no cell {design_top} in {os.environ['INPUT']}", file=sys.stderr)
    os._exit(1)

# ----------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------
# Each cell's LEF stand-in is cleared and filled from the kit's GDS.
library = pya.Layout()
for path in os.environ["GDS_FILES"].split():
    library.read(path)

# Vias of the DEF are cells of their own and keep their shapes
masters = set()
for path in os.environ["LEF_FILES"].split():
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))

missing = []
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    source = library.cell(cell.name)
    if source is None:
        if not allow_empty.match(cell.name):
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

# klayout ends with status 0 after sys.exit, so a failure leaves by os._exit
if missing:
    print(f"gds: no layout for {len(missing)} cells, such as {sorted(missing)[:5]}", file=sys.stderr)
    os._exit(1)

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------
layout.cleanup([])
layout.write(os.environ["OUTPUT"])
print(f"gds: {os.environ['OUTPUT']}, {layout.cells()} cells")
