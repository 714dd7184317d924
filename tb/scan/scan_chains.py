#!/usr/bin/env python3
# ============================================================================
# scan_chains.py              Scan chain trace through a gate netlist
# ============================================================================
import argparse
import json
import re
import sys

# ============================================================================
#  Cell classes
# ============================================================================
BUFFER   = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LATCH    = re.compile(r"sg13g2_dl[lh]\w*_\d+$")
MAX_HOPS = 64

# ============================================================================
#  Netlist reader
# ============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name      = name
        self.ranges    = {}
        self.outputs   = set()
        self.instances = {}
        self.assigns   = []


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def expand(module, tokens, position):
    """Reads one expression at position and returns its bits, msb first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expand(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", token):
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[token.split("'")[1][0].lower()]
        width = int(token.split("'")[0])
        digits = token.split("'")[1][1:].replace("_", "")
        value = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [bit_name(name, i) for i in range(high, low + step, step)], position + 5
        return [bit_name(name, high)], position + 3
    if name in module.ranges and module.ranges[name] is not None:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [bit_name(name, i) for i in range(high, low + step, step)], position
    return [name], position


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokens_of(handle.read())
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1])
                modules[module.name] = module
                position = tokens.index(";", position) + 1
                continue
            if token == "endmodule":
                module = None
                position += 1
                continue
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if module is None or not statement:
                continue
            kind = statement[0]
            if kind in ("input", "output", "inout", "wire", "reg", "tri"):
                declared = statement[1:]
                if declared and declared[0] in ("wire", "reg", "logic", "signed"):
                    declared = declared[1:]
                bounds = None
                if declared and declared[0] == "[":
                    bounds = (int(declared[1]), int(declared[3]))
                    declared = declared[5:]
                for name in declared:
                    if name == ",":
                        continue
                    module.ranges[name] = bounds
                    if kind == "output":
                        module.outputs.add(name)
                continue
            if kind == "assign":
                equals = statement.index("=")
                left, _ = expand(module, statement, 1)
                right, _ = expand(module, statement, equals + 1)
                module.assigns.extend(zip(left, right))
                continue
            if kind in ("supply0", "supply1", "parameter", "localparam", "timescale"):
                continue
            # Instance: cell [#(...)] name ( .pin(expr), ... )
            cell = kind
            cursor = 1
            if statement[cursor] == "#":
                depth = 0
                while True:
                    if statement[cursor] == "(":
                        depth += 1
                    elif statement[cursor] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    cursor += 1
                cursor += 1
            name = statement[cursor]
            pins = {}
            cursor += 2
            while cursor < len(statement) - 1:
                if statement[cursor] == ".":
                    pin = statement[cursor + 1]
                    if statement[cursor + 3] == ")":
                        bits = []
                        cursor += 4
                    else:
                        bits, cursor = expand(module, statement, cursor + 3)
                        cursor += 1
                    pins[pin] = bits
                else:
                    cursor += 1
            module.instances[name] = (cell, pins)
    return modules


# ============================================================================
#  Chain trace
# ============================================================================
class Tracer:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads  = {}
        self.pin_bits = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                width = len(bits)
                for offset, net in enumerate(bits):
                    bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    self.loads.setdefault(net, []).append((name, bit))
                    self.pin_bits[(name, bit)] = net
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("=", left))

    def net(self, instance, pin):
        return self.pin_bits.get((instance, pin))

    def next_elements(self, net, invert, hops=0):
        """Chain elements reached from a net through buffers and inverters."""
        found = []
        if hops > MAX_HOPS or net is None or net.startswith("1'b"):
            return found
        match = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if match and "scan_out" in self.module.outputs:
            found.append(("port", int(match.group(1)), invert))
        for instance, pin in self.loads.get(net, []):
            if instance == "=":
                found += self.next_elements(pin, invert, hops + 1)
                continue
            cell = self.module.instances[instance][0]
            if pin == "SCD":
                found.append(("flop", instance, invert))
            elif pin == "A" and BUFFER.match(cell):
                found += self.next_elements(self.net(instance, "X"), invert, hops + 1)
            elif pin == "A" and INVERTER.match(cell):
                found += self.next_elements(self.net(instance, "Y"), not invert, hops + 1)
            elif pin == "D" and LATCH.match(cell) and not self.module.instances[instance][1].get("SCD"):
                found += self.next_elements(self.net(instance, "Q"), invert, hops + 1)
            elif cell in self.blocks:
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    found.append(("block", (instance, int(match.group(1))), invert))
        return found

    def trace(self, index):
        start = bit_name("scan_in", index)
        length = 0
        invert = False
        flops = []
        seen = set()
        elements = self.next_elements(start, False)
        while True:
            if len(elements) != 1:
                where = flops[-1] if flops else start
                if not elements:
                    raise ValueError(f"chain {index} stops after {where} ({length} flops)")
                raise ValueError(f"chain {index} forks after {where}: {elements}")
            kind, target, invert = elements[0]
            if kind == "port":
                return {"index": index, "out": target, "length": length,
                        "invert": invert, "flops": flops}
            if target in seen:
                raise ValueError(f"chain {index} loops at {target}")
            seen.add(target)
            if kind == "flop":
                length += 1
                flops.append(target)
                elements = (self.next_elements(self.net(target, "Q"), invert)
                            + self.next_elements(self.net(target, "Q_N"), not invert))
            else:
                instance, inner = target
                chain = self.blocks[self.module.instances[instance][0]][inner]
                length += chain["length"]
                invert ^= chain["invert"]
                flops.append(f"{instance}/chain{inner}")
                out_net = self.net(instance, bit_name("scan_out", chain["out"]))
                elements = self.next_elements(out_net, invert)


# ============================================================================
#  Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=FILE.json of a block traced before")
    parser.add_argument("--json", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--list", help="chain list of the scan insertion, to compare")
    parser.add_argument("netlist", nargs="+")
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"FAIL: module {arguments.top} not found in {arguments.netlist}")
    blocks = {}
    for entry in arguments.block:
        name, path = entry.split("=", 1)
        with open(path) as handle:
            blocks[name] = {chain["index"]: chain for chain in json.load(handle)}

    tracer = Tracer(modules[arguments.top], blocks)
    chains = []
    errors = 0
    for index in range(arguments.chains):
        try:
            chain = tracer.trace(index)
        except ValueError as error:
            print(f"Error: {error}")
            errors += 1
            continue
        if chain["out"] != index:
            print(f"Error: chain {index} ends at scan_out[{chain['out']}]")
            errors += 1
        chains.append(chain)

    # Flops outside every chain
    module = modules[arguments.top]
    scan_flops = {name for name, (cell, pins) in module.instances.items() if "SCD" in pins}
    on_chains = {flop for chain in chains for flop in chain["flops"]}
    plain_flops = [name for name, (cell, pins) in module.instances.items()
                   if re.match(r"sg13g2_(dfrb|sdf)", cell) and "SCD" not in pins]
    print(f"{arguments.top}: {len(scan_flops)} scan flops, {len(scan_flops - on_chains)} "
          f"of them on no chain, {len(plain_flops)} flops without scan")
    print(f"{'Chain':>5}  {'Flops':>6}  {'Inverted':>8}  First and last element")
    for chain in chains:
        first = chain["flops"][0] if chain["flops"] else "-"
        last = chain["flops"][-1] if chain["flops"] else "-"
        print(f"{chain['index']:>5}  {chain['length']:>6}  {'yes' if chain['invert'] else 'no':>8}  {first}  {last}")

    # Comparison with the chain list of the scan insertion, whose lines are
    # chain, position, instance and master; lockup latches take no cycle
    if arguments.list:
        listed = {}
        with open(arguments.list) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) < 4 or not fields[0].isdigit():
                    print(f"Error: chain list line not understood: {line.strip()}")
                    errors += 1
                    continue
                if LATCH.match(fields[3]):
                    continue
                listed.setdefault(int(fields[0]), []).append(fields[2].replace("\\", ""))
        for chain in chains:
            if any("/chain" in flop for flop in chain["flops"]):
                continue
            traced = [flop.lstrip("\\") for flop in chain["flops"]]
            expected = listed.get(chain["index"], [])
            if traced != expected:
                position = next((i for i, pair in enumerate(zip(traced, expected)) if pair[0] != pair[1]),
                                min(len(traced), len(expected)))
                print(f"Error: chain {chain['index']} differs from the chain list at position {position} "
                      f"({len(traced)} flops traced, {len(expected)} listed)")
                errors += 1
        print(f"Chain list {arguments.list} compared")

    with open(arguments.json, "w") as handle:
        json.dump(chains, handle)
    with open(arguments.include, "w") as handle:
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        inverts = ", ".join("1'b1" if chain["invert"] else "1'b0" for chain in chains)
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
    if errors or len(chains) != arguments.chains:
        sys.exit(f"FAIL: {errors} chain errors in {arguments.top}")


if __name__ == "__main__":
    main()
