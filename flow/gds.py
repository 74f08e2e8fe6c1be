"""GDS of the routed block: the DEF's wires and vias with the kit's cell layouts merged in.

usage: gds.py DEF GDS LAYER_TECH TECH_LEF LEF_LIST CELL_GDS...
"""
import sys

import klayout.db as db

def_path, gds_path, tech_path, tech_lef, lef_list, *cell_gds = sys.argv[1:]

# Layer map and reader options from the platform's technology file.
# LEF paths are given in full, because the file's own count from the DEF's
# folder and lose the vias without an error.
tech = db.Technology()
tech.load(tech_path)
options = tech.load_layout_options
config = options.lefdef_config
with open(lef_list) as listing:
    config.lef_files = [tech_lef] + [line.strip() for line in listing if line.strip()]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Cell layouts
library = db.Layout()
for path in cell_gds:
    library.read(path)
merged = set()
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        continue
    cell.clear()
    cell.copy_tree(source)
    merged.add(cell.name)

# Every standard cell must have its layout; the macros have none in the kit
# and stay black boxes with their LEF pins.
unmerged = sorted({layout.cell(index).name for index in top.called_cells()} - merged)
unexpected = [name for name in unmerged if "_ASAP7_75t_" in name]
if unexpected:
    sys.exit(f"gds: no layout for {len(unexpected)} cells, such as {unexpected[:5]}")
black_boxes = [name for name in unmerged if name.startswith("fakeram")]

layout.write(gds_path)
print(f"gds: {len(merged)} cells merged, black boxes {black_boxes}, wrote {gds_path}")
