import os

import pya

view = pya.LayoutView()
view.load_layout(os.environ["GDS_FILE"], 0)
view.load_layer_props(os.environ["LAYER_PROPERTIES"])
# the level's own cell, by name: a GDS may hold other top cells that place nothing of it
view.cellview(0).set_cell_name(os.environ["CELL"])
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
layout = view.cellview(0).layout()
box = layout.cell(os.environ["CELL"]).dbbox()
width = int(os.environ.get("WIDTH", "600"))
view.save_image(os.environ["IMAGE"], width, int(width * box.height() / box.width()))
