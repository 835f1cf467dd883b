# =============================================================================
# picture.py : layout picture from a DEF with KLayout
# =============================================================================
# klayout -zz -r flow/lib/picture.py -rd def=X.def -rd lefs="A.lef B.lef" -rd png=X.png

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (200/0)"
config.produce_regions = True
config.region_layer = "REGION (201/0)"

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, int(globals().get("width", 500)), int(globals().get("height", 600)))
