import os
import sys

import pya

sys.path.insert(0, os.path.join(os.environ["FLOW_DIR"], "..", "scripts"))
import check_layout

macros = {}
for path in os.environ["LEF_FILES"].split():
    check_layout.read_lef(path, macros)
design = check_layout.read_def(os.environ["DEF_FILE"])

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell(os.environ["LEVEL"])
kinds = ["die", "block", "cell", "blockage"]
colors = {"die": 0x808080, "block": 0x6fbf4f, "cell": 0xb0b0b0, "blockage": 0xd04040}
layers = {kind: picture.layer(index, 0) for index, kind in enumerate(kinds)}


def insert(kind, box):
    x0, y0, x1, y1 = (int(round(value / picture.dbu)) for value in box)
    canvas.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))


# blocks and memories, standard cells and blockages
insert("die", design["die"])
for component in design["components"].values():
    macro = macros.get(component["master"])
    if macro is None or component["place"] is None or component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    insert("block" if macro["block"] else "cell", check_layout.outline(component, macros))
for blockage in design["blockages"]:
    if blockage["kind"] == "PLACEMENT":
        insert("blockage", blockage["rect"])

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for number, kind in enumerate(kinds):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
width = int(os.environ.get("WIDTH", "600"))
x0, y0, x1, y1 = design["die"]
view.save_image(os.environ["IMAGE"], width, int(width * (y1 - y0) / (x1 - x0)))
