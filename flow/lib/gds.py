# ==============================================================================
# gds.py  --  stream out a routed DEF with the cells' layouts
# ==============================================================================

import os
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"gds: {name} is not set")
    return value


def paths(name):
    found = [os.path.abspath(path) for path in os.environ.get(name, "").split()]
    for path in found:
        if not os.path.isfile(path):
            sys.exit(f"gds: {path} does not exist")
    return found


# ------------------------------------------------------------------------------
# Reader settings from the kit's layer map
# ------------------------------------------------------------------------------

technology = db.Technology()
technology.load(setting("GDS_TECH"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# LEF paths are given whole, since the reader would count relative ones from
# the DEF's folder and drop the vias without an error
lefdef.lef_files = paths("GDS_LEF")
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = paths("GDS_CELLS")
lefdef.macro_resolution_mode = 2

# ------------------------------------------------------------------------------
# Read, check and write
# ------------------------------------------------------------------------------

layout = db.Layout()
layout.read(setting("GDS_DEF"), options)
top = layout.top_cell()

# Macros that have no layout of their own are written as empty cells
for name in os.environ.get("GDS_EMPTY", "").split():
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"gds: macro {name} is not in the layout")
    cell.clear()

missing = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in os.environ.get("GDS_EMPTY", "").split():
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")

layout.write(setting("GDS_OUT"))
print(f"gds: {top.name} written with {layout.cells()} cells")
