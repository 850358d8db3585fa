import os
import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py DEF PNG LEF...
def_path = sys.argv[1]
png_path = sys.argv[2]
lef_paths = sys.argv[3:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.abspath(path) for path in lef_paths]
config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_path, options, True)
view.max_hier()

# outlines, cell pins and macro pins only, so the floorplan reads at this size
shown = ("OUTLINE", "M1.PIN", "M2.PIN", "M4.PIN", "M5.PIN", "M4.OBS")
for layer in view.each_layer():
    layer.visible = layer.source.split(" ")[0] in shown

view.zoom_fit()
view.save_image(png_path, 560, 800)
