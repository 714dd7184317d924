# ============================================================================
# lef_antennas.py             Antenna areas on an abstract's pins
# ============================================================================

# write_abstract_lef gives a block's pins no antenna areas, so a router or
# antenna check above the block sees no gate behind an input and no
# diffusion on an output. Each pin gets them here from the block's own
# database: the gate area of every cell input on the pin's net, the
# diffusion of every driver and diode on it, and, once the block is
# routed, its own wire on each layer.
#
# Usage: openroad -python -no_init -exit lef_antennas.py DATABASE LEF

import re
import sys

import odb

database_path, lef_path = sys.argv[-2:]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()

# ---------------------------------------------------------- pin areas ----
def wire_areas(net):
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            shape = segment.shape
            if shape.isVia():
                continue
            layer = segment.layer.getName()
            area = shape.getDX() * shape.getDY() / units / units
            areas[layer] = areas.get(layer, 0.0) + area
    return areas


annotations = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if iterm.isInputSignal() and mterm.hasDefaultAntennaModel():
            gate += sum(area for area, layer in mterm.getDefaultAntennaModel().getGateArea())
        diffusion += sum(area for area, layer in mterm.getDiffArea())
    lines = []
    if gate > 0:
        lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
    for layer, area in sorted(wire_areas(net).items()):
        lines.append(f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;")
    annotations[bterm.getName()] = lines

# -------------------------------------------------------- LEF rewrite ----
with open(lef_path) as handle:
    text = handle.read().split("\n")

written = []
pin = None
annotated = 0
for line in text:
    match = re.match(r"^\s*PIN\s+(\S+)\s*$", line)
    if match:
        pin = match.group(1)
    elif pin is not None and re.match(r"^\s*PORT\s*$", line):
        if pin in annotations:
            if any("ANTENNA" in previous for previous in written[-4:]):
                sys.exit(f"lef_antennas.py: pin {pin} of {lef_path} already has antenna areas")
            written.extend(annotations.pop(pin))
            annotated += 1
        pin = None
    written.append(line)

if annotations:
    sys.exit(f"lef_antennas.py: {len(annotations)} signal and clock pins not found in {lef_path}, "
             f"first {sorted(annotations)[0]}")
if annotated == 0:
    sys.exit(f"lef_antennas.py: no signal or clock pin found in {lef_path}")

with open(lef_path, "w") as handle:
    handle.write("\n".join(written))
print(f"lef_antennas.py: antenna areas on {annotated} pins of {lef_path}")
