# Merges the cells' layouts and the block's GDS into the pair's routed DEF. The block's
# GDS holds the standard cells that it uses, so a cell can come from two files: the last
# file read replaces it, where KLayout's default would draw its shapes twice.
# Run as: klayout -zz -rd design_name=... -rd in_def=... -rd in_files='...' \
#   -rd out_file=... -rd tech_file=... -rd allow_empty=REGEX -r scripts/pair_gds.py
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
layout = pya.Layout()
layout.read(in_def, tech.load_layout_options)
top_index = layout.cell(design_name).cell_index()

# the DEF's cells are placeholders, apart from its vias and fill
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in in_files.split():
    print(f"pair_gds: reading {name}")
    layout.read(name, options)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design_name).copy_tree(layout.cell(design_name))

errors = 0
allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"pair_gds: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print(f"pair_gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out_file)
print(f"pair_gds: {out_file} written, {merged.cells()} cells")
