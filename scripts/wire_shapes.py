# Writes every routed wire shape of a database, vias aside, as "LAYER x0 y0 x1 y1" in
# nanometres (database units of 1000 per um, checked). Run as: openroad -python -exit scripts/wire_shapes.py DB OUT
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
if block.getDbUnitsPerMicron() != 1000:
    sys.exit("wire_shapes: the database unit is not 1 nm")
count = 0
with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    continue
                out.write(f"{box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
                count += 1
print(f"wire_shapes: {count} shapes of {block.getName()}")
if count == 0:
    sys.exit("wire_shapes: no routed wire in the database")
