import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1], sys.argv[2]
width = int(os.environ.get("PICTURE_WIDTH", "900"))
platform = os.environ["PLATFORM_DIR"]

# LAYOUT AND LAYER COLOURS
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.load_layout(gds_file, True)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Only the upper signal layers are drawn: M2 and M3 and the cells' own layers would turn the picture
# grey, and the supply straps on M8 and M9 would cover it.
routing = re.compile(r"\bM[4-7] drawing")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = bool(routing.search(node.name or ""))
    iterator.next()

view.zoom_fit()
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_file, width, height)
print(f"picture: {png_file}, {width} x {height} px")
