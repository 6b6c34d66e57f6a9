# ===========================================================================
# gds_picture.py  Routed layout picture of one level from its GDS
# ===========================================================================

import sys

import klayout.db as db
import klayout.lay as lay

gds_file, layer_properties, png_file = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 800

# ---- View -----------------------------------------------------------------
# Cells are drawn down to their leaves, so the picture shows the wiring of
# every level, and fill is left out with the cells' inner layers.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.zoom_fit()

layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width() + 0.5)
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height} px from {gds_file}")
