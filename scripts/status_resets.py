# ============================================================================
# status_resets.py            Resets of core flops read by clk_lite
# ============================================================================
import json
import re
import sys

TOP = "orkney"
GATE = "u_clocks.u_lite_gate"
GATE_CELL = "sg13g2_slgcp_1"
BLACKBOXES = {"march", "sg13g2_slgcp_1", "RM_IHPSG13_2P_512x32_c2_bm_bist"}

# Ports held low in functional mode
FUNCTIONAL_LOW = ("test_mode", "scan_en")

# Flop types: data ports, asynchronous ports
FLOPS = {
    "$dff":    (("D",), ()),
    "$dffe":   (("D", "EN"), ()),
    "$sdff":   (("D", "SRST"), ()),
    "$sdffe":  (("D", "SRST", "EN"), ()),
    "$sdffce": (("D", "SRST", "EN"), ()),
    "$adff":   (("D",), ("ARST",)),
    "$adffe":  (("D", "EN"), ("ARST",)),
    "$aldff":  (("D",), ("ALOAD", "AD")),
    "$aldffe": (("D", "EN"), ("ALOAD", "AD")),
    "$dffsr":  (("D",), ("SET", "CLR")),
    "$dffsre": (("D", "EN"), ("SET", "CLR")),
}

# Combinational cells whose output bit i depends on input bit i alone
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bwmux"}

# Combinational cells whose every output bit depends on every input bit
WHOLE = {
    "$add", "$sub", "$neg", "$mul", "$eq", "$ne", "$lt", "$le", "$gt", "$ge",
    "$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or",
    "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl",
    "$sshr", "$shift", "$shiftx", "$bmux", "$demux", "$pmux",
}


def fail(message):
    print(f"ERROR {message}")
    print("STATUS RESETS FAIL")
    sys.exit(1)


def group_name(cell):
    name = re.sub(r"^\$driver\$|^\\", "", cell)
    name = re.sub(r"\$\d+$", "", name)
    return re.sub(r"\[\d+\]", "", name)


# ============================================================================
#  Netlist
# ============================================================================
if len(sys.argv) != 2:
    fail("usage: status_resets.py NETLIST.json")
try:
    with open(sys.argv[1]) as handle:
        module = json.load(handle)["modules"][TOP]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the {TOP} netlist from {sys.argv[1]}: {error!r}")

cells = module["cells"]
driver = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for bit in port["bits"]:
            driver[bit] = ("input", name)
for name, cell in cells.items():
    for port, direction in cell["port_directions"].items():
        if direction == "output":
            for index, bit in enumerate(cell["connections"][port]):
                driver[bit] = (name, port, index)

# Arrays are kept as memories, and a memory without write ports is a table
writers = {}
for cell in cells.values():
    if cell["type"] == "$memwr_v2":
        writers.setdefault(cell["parameters"]["MEMID"], set()).add(cell["connections"]["CLK"][0])

low = set()
for name in FUNCTIONAL_LOW:
    if name not in module["ports"]:
        fail(f"no port {name}")
    low.update(module["ports"][name]["bits"])


def constant(bit):
    if bit in ("0", "1", "x", "z"):
        return bit
    if bit in low:
        return "0"
    return None


def inputs_of(name, port, index):
    cell = cells[name]
    kind = cell["type"]
    pins = cell["connections"]
    inputs = [bits for key, bits in pins.items() if cell["port_directions"][key] == "input"]
    if kind == "$mux":
        select = constant(pins["S"][0])
        if select in ("0", "1"):
            return [pins["B" if select == "1" else "A"][index]]
        return [pins["A"][index], pins["B"][index], pins["S"][0]]
    if kind in BITWISE and all(len(bits) == len(pins[port]) for bits in inputs):
        return [bits[index] for bits in inputs]
    if kind in BITWISE or kind in WHOLE:
        return [bit for bits in inputs for bit in bits]
    fail(f"unknown cell type {kind} ({name}) in a cone")


def sources(start):
    found = set()
    seen = set()
    stack = list(start)
    while stack:
        bit = stack.pop()
        if bit in seen or constant(bit) is not None:
            continue
        seen.add(bit)
        if bit not in driver:
            found.add(("undriven", str(bit)))
            continue
        source = driver[bit]
        if source[0] == "input":
            found.add(source)
            continue
        cell = cells[source[0]]
        if cell["type"] in FLOPS:
            found.add(("flop", source[0]))
        elif cell["type"] in BLACKBOXES:
            found.add(("blackbox", source[0]))
        elif cell["type"] == "$memrd_v2":
            if int(cell["parameters"]["CLK_ENABLE"], 2):
                fail(f"clocked read port {source[0]}")
            memory = cell["parameters"]["MEMID"]
            if memory in writers:
                found.add(("memory", memory))
            stack.extend(cell["connections"]["ADDR"] + cell["connections"]["EN"])
        else:
            stack.extend(inputs_of(*source))
    return found


def clocks(kind, source):
    if kind == "memory":
        return writers[source]
    return {cells[source]["connections"]["CLK"][0]}


def async_sources(kind, source):
    if kind == "memory":
        return set()
    pins = cells[source]["connections"]
    return sources(bit for port in FLOPS[cells[source]["type"]][1] for bit in pins[port])


# ============================================================================
#  Register domain
# ============================================================================
gates = [cell for name, cell in cells.items()
         if cell["type"] == GATE_CELL and name.startswith(GATE + ".")]
if len(gates) != 1:
    fail(f"expected one {GATE_CELL} under {GATE}, found {len(gates)}")
clk_lite = gates[0]["connections"]["GCLK"][0]

lite_flops = [name for name, cell in cells.items()
              if cell["type"] in FLOPS and cell["connections"]["CLK"][0] == clk_lite]
if not lite_flops:
    fail("no flop on clk_lite")

# ============================================================================
#  Sampled flops
# ============================================================================
sampled = set()
for name in lite_flops:
    pins = cells[name]["connections"]
    for kind, source in sources(bit for port in FLOPS[cells[name]["type"]][0]
                                for bit in pins[port]):
        if kind in ("blackbox", "undriven"):
            fail(f"{group_name(name)} on clk_lite reads {kind} {source}")
        if kind in ("flop", "memory") and clocks(kind, source) != {clk_lite}:
            sampled.add((kind, source))
if not sampled:
    fail("no flop outside clk_lite reaches a clk_lite flop")

# ============================================================================
#  Reset of each sampled flop
# ============================================================================
groups = {}
for kind, source in sampled:
    groups.setdefault(group_name(source), set()).update(async_sources(kind, source))

print(f"{'Sampled flop':<40} {'Reset source':<56} Verdict")
violations = 0
for group in sorted(groups):
    notes = []
    verdict = "pass"
    for kind, source in sorted(groups[group]):
        if kind == "input":
            notes.append(f"{source} (pin)")
            verdict = "FAIL"
        elif kind in ("flop", "memory") and async_sources(kind, source):
            pins = sorted(name if where == "input" else group_name(name)
                          for where, name in async_sources(kind, source))
            notes.append(f"{group_name(source)} (asserted from {', '.join(pins)})")
            verdict = "FAIL"
        elif kind in ("flop", "memory"):
            notes.append(f"{group_name(source)} (synchronous assertion)")
        else:
            fail(f"reset of {group} comes from {kind} {source}")
    if verdict == "FAIL":
        violations += 1
    print(f"{group:<40} {'; '.join(notes) or 'none':<56} {verdict}")

print()
print(f"clk_lite flops {len(lite_flops)}, sampled flop groups {len(groups)}, "
      f"pass {len(groups) - violations}, fail {violations}")
if violations:
    print("STATUS RESETS FAIL")
    sys.exit(1)
print("STATUS RESETS PASS")
