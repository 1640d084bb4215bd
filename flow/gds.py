# ----------------------------------------------------------------
# gds.py  DEF to GDS with the kit's cell and SRAM layouts
# ----------------------------------------------------------------

import re
import sys

import klayout.db as db

arguments = sys.argv[1:]
split = arguments.index("--")
def_file, gds_file, map_file, *lef_files = arguments[:split]
layout_files = arguments[split + 1:]

# Cells come from the kit's GDS, so the DEF reader leaves them empty.
# The LEF files are named here, because the kit's layer properties
# would look for them beside the DEF.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.produce_lef_pins = True

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in layout_files:
    layout.read(path, merge)

# The SRAM layouts hold empty bit-cell placeholders, which are allowed.
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.cell_index() != top.cell_index() and not placeholder.fullmatch(cell.name)]
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)[:20]))

# Library cells that the design does not use are dropped.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(gds_file)
print(f"wrote {gds_file} with top cell {top.name}")
