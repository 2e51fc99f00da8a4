# GDS merge

import re
import sys

import pya

# Arguments come in by klayout -rd: design, def_file, technology_file, lef_files,
# cell_gds, block_gds, allow_empty and gds_file.
lef_list = lef_files.split()
print(f"merge: {design} from {def_file}")

# Read the routed DEF with the platform's layer map
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list

# Leave out the fence and blockage outlines, which the platform's map draws
# on layers of no mask and which would land on a number the chip may use
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"merge: no cell {design} in {def_file}")

# List the masters that the LEF files define
masters = set()
for lef in lef_list:
    with open(lef) as text:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", text.read(), re.MULTILINE))

# Empty the masters, which the DEF reader drew from their abstracts
for cell in layout.each_cell():
    if cell.name in masters and cell.cell_index() != top.cell_index():
        cell.clear()

# Fill them from the cell and block layouts
for gds in cell_gds.split():
    layout.read(gds)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in block_gds.split():
    print(f"merge: block layout {gds}")
    layout.read(gds, block_options)

# Keep the design's own tree
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)

# Refuse empty cells, but the masters that have no layout
empty = []
allowed = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != design:
        if allow_empty and re.fullmatch(allow_empty, cell.name):
            allowed += 1
        else:
            empty.append(cell.name)
if empty:
    sys.exit(f"merge: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:10])}")
print(f"merge: {merged.cells()} cells, {allowed} left empty as allowed ({allow_empty})")

# Write the merged layout
merged.write(gds_file)
print(f"merge: wrote {gds_file}")
