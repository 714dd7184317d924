# ============================================================================
# picture.py                  PNG picture of a level, by KLayout
# ============================================================================
#
# Run as: klayout -zz -r scripts/picture.py -rd def=FILE -rd lefs=A,B,...
#         -rd image=FILE -rd width=PIXELS
#     or: klayout -zz -r scripts/picture.py -rd gds=FILE -rd layers=LYP
#         -rd image=FILE -rd width=PIXELS
#     or: klayout -zz -r scripts/picture.py -rd gds=FILE -rd clock=FILE
#         -rd image=FILE -rd width=PIXELS
#
# The third form draws the merged top for the README: partition and SRAM
# outlines from the GDS's instances, the standard cells' active area, and
# the clock wires listed in FILE (one "LAYER X1 Y1 X2 Y2" line per shape,
# in um, written by scripts/clock_wires.py). The supply grid and the
# routing layers are left out, because at this scale the grid covers
# everything else.
import pya

view = pya.LayoutView()
if "gds" in globals() and "clock" in globals():
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    top = view.cellview(index).cell
    view.clear_layers()

    # ------------------------------------------------ macro outlines ----
    partitions = layout.layer(1000, 0)
    srams = layout.layer(1001, 0)
    for instance in top.each_inst():
        name = instance.cell.name
        box = instance.bbox()
        if name == "march":
            top.shapes(partitions).insert(box)
            for inner in instance.cell.each_inst():
                if inner.cell.name.startswith("RM_IHPSG13"):
                    top.shapes(srams).insert(inner.bbox().transformed(instance.trans))
        elif name.startswith("RM_IHPSG13"):
            top.shapes(srams).insert(box)

    # --------------------------------------------------- clock wires ----
    trunk = layout.layer(1002, 0)
    branches = layout.layer(1003, 0)
    units = layout.dbu
    with open(clock) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                raise RuntimeError(f"picture.py: {clock}: line not understood: {line!r}")
            layer = trunk if fields[0] in ("TopMetal1", "TopMetal2") else branches
            x1, y1, x2, y2 = (round(float(value) / units) for value in fields[1:])
            top.shapes(layer).insert(pya.Box(x1, y1, x2, y2))

    # -------------------------------------------------------- styles ----
    def show(source, fill, frame, dither, width=1):
        properties = pya.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    show("1/0", 0xB0B0B0, 0xB0B0B0, 2)
    show("1000/0", 0xF4F0E0, 0x000000, 1, 2)
    show("1001/0", 0x3060C0, 0x203880, 0, 1)
    show("1003/0", 0xF0A000, 0xF0A000, 0, 1)
    show("1002/0", 0xD00000, 0xD00000, 0, 3)
    view.max_hier()
elif "gds" in globals():
    view.load_layout(gds, True)
    view.load_layer_props(layers)
    view.max_hier()
else:
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split(",")
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1
    view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
    view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.cellview(0).cell.bbox()
pixels_x = int(width)
pixels_y = max(1, int(pixels_x * box.height() / box.width()))
view.save_image(image, pixels_x, pixels_y)
