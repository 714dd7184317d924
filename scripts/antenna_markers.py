# ============================================================================
# antenna_markers.py          Antenna report markers mapped to nets
# ============================================================================
import json
import os
import sys
from collections import defaultdict

PARTITION = "march"
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
PARTITION_COUNT = 4
SRAM_COUNT = 18
PARTITION_ANY = "u_march*"

# GDS layers (layer, datatype)
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METALS = [(8, 0), (10, 0), (30, 0), (50, 0)]
VIAS = [(19, 0), (29, 0), (49, 0)]
LABELS = [(8, 25), (10, 25), (30, 25), (50, 25)]

# Rule categories of the deck and the value that each compares
METAL_RATIOS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_RATIOS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
RATIO_OF = {}
for layer, key in METAL_RATIOS.items():
    RATIO_OF["Ant.b_" + layer] = key
    RATIO_OF["Ant.e_" + layer] = key
for layer, key in VIA_RATIOS.items():
    RATIO_OF["Ant.d_" + layer] = key
    RATIO_OF["Ant.f_" + layer] = key
CATEGORIES = ["Ant.a", "Ant.c"] + sorted(RATIO_OF) + ["Ant.g", "Ant.h", "Ant.i"]


def fail(message):
    print("FAIL antenna_check: " + message)
    sys.exit(1)


# ============================================================================
#  Merged GDS
# ============================================================================
def read_layout(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    return layout


def has_shapes(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return False
    return not cell.begin_shapes_rec(index).at_end()


def check_gds(gds, top_name):
    layout = read_layout(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    partition = layout.cell(PARTITION)
    sram = layout.cell(SRAM)
    if partition is None or sram is None:
        fail(f"{gds} has no {PARTITION} or {SRAM} cell, so it is not the merged layout")

    placements = sum(1 for inst in top.each_inst() if inst.cell.name == PARTITION)
    srams = sum(1 for inst in top.each_inst() if inst.cell.name == SRAM) \
        + placements * sum(1 for inst in partition.each_inst() if inst.cell.name == SRAM)
    cells = sum(1 for inst in partition.each_inst() if inst.cell.name.startswith("sg13g2_"))
    print(f"GDS {gds}: {placements} {PARTITION} placements, {srams} SRAMs, "
          f"{cells} standard cells in {PARTITION}")
    if placements != PARTITION_COUNT or srams != SRAM_COUNT:
        fail(f"{gds} holds {placements} {PARTITION} and {srams} SRAM placements, "
             f"expected {PARTITION_COUNT} and {SRAM_COUNT}")

    # An abstract holds pins and obstructions only, never gates
    for cell in (partition, sram):
        if not has_shapes(layout, cell, GATPOLY) or not has_shapes(layout, cell, ACTIV):
            fail(f"{cell.name} in {gds} has no transistors, so it is an abstract, not the merged layout")
    if cells == 0:
        fail(f"{PARTITION} in {gds} holds no standard cells")


# ============================================================================
#  Report
# ============================================================================
def read_report(path):
    import klayout.db  # noqa: F401, rdb needs its geometry types bound
    import klayout.rdb as rdb
    report = rdb.ReportDatabase("")
    report.load(path)

    names = {category.rdb_id(): category.name() for category in report.each_category()}
    missing = [name for name in CATEGORIES if name not in names.values()]
    if missing:
        fail(f"report {path} lacks categories {', '.join(missing)}")
    tags = {}
    cells = {}
    for cell in report.each_cell():
        references = [(ref.parent_cell_id, ref.trans) for ref in cell.each_reference()]
        cells[cell.rdb_id()] = (cell.name(), references)

    markers = []
    for item in report.each_item():
        category = names[item.category_id()]
        shape = None
        values = {}
        for value in item.each_value():
            if value.is_polygon():
                shape = value.polygon()
            elif value.is_box():
                shape = value.box()
            elif value.is_float() and value.tag_id:
                tag = tags.setdefault(value.tag_id, report.tag_name(value.tag_id))
                values[tag] = value.float()
        if shape is None:
            fail(f"marker of {category} in {path} has no shape")
        markers.append({"category": category, "cell_id": item.cell_id(),
                        "shape": shape, "values": values})
    return markers, cells


# Marker cells other than the top and the partition are brought into one
# of those two frames through the report's first reference. A marker in the
# partition's own cell stands for every placement.
def frame_of(cell_id, shape, cells, top_name):
    name, references = cells[cell_id]
    while name.split("$")[0] not in (top_name, PARTITION):
        if not references:
            return None, shape
        parent, trans = references[0]
        shape = shape.transformed(trans)
        name, references = cells[parent]
    return name.split("$")[0], shape


# ============================================================================
#  Gates to pins
# ============================================================================
class PinFinder:
    def __init__(self, layout):
        self.layout = layout
        self.cache = {}

    def extract(self, cell):
        import klayout.db as db
        layout = self.layout
        netter = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))

        def layer(spec, name):
            return netter.make_layer(layout.layer(*spec), name)

        activ = layer(ACTIV, "activ")
        poly = layer(GATPOLY, "poly")
        contact = layer(CONT, "cont")
        diffusion = activ - poly
        netter.register(diffusion, "diffusion")
        metals = [layer(spec, f"metal{i + 1}") for i, spec in enumerate(METALS)]
        vias = [layer(spec, f"via{i + 1}") for i, spec in enumerate(VIAS)]
        labels = [netter.make_text_layer(layout.layer(*spec), f"label{i + 1}")
                  for i, spec in enumerate(LABELS)]

        for region in [poly, contact, diffusion] + metals + vias:
            netter.connect(region)
        netter.connect(poly, contact)
        netter.connect(diffusion, contact)
        netter.connect(contact, metals[0])
        for i, via in enumerate(vias):
            netter.connect(metals[i], via)
            netter.connect(via, metals[i + 1])
        for metal, label in zip(metals, labels):
            netter.connect(metal, label)
        netter.extract_netlist()
        return netter, poly

    def pin(self, cell, point):
        if cell.cell_index() not in self.cache:
            self.cache[cell.cell_index()] = self.extract(cell)
        netter, poly = self.cache[cell.cell_index()]
        net = netter.probe_net(poly, point)
        if net is None:
            return None
        name = net.name
        return name if name else None


def leaf_at(layout, frame, point):
    import klayout.db as db
    index = layout.find_layer(*GATPOLY)
    probe = db.DBox(point, point).enlarged(0.001, 0.001).to_itype(layout.dbu)
    shapes = db.RecursiveShapeIterator(layout, frame, index, probe, True)
    while not shapes.at_end():
        path = shapes.path()
        if path:
            return path[0].inst()
        shapes.next()
    return None


def locate(report_path, gds, top_name, output):
    import klayout.db as db
    markers, cells = read_report(report_path)
    counts = defaultdict(int)
    for marker in markers:
        counts[marker["category"]] += 1
    print(f"Report {report_path}: {len(markers)} markers in {len(CATEGORIES)} rule categories")
    for name in CATEGORIES:
        if counts[name]:
            print(f"  {name:<16} {counts[name]:>6}")

    located = []
    if markers:
        layout = read_layout(gds)
        top = layout.cell(top_name)
        partition = layout.cell(PARTITION)
        finder = PinFinder(layout)

        for marker in markers:
            frame, shape = frame_of(marker["cell_id"], marker["shape"], cells, top_name)
            center = shape.bbox().center()
            entry = {"category": marker["category"],
                     "ratio": marker["values"].get(RATIO_OF.get(marker["category"], "")),
                     "x": center.x, "y": center.y, "frame": frame,
                     "placement": None, "master": None, "inst_x": None, "inst_y": None,
                     "pin": None}
            if frame is None:
                located.append(entry)
                continue

            # A top marker inside a partition placement moves into its frame
            cell = top if frame == top_name else partition
            inst = leaf_at(layout, cell, center)
            if inst is not None and inst.cell.name == PARTITION:
                displacement = inst.dcplx_trans.disp
                entry["placement"] = [displacement.x, displacement.y]
                center = inst.dcplx_trans.inverted() * center
                entry["frame"] = PARTITION
                inst = leaf_at(layout, partition, center)
            if inst is not None:
                box = inst.dbbox()
                entry["master"] = inst.cell.name
                entry["inst_x"] = box.center().x
                entry["inst_y"] = box.center().y
                local = inst.dcplx_trans.inverted() * center
                entry["pin"] = finder.pin(inst.cell, local)
            located.append(entry)

    with open(output, "w") as stream:
        json.dump({"markers": located, "counts": counts}, stream)


# ============================================================================
#  Nets, from the routed databases
# ============================================================================
def read_block(path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


class Placement:
    def __init__(self, block):
        self.block = block
        self.scale = block.getDbUnitsPerMicron()
        self.bins = defaultdict(list)
        self.step = 20.0
        for inst in block.getInsts():
            box = inst.getBBox()
            x0 = int(box.xMin() / self.scale / self.step)
            x1 = int(box.xMax() / self.scale / self.step)
            y0 = int(box.yMin() / self.scale / self.step)
            y1 = int(box.yMax() / self.scale / self.step)
            for i in range(x0, x1 + 1):
                for j in range(y0, y1 + 1):
                    self.bins[i, j].append(inst)

    def at(self, x, y, master=None):
        key = (int(x / self.step), int(y / self.step))
        px, py = round(x * self.scale), round(y * self.scale)
        for inst in self.bins.get(key, []):
            box = inst.getBBox()
            if box.xMin() < px < box.xMax() and box.yMin() < py < box.yMax():
                if master is None or inst.getMaster().getName() == master:
                    return inst
        return None


# Bus pins are labelled A_DIN<4> in the SRAM's layout and A_DIN[4] in its LEF
def pin_net(inst, pin):
    if inst is None or pin is None:
        return None, None
    iterm = inst.findITerm(pin) or inst.findITerm(pin.replace("<", "[").replace(">", "]"))
    if iterm is None or iterm.getNet() is None:
        return None, None
    net = iterm.getNet()
    ports = [bterm.getName() for bterm in net.getBTerms()]
    return net.getName(), ports[0] if ports else None


def nets(located_path, top_db, partition_db, output):
    data = json.load(open(located_path))
    top = Placement(read_block(top_db))
    partition = Placement(read_block(partition_db))
    placements = {}
    for inst in top.block.getInsts():
        if inst.getMaster().getName() == PARTITION:
            x, y = inst.getLocation()
            placements[round(x / top.scale, 3), round(y / top.scale, 3)] = inst

    rows = []
    for marker in data["markers"]:
        row = dict(marker)
        row["instance"] = None
        row["net"] = None
        row["top_net"] = None
        if marker["frame"] is None or marker["master"] is None:
            rows.append(row)
            continue
        if marker["frame"] == PARTITION:
            inst = partition.at(marker["inst_x"], marker["inst_y"], marker["master"])
            net, port = pin_net(inst, marker["pin"])
            prefix = PARTITION_ANY
            if marker["placement"] is not None:
                key = tuple(round(v, 3) for v in marker["placement"])
                holder = placements.get(key)
                prefix = holder.getName() if holder is not None else "?"
                if port is not None and holder is not None:
                    outer = holder.findITerm(port)
                    if outer is not None and outer.getNet() is not None:
                        row["top_net"] = outer.getNet().getName()
            if inst is not None:
                row["instance"] = f"{prefix}/{inst.getName()}"
            if net is not None:
                row["net"] = f"{prefix}/{net}"
            row["port"] = port
        else:
            inst = top.at(marker["inst_x"], marker["inst_y"], marker["master"])
            net, port = pin_net(inst, marker["pin"])
            if inst is not None:
                row["instance"] = inst.getName()
            row["net"] = net
        rows.append(row)

    with open(output, "w") as stream:
        json.dump(rows, stream)


# ============================================================================
#  Listing
# ============================================================================
def listing(rows_path, limit):
    rows = json.load(open(rows_path))
    print()
    print(f"Places are in um of the top, or of the partition for {PARTITION_ANY} "
          "(a marker in every placement)")
    print(f"{'Rule':<16} {'Ratio':>10}  {'x um':>10} {'y um':>9}  {'Instance':<44} {'Pin':<10} Net")
    for row in rows:
        ratio = "" if row["ratio"] is None else f"{row['ratio']:.1f}"
        if row["net"]:
            net = row["net"]
        elif row["instance"] and not row["pin"]:
            net = "no pin, internal gate"
        else:
            net = "unmapped"
        if row.get("top_net"):
            net += f" (top net {row['top_net']})"
        where = row["instance"] or (row["master"] or row["frame"] or "unmapped")
        print(f"{row['category']:<16} {ratio:>10}  {row['x']:>10.2f} {row['y']:>9.2f}  "
              f"{where:<44} {row['pin'] or '?':<10} {net}")

    # Net summary
    by_net = defaultdict(lambda: {"rules": set(), "ratio": 0.0, "gates": set()})
    for row in rows:
        key = row["net"] or f"unmapped at {row['x']:.2f} {row['y']:.2f}"
        if row.get("top_net"):
            key += f" (top net {row['top_net']})"
        entry = by_net[key]
        entry["rules"].add(row["category"])
        entry["gates"].add((row["instance"], row["pin"]))
        if row["ratio"] is not None:
            entry["ratio"] = max(entry["ratio"], row["ratio"])
    if by_net:
        print()
        print(f"{'Net':<60} {'Gates':>5} {'Rules':>5} {'Worst ratio':>11}")
        for key, entry in sorted(by_net.items(), key=lambda item: -item[1]["ratio"]):
            print(f"{key:<60} {len(entry['gates']):>5} {len(entry['rules']):>5} {entry['ratio']:>11.1f}")
        over = sum(1 for entry in by_net.values() if entry["ratio"] > limit)
        unmapped = sum(1 for row in rows if row["net"] is None)
        print(f"\n{len(by_net)} nets, {over} with a ratio over {limit:g}, "
              f"{unmapped} of {len(rows)} markers not mapped to a net")


def main():
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "gds":
        check_gds(*sys.argv[2:4])
    elif command == "locate":
        locate(*sys.argv[2:6])
    elif command == "nets":
        nets(*sys.argv[2:6])
    elif command == "list":
        listing(sys.argv[2], float(sys.argv[3]))
    else:
        fail(f"unknown step '{command}' of antenna_markers.py")


if __name__ == "__main__":
    main()
