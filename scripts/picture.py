# ============================================================================
# picture.py                  PNG picture of a level, by KLayout
# ============================================================================
#
# Run as: klayout -zz -r scripts/picture.py -rd def=FILE -rd lefs=A,B,...
#         -rd image=FILE -rd width=PIXELS
#     or: klayout -zz -r scripts/picture.py -rd gds=FILE -rd layers=LYP
#         -rd image=FILE -rd width=PIXELS
import pya

view = pya.LayoutView()
if "gds" in globals():
    view.load_layout(gds, True)
    view.load_layer_props(layers)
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

layout = view.cellview(0).layout()
box = view.cellview(0).cell.bbox()
pixels_x = int(width)
pixels_y = max(1, int(pixels_x * box.height() / box.width()))
view.save_image(image, pixels_x, pixels_y)
