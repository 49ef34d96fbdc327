# ============================================================================
# layout_picture.py
# Renders the top GDS to the README's small PNG
# ============================================================================

import os

import pya

# Routing layers of the kit's GDS map and their colours
LAYERS = {
    40: 0x2060c0,
    50: 0x20a040,
    60: 0xc06020,
    70: 0xa020a0,
}

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# M4 to M7 only: M1 to M3 hide the floorplan, and M8 and M9 cover the die
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    node.visible = node.source_layer in LAYERS and node.source_datatype == 0
    if node.visible:
        node.fill_color = LAYERS[node.source_layer]
        node.frame_color = LAYERS[node.source_layer]
        node.dither_pattern = 1
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 360, 480)
