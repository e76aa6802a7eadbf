"""Renders a placed block's DEF to a PNG with the kit's KLayout technology."""
import sys

import klayout.db as db
import klayout.lay as lay

platform = "/opt/orfs/flow/platforms/asap7/KLayout"
def_file, png_file, *lef_files = sys.argv[1:]

technology = db.Technology()
technology.load(f"{platform}/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.dbu = 0.001

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.load_layer_props(f"{platform}/asap7.lyp")
view.max_hier()
view.set_config("text-visible", "false")

# Cells and macros as outlines, supplies above M5 left out so the placement shows
for layer in view.each_layer():
    if layer.source_layer in (60, 65, 70, 75, 80, 85, 90, 95):
        layer.visible = False
view.zoom_fit()

box = view.box()
height = 900
width = int(height * box.width() / box.height())
view.save_image(png_file, width, height)
