# ============================================================================
# layout_picture.py
# Renders a DEF floorplan to a small PNG with KLayout
# ============================================================================

import glob
import os

import pya

platform = os.environ["PLATFORM_DIR"]
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = ([platform + "/lef/asap7_tech_1x_201209.lef"]
                    + sorted(glob.glob(platform + "/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
                    + [platform + "/lef/fakeram_256x128.lef"]
                    + os.environ.get("PICTURE_LEFS", "").split())
config.produce_cell_outlines = True
config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")

# Cell and macro outlines only, so the floorplan reads at a small size
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    outline = "OUTLINE" in node.source.upper() or node.source_layer == 0 and node.source_datatype == 0
    node.visible = outline
    node.fill_color = 0x3060c0
    node.frame_color = 0x203060
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], int(os.environ.get("PICTURE_WIDTH", "480")),
                int(os.environ.get("PICTURE_HEIGHT", "640")))
