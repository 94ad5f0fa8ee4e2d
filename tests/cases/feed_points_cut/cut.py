# Top grid without VSS straps over the application

import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
outline = block.findInst("u_app").getBBox()

# Remove every M7 shape of VSS that overlaps the application
removed = 0
for swire in block.findNet("VSS").getSWires():
    for box in list(swire.getWires()):
        if box.isVia() or box.getTechLayer().getName() != "M7":
            continue
        if box.xMax() > outline.xMin() and box.xMin() < outline.xMax():
            odb.dbSBox.destroy(box)
            removed += 1
print(f"cut: {removed} VSS straps removed over u_app", flush=True)

odb.write_db(db, target)
