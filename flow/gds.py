# ------------------------------------------------------------------
# gds.py : routed DEF merged with the kit's cell layouts
# ------------------------------------------------------------------

# Run in KLayout: klayout -b -r flow/gds.py -rd def_file=X.def -rd gds_file=X.gds
#   -rd top=NAME -rd tech=X.lyt -rd layer_map=X.map -rd lefs="A.lef B.lef"
#   -rd layouts="A.gds B.gds"

import sys

import pya

lef_files = lefs.split()
layout_files = layouts.split()

# ------------------------------------------------------------------
# Routed design
# ------------------------------------------------------------------

# The LEF files and the layer map are given with full paths, so that
# nothing depends on the folder that the DEF lies in
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.map_file = layer_map
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds: {def_file} has no cell {top}")

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------

# Cells drawn from their LEF views are emptied and filled from the kit's
# GDS; vias stay as the DEF reader made them
used = set(top_cell.each_child_cell())
for index in used:
    cell = layout.cell(index)
    if not cell.name.startswith("VIA_"):
        cell.clear()

for path in layout_files:
    layout.read(path)

empty = sorted(layout.cell(index).name for index in used
               if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA_"))
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells, such as {' '.join(empty[:5])}")

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != top:
        layout.delete_cell_rec(cell.cell_index())

layout.write(gds_file)
print(f"gds: wrote {gds_file} with {len(used)} cells below {top}")
