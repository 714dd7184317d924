# ============================================================================
# sram_lef.py                 SRAM abstract with its inner wire in the gate
# ============================================================================

# The SRAM's abstract gives each input an inner wire on Metal2 that is
# already tied to the gate (ANTENNAPARTIALMETALAREA, with its ratio as
# ANTENNAMAXAREACAR). The router's antenna check and repair leave that
# ratio out, while the kit's strict deck measures the drawn wire and so
# counts it: a net into A_ADDR[1] that the router put at 195.8 read 252.2
# on the deck, 195.8 plus the pin's 55.2 plus a drawing difference of 0.5%.
# This script writes a copy of the abstract for the flow in which each
# input's gate area is shrunk so that the router's ratio limit R is met
# only where the deck's is met with a margin:
#
#   gate' = gate * (R - car) / R * (1 - margin)
#
# The copy is written into the build and used only for placement and
# routing; the SRAM's own abstract stays the one that is handed on.
#
# Usage: python3 sram_lef.py KIT_LEF OUT_LEF

import re
import sys

# The kit's cumulative area limit on Metal2 (the router reports it as the
# required ratio), and the margin kept for drawing differences, 0.5% seen
RATIO_LIMIT = 200.0
MARGIN = 0.05

kit_path, out_path = sys.argv[1:3]
lines = open(kit_path).read().split("\n")

pin = None
car = {}
gates = {}
for number, line in enumerate(lines):
    match = re.match(r"\s*PIN\s+(\S+)\s*$", line)
    if match:
        pin = match.group(1)
        continue
    if re.match(r"\s*END\s+", line) and pin and line.split()[1] == pin:
        pin = None
        continue
    if pin is None:
        continue
    match = re.match(r"\s*ANTENNAMAXAREACAR\s+(\S+)\s+LAYER\s+(\S+)\s*;", line)
    if match:
        car[(pin, match.group(2))] = float(match.group(1))
    match = re.match(r"\s*ANTENNAGATEAREA\s+(\S+)\s+LAYER\s+(\S+)\s*;", line)
    if match:
        gates[number] = (pin, match.group(2), float(match.group(1)))

if not gates:
    sys.exit(f"sram_lef.py: no ANTENNAGATEAREA in {kit_path}")

changed = 0
for number, (pin, layer, gate) in gates.items():
    ratio = car.get((pin, layer))
    if ratio is None:
        sys.exit(f"sram_lef.py: pin {pin} has a gate area on {layer} but no ANTENNAMAXAREACAR")
    if ratio >= RATIO_LIMIT:
        sys.exit(f"sram_lef.py: pin {pin} has an inner ratio of {ratio} on {layer}")
    scaled = gate * (RATIO_LIMIT - ratio) / RATIO_LIMIT * (1.0 - MARGIN)
    indent = lines[number][: len(lines[number]) - len(lines[number].lstrip())]
    lines[number] = f"{indent}ANTENNAGATEAREA {scaled:.5f} LAYER {layer} ;"
    changed += 1

header = ("# Written by flow/sram_lef.py from the kit's abstract: input gate areas\n"
          "# shrunk by each pin's inner wire ratio, for placement and routing only\n")
with open(out_path, "w") as out:
    out.write(header + "\n".join(lines))
print(f"sram_lef.py: {changed} gate areas shrunk, written {out_path}")
