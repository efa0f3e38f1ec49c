# Usage: klayout -zz -r scripts/layout_picture.py, with GDS and PNG in the environment.
import os

import pya

# Layers drawn: the signal metals Metal2 to Metal5 and the active area. Metal1 and the top metals carry
# the supply grid, which hides the cells at this scale.
SHOWN = {(1, 0), (10, 0), (30, 0), (50, 0), (67, 0), (189, 0)}

view = pya.LayoutView()
view.load_layout(os.environ["GDS"], True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in SHOWN
    view.set_layer_properties(layers, properties)
    layers.next()

view.zoom_fit()
drawn = os.environ["PNG"] + ".full.png"
view.save_image(drawn, 800, 580)
if not os.path.exists(drawn) or os.path.getsize(drawn) == 0:
    raise SystemExit("no picture written to " + drawn)
