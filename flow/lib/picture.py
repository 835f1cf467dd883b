# =============================================================================
# picture.py : layout picture from a DEF with KLayout
# =============================================================================
# klayout -zz -r flow/lib/picture.py -rd def=X.def -rd lefs="A.lef B.lef" -rd png=X.png [-rd lyp=F]

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (999/0)"

view = pya.LayoutView()
index = view.load_layout(def_file if "def_file" in globals() else globals()["def"], options, True)
if "lyp" in globals() and lyp:
    view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, int(globals().get("width", 480)), int(globals().get("height", 576)))
