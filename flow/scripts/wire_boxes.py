# ===========================================================================
# wire_boxes.py : routed wire rectangles of a final database
# ===========================================================================
# Run by openroad -python: wire_boxes.py DATABASE OUTPUT
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

paths = odb.dbWirePathItr()
path = odb.dbWirePath()
segment = odb.dbWirePathShape()
count = 0
with open(sys.argv[2], "w") as output:
    output.write(f"dbu_per_micron {block.getDbUnitsPerMicron()}\n")
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    continue
                box = shape.getBox()
                output.write(f"{shape.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
                count += 1
print(f"wire_boxes: {count} wire rectangles")
if count == 0:
    sys.exit("wire_boxes: no routed wire in " + sys.argv[1])
