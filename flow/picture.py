#!/usr/bin/env python3
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Renders a placed DEF as a PNG: cell and macro outlines, M1 and M4.
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    *(platform + f"/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")),
    platform + "/lef/fakeram_256x64.lef",
    platform + "/lef/fakeregfile_32x46.lef",
]

view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)
shown = {"OUTLINE", "M1", "M4"}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    properties.visible = properties.source_name in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 1600, 1100)
