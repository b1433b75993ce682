#!/usr/bin/env python3
# ==============================================================================
# layout_image.py : small picture of a finished GDS
# ==============================================================================
import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Writes a PNG of a GDS's top cell with the kit's layer colours.")
parser.add_argument("gds")
parser.add_argument("out")
parser.add_argument("--width", type=int, default=650, help="pixels across")
parser.add_argument("--layers", default=os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
arguments = parser.parse_args()

view = lay.LayoutView()
view.load_layout(arguments.gds, True)
view.load_layer_props(arguments.layers)
view.max_hier()

# The supply straps on the top metals and their vias hide the rest at this scale.
hidden = {(125, 0), (126, 0), (126, 2), (133, 0), (134, 0), (134, 2)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    if (properties.source_layer, properties.source_datatype) in hidden:
        properties.visible = False
        view.set_layer_properties(node, properties)
    node.next()

box = view.active_cellview().layout().top_cell().dbbox()
height = round(arguments.width * box.height() / box.width())
view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0, box, False)
