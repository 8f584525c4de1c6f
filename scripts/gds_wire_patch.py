# The stream-out reads the routed DEF, whose reader drops the default extension of a
# wire that ends in a point with an explicit extension of 0, so a few nanometres of
# such wires are missing from the GDS (they lie over the cell's own pin). This adds to
# the top cell every part of the database's wires that the top cell lacks.
# $PYTHON_EXE scripts/gds_wire_patch.py IN.gds SHAPES.txt OUT.gds
import sys

import klayout.db as db

gds, shapes, out = sys.argv[1:4]

layers = {f"M{index}": (10 * index if index > 1 else 19, 0) for index in range(1, 10)}

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
wanted = {}
with open(shapes) as source:
    for line in source:
        name, x0, y0, x1, y1 = line.split()
        if name not in layers:
            sys.exit(f"gds_wire_patch: no GDS layer for {name}")
        box = db.DBox(int(x0) / 1000.0, int(y0) / 1000.0, int(x1) / 1000.0, int(y1) / 1000.0)
        wanted.setdefault(name, db.Region()).insert(box.to_itype(layout.dbu))
if not wanted:
    sys.exit("gds_wire_patch: no wire shapes read")

added = 0
for name, region in wanted.items():
    index = layout.layer(*layers[name])
    missing = region - db.Region(top.shapes(index))
    for polygon in missing.each():
        top.shapes(index).insert(polygon)
        added += 1
    print(f"gds_wire_patch: {name} {missing.count()} pieces added")

layout.write(out)
print(f"gds_wire_patch: {added} pieces added to {top.name}")
