#!/usr/bin/env python3
# ============================================================================
# handoff_files.py            Hand-off modes, GDS check, budgets, manifest
# ============================================================================

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys
import tomllib

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
CORNERS = ("slow", "typ", "fast")


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


# ============================================================================
#  Modes of a sign-off configuration
# ============================================================================
def modes(arguments):
    with open(arguments.toml, "rb") as handle:
        configuration = tomllib.load(handle)
    found = configuration.get("mode", [])
    if not found:
        fail(f"{arguments.toml} lists no mode")
    for mode in found:
        if mode.get("vars"):
            fail(f"mode {mode['name']} of {arguments.toml} sets variables, which the hand-off does not pass")
        print(mode["name"], " ".join(mode["sdc"]))


# ============================================================================
#  GDS
# ============================================================================
def layer_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            counts[str(layout.get_info(index))] = size
    return counts


# A cell that is referenced but never defined has no layout at all. Some
# of the SRAM's own cells are empty by design, so emptiness alone is no fault.
def ghost_cells(layout):
    return sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())


def empty_cells(layout):
    return {cell.name for cell in layout.each_cell() if cell.is_empty()}


def gds(arguments):
    import klayout.db as db

    partition = db.Layout()
    partition.read(arguments.partition)
    tops = [cell.name for cell in partition.top_cells()]
    if tops != ["march"]:
        fail(f"{arguments.partition} has top cells {' '.join(tops[:5])}, not march alone")
    alone = partition.cell("march")
    problems = []
    if ghost_cells(partition):
        problems.append(f"undefined cells in {arguments.partition}: {' '.join(ghost_cells(partition)[:10])}")
    print(f"partition GDS: {partition.cells()} cells, march {alone.dbbox()}, "
          f"{len(list(alone.each_inst()))} instances")

    if arguments.top:
        top_layout = db.Layout()
        top_layout.read(arguments.top)
        tops = [cell.name for cell in top_layout.top_cells()]
        if tops != ["orkney"]:
            fail(f"{arguments.top} has top cells {' '.join(tops[:5])}, not orkney alone")
        top = top_layout.cell("orkney")
        merged = top_layout.cell("march")
        if merged is None:
            fail(f"{arguments.top} has no march cell")
        placements = sum(instance.cell_inst.size() for instance in top.each_inst()
                         if instance.cell_index == merged.cell_index())
        print(f"top GDS: {top_layout.cells()} cells, orkney {top.dbbox()}, "
              f"march placed {placements} times")

        # The merged partition must be the routed partition itself: its own
        # shapes layer by layer, its instances and its outline
        if placements != 4:
            problems.append(f"march is placed {placements} times in the top, not 4")
        if ghost_cells(top_layout):
            problems.append(f"undefined cells in {arguments.top}: {' '.join(ghost_cells(top_layout)[:10])}")
        emptied = sorted(empty_cells(top_layout) - empty_cells(partition))
        if emptied:
            problems.append(f"cells empty in the top but not alone: {' '.join(emptied[:10])}")
        if layer_counts(top_layout, merged) != layer_counts(partition, alone):
            problems.append("march shapes differ between the top's GDS and the partition's")
        if len(list(merged.each_inst())) != len(list(alone.each_inst())):
            problems.append("march instances differ between the top's GDS and the partition's")
        if merged.dbbox() != alone.dbbox():
            problems.append(f"march outline {merged.dbbox()} in the top, {alone.dbbox()} alone")
        sram = top_layout.cell(SRAM)
        if sram is None or sram.is_empty():
            problems.append(f"{SRAM} has no layout in the top's GDS")
        shapes = sum(layer_counts(top_layout, merged).values())
        print(f"march in the top: {shapes} shapes of its own on "
              f"{len(layer_counts(top_layout, merged))} layers, as in the partition's GDS"
              if not problems else "march in the top differs from the partition's GDS")

    for problem in problems:
        print(f"handoff: {problem}")
    if problems:
        fail("GDS check")


# ============================================================================
#  Resolved SDC
# ============================================================================
def commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


# Names in braces may hold brackets (u_x.q[0][1]$_DFF_P_/CLK)
def objects(command, kind, option=""):
    pattern = r"%s\[get_%s (?:\{([^}]*)\}|([^\]]*))\]" % (re.escape(option + " ") if option else "", kind)
    return [name for braced, bare in re.findall(pattern, command) for name in (braced or bare).split()]


# The argument of an option, such as -from [list [get_ports {a}] [get_ports {b}]],
# with brackets counted outside braces only
def argument(command, option):
    start = command.find(f" {option} ")
    if start < 0:
        return ""
    text = command[start + len(option) + 2:].lstrip()
    depth = braces = 0
    for index, character in enumerate(text):
        if character == "{":
            braces += 1
        elif character == "}":
            braces -= 1
        elif braces == 0 and character == "[":
            depth += 1
        elif braces == 0 and character == "]":
            depth -= 1
        elif braces == 0 and depth == 0 and character.isspace():
            return text[:index]
        if depth == 0 and braces == 0 and character in "]}":
            return text[:index + 1]
    return text


def references(arguments):
    pins = set()
    for path in arguments.sdc:
        for command in commands(path):
            pins.update(objects(command, "pins", "-reference_pin"))
    print("\n".join(sorted(pins)))


def port_rows(path, reference_names):
    ports = {}

    def port(name):
        return ports.setdefault(name, {"direction": "", "clock": "", "reference": "",
                                       "min": None, "max": None, "other": []})

    for command in commands(path):
        verb = command.split()[0]
        names = objects(command, "ports")
        if verb == "set_driving_cell":
            for name in names:
                port(name)["direction"] = "in"
        elif verb == "set_load":
            for name in names:
                port(name)["direction"] = "out"
        elif verb in ("set_input_delay", "set_output_delay"):
            value = float(command.split()[1])
            clock = objects(command, "clocks")[0]
            if "-clock_fall" in command:
                clock += " fall"
            pins = objects(command, "pins", "-reference_pin")
            sides = [side for side in ("min", "max") if f"-{side}" in command.split()] or ["min", "max"]
            reference = reference_names[pins[0]] if pins else ""
            # One row a port holds one clock and one value a side, so a
            # port timed otherwise stops the table rather than losing a delay
            for name in names:
                entry = port(name)
                if entry["clock"] not in ("", clock) or entry["reference"] not in ("", reference):
                    fail(f"{name} has delays against several clocks in {path}")
                entry["clock"] = clock
                entry["reference"] = reference
                for side in sides:
                    if entry[side] not in (None, value):
                        fail(f"{name} has several {side} delays in {path}")
                    entry[side] = value
        elif verb == "set_case_analysis":
            for name in names:
                port(name)["other"].append(f"case {command.split()[1]}")
        elif verb in ("create_clock", "create_generated_clock"):
            # The clock's own ports are the last object, after any -source
            target = re.search(r"\[get_ports (?:\{([^}]*)\}|([^\]]*))\]$", command)
            for name in (target.group(1) or target.group(2)).split() if target else []:
                port(name)["other"].append("clock source" if verb == "create_clock" else "generated clock")
        elif verb in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            words = command.split()
            if verb in ("set_max_delay", "set_min_delay"):
                label = f"{verb[4:7]} delay {float(words[-1]):.3f}"
            elif verb == "set_multicycle_path":
                label = "multicycle"
            elif "-hold" in words:
                label = "no hold check"
            elif "-setup" in words:
                label = "no setup check"
            else:
                label = "false path"
            for side in ("from", "to"):
                for name in objects(argument(command, f"-{side}"), "ports"):
                    port(name)["other"].append(label)
    return ports


def bus_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def grouped(ports):
    rows = []
    for name in sorted(ports, key=lambda name: (bus_key(name)[0], -(bus_key(name)[1] or 0))):
        base, index = bus_key(name)
        entry = ports[name]
        signature = (entry["direction"], entry["clock"], entry["reference"], entry["min"],
                     entry["max"], tuple(entry["other"]))
        last = rows[-1] if rows else None
        if (last and index is not None and last["base"] == base and last["signature"] == signature
                and last["low"] == index + 1):
            last["low"] = index
        else:
            rows.append({"base": base, "high": index, "low": index, "signature": signature})
    return rows


def number(value):
    return "" if value is None else f"{value:.3f}"


def budgets(arguments):
    sdcs = {mode: os.path.join(arguments.out, f"{arguments.level}_{mode}.sdc") for mode in arguments.modes}
    pins = set()
    for path in sdcs.values():
        for command in commands(path):
            pins.update(objects(command, "pins", "-reference_pin"))
    reference_names = {pin: f"R{index + 1}" for index, pin in enumerate(sorted(pins))}

    arrivals = {}
    for corner in CORNERS:
        path = os.path.join(arguments.work, f"{arguments.level}_reference_{corner}.txt")
        with open(path) as handle:
            for line in handle:
                corner_name, pin, early, late = line.split()
                arrivals[(pin, corner_name)] = (float(early), float(late))

    lines = [f"Port budgets of {arguments.level} ({arguments.run}), from the resolved constraints "
             f"{', '.join(os.path.basename(path) for path in sdcs.values())}", ""]
    if reference_names:
        lines += ["Delays count from the clock arrival at the reference registers below, as the",
                  "constraints give them by -reference_pin. Arrivals are in ns from the level's clk",
                  "pin with no driving cell, early and late, at each corner, with the hand-off",
                  "parasitics of that corner.", ""]
        width = max(len(pin) for pin in reference_names)
        lines.append(f"  {'':<4} {'':<{width}}" + "".join(f"  {corner:^15}" for corner in CORNERS))
        lines.append(f"  {'Ref':<4} {'Pin':<{width}}" + "".join(f"  {'early':>7} {'late':>7}" for corner in CORNERS))
        for pin, name in reference_names.items():
            cells = []
            for corner in CORNERS:
                if (pin, corner) not in arrivals:
                    fail(f"no arrival at reference pin {pin}, corner {corner}")
                early, late = arrivals[(pin, corner)]
                cells.append(f"  {early:7.3f} {late:7.3f}")
            lines.append(f"  {name:<4} {pin:<{width}}" + "".join(cells))
        lines.append("")
    lines += ["Delays are in ns. A delay with no reference register counts from its clock as",
              "defined, which for a forwarded clock is its own output port.", ""]

    for mode, path in sdcs.items():
        rows = grouped(port_rows(path, reference_names))
        table = [("Port", "Dir", "Clock", "Ref", "Min", "Max", "Other")]
        for row in rows:
            name = row["base"] if row["high"] is None else (
                f"{row['base']}[{row['high']}]" if row["high"] == row["low"]
                else f"{row['base']}[{row['high']}:{row['low']}]")
            direction, clock, reference, low, high, other = row["signature"]
            table.append((name, direction, clock, reference, number(low), number(high), ", ".join(other)))
        widths = [max(len(entry[column]) for entry in table) for column in range(6)]
        lines.append(f"Mode {mode}")
        for entry in table:
            lines.append("  " + "  ".join(f"{entry[column]:<{widths[column]}}" if column < 4
                                          else f"{entry[column]:>{widths[column]}}"
                                          for column in range(6)) + f"  {entry[6]}".rstrip())
        lines.append("")

    target = os.path.join(arguments.out, f"{arguments.level}_port_budgets.txt")
    with open(target, "w") as handle:
        handle.write("\n".join(line.rstrip() for line in lines))
    print(f"wrote {target}")


# ============================================================================
#  Manifest
# ============================================================================
def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def manifest(arguments):
    runs = dict(entry.split("=", 1) for entry in arguments.run)
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                            check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    state = "dirty, tracked files differ from the commit" if changed else "clean"

    lines = ["Orkney-SVR hand-off views", "",
             f"  {'commit':<10} {commit} ({state})",
             f"  {'written':<10} {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M UTC}"]
    for level, run in runs.items():
        lines.append(f"  {level:<10} {run}")
    for note in arguments.note:
        lines.append(f"  {'note':<10} {note}")

    def table(title, paths, run_of):
        width = max(len(label) for label, _ in paths)
        rows = [f"{title}", f"  {'File':<{width}}  {'Bytes':>12}  {'SHA-256':<64}  Run"]
        for label, path in paths:
            size = os.path.getsize(path)
            if size == 0:
                fail(f"{path} is empty")
            rows.append(f"  {label:<{width}}  {size:>12}  {digest(path)}  {run_of(label)}")
        return rows

    # A file's run follows its level, by its name or by its build folder.
    # The tap report times both levels.
    def run_of(label):
        level = re.search(r"build/(march|orkney)/", label) or re.match(r"(march|orkney)_?", label)
        if level and level.group(1) in runs and "tap_report" not in label:
            return runs[level.group(1)]
        return " ".join(runs.values())

    inputs = [(path, path) for path in arguments.input]
    files = sorted(name for name in os.listdir(arguments.out)
                   if os.path.isfile(os.path.join(arguments.out, name)) and name != "MANIFEST.txt")
    if not files:
        fail(f"no file in {arguments.out}")
    lines += [""] + table("Inputs", inputs, run_of)
    lines += [""] + table("Files", [(name, os.path.join(arguments.out, name)) for name in files], run_of)

    target = os.path.join(arguments.out, "MANIFEST.txt")
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {target}, {len(files)} files")


# ============================================================================
#  Commands
# ============================================================================
parser = argparse.ArgumentParser()
commands_parser = parser.add_subparsers(dest="command", required=True)

command = commands_parser.add_parser("modes")
command.add_argument("toml")
command.set_defaults(handler=modes)

command = commands_parser.add_parser("gds")
command.add_argument("--partition", required=True)
command.add_argument("--top")
command.set_defaults(handler=gds)

command = commands_parser.add_parser("references")
command.add_argument("sdc", nargs="+")
command.set_defaults(handler=references)

command = commands_parser.add_parser("budgets")
command.add_argument("--level", required=True)
command.add_argument("--run", required=True)
command.add_argument("--out", required=True)
command.add_argument("--work", required=True)
command.add_argument("--modes", nargs="+", required=True)
command.set_defaults(handler=budgets)

command = commands_parser.add_parser("manifest")
command.add_argument("--out", required=True)
command.add_argument("--run", action="append", default=[])
command.add_argument("--input", action="append", default=[])
command.add_argument("--note", action="append", default=[])
command.set_defaults(handler=manifest)

arguments = parser.parse_args()
arguments.handler(arguments)
