# ============================================================================
# clock_wires.py              Clock wire shapes of a level, for its picture
# ============================================================================
#
# Usage: openroad -python -no_init -exit scripts/clock_wires.py DATABASE FILE
#
# Writes one "LAYER X1 Y1 X2 Y2" line, in um, for every wire segment of
# every clock net of the level's own routing.
import sys

import odb

database_path, out_path = sys.argv[-2:]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

count = 0
with open(out_path, "w") as out:
    for net in block.getNets():
        if net.getSigType() != "CLOCK" or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    continue
                out.write(f"{segment.layer.getName()} {shape.xMin() / units:.3f} {shape.yMin() / units:.3f} "
                          f"{shape.xMax() / units:.3f} {shape.yMax() / units:.3f}\n")
                count += 1
if count == 0:
    sys.exit(f"clock_wires.py: no routed clock wire in {database_path}")
print(f"clock_wires.py: {count} clock wire shapes written to {out_path}")
