# GDS of a routed level

import os
import sys

import klayout.db as db


def words(name):
    return [word for word in os.environ.get(name, "").split() if word]


design = os.environ["GDS_DEF"]
target = os.environ["GDS_OUT"]
with open(design) as text:
    top_name = next(line.split()[1] for line in text if line.startswith("DESIGN "))

# Routing, pins and supply wires from the DEF, on the kit's layer map
config = db.LEFDEFReaderConfiguration()
config.map_file = os.environ["GDS_MAP"]
config.lef_files = words("GDS_LEF")
config.read_lef_with_def = False
config.produce_cell_outlines = False
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(design, options)
print(f"read {design}: {layout.cells()} cells")

# Cell, SRAM and block layouts in place of their abstracts
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for gds in words("GDS_CELLS"):
    source = db.Layout()
    source.read(gds)
    drawn.update(cell.name for cell in source.each_cell())
    layout.read(gds, merge)
    print(f"merged {gds}")

# Keep only the design's own tree
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {design}")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Every LEF macro that the design places must have a drawn layout
macros = set()
for lef in words("GDS_LEF"):
    with open(lef) as text:
        macros.update(line.split()[1] for line in text if line.startswith("MACRO "))
used = set(top.called_cells())
missing = sorted(name for name in (layout.cell(index).name for index in used) if name in macros and name not in drawn)
if missing:
    sys.exit(f"cells without a layout: {' '.join(missing[:20])}")

layout.write(target)
print(f"wrote {target}: {len(used)} cells under {top_name}")
