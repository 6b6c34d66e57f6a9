# ===========================================================================
# gds_picture.py  Routed layout picture of one level from its GDS
# ===========================================================================

import sys

import klayout.db as db
import klayout.lay as lay

gds_file, layer_properties, png_file = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 800
top_layer = int(sys.argv[5]) if len(sys.argv) > 5 else 90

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

# ---- Layers ---------------------------------------------------------------
# Only the routing metals M2 up to top_layer (GDS layer number, M9 by
# default) are drawn, so that cells, fill and the top mesh do not hide the
# wiring.
metals = {20: 0x1f5fd0, 30: 0xd03030, 40: 0x20a040, 50: 0xe08010,
          60: 0x8030c0, 70: 0x10a0b0, 80: 0x806030, 90: 0x606060}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    shown = node.source_layer in metals and node.source_layer <= top_layer and node.source_datatype == 0
    node.visible = shown
    if shown:
        node.fill_color = metals[node.source_layer]
        node.frame_color = metals[node.source_layer]
        node.dither_pattern = 0
    layer.next()
view.zoom_fit()

layout = view.cellview(0).layout()
box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width() + 0.5)
view.save_image(png_file, width, height)
print(f"{png_file}: {width} x {height} px from {gds_file}")
