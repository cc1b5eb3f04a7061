#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
lef_files = [
    platform + "/lef/asap7_tech_1x_201209.lef",
    *(platform + f"/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")),
    platform + "/lef/fakeram_256x64.lef",
    platform + "/lef/fakeregfile_32x46.lef",
]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files

view = lay.LayoutView()
view.load_layout(sys.argv[1], options, True)

# A placed database is shown with its rails and the pin layer, a routed one
# with every signal layer, as PICTURE_LAYERS names them.
shown = set(os.environ.get("PICTURE_LAYERS", "OUTLINE M1 M4").split())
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

# small picture for the README
# Cells and macros are drawn as filled boxes from the DEF's components and the
# LEFs' sizes, since the layout reader leaves every cell of this DEF empty.
# There is no wiring and no supply strap, and at about 0.3 um a pixel the
# shade of each region shows its cell density. Tap and end cells are left
# out, since their regular grid would read as logic.
if len(sys.argv) > 3:
    sizes = {}
    for path in lef_files:
        with open(path) as stream:
            for master, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", stream.read(), re.M | re.S):
                sizes[master] = (float(width), float(height))

    with open(sys.argv[1]) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_box = db.Box(*(int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]

    picture = db.Layout()
    picture.dbu = 1.0 / units
    top = picture.create_cell("dobby_txd")
    cells = picture.layer(1, 0)
    macros = picture.layer(2, 0)
    die = picture.layer(3, 0)
    placed = re.findall(r"^\s*- \S+ (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components, re.M)
    for master, x, y, orientation in placed:
        if master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        top.shapes(macros if master.startswith("fake") else cells).insert(box)
    top.shapes(die).insert(die_box)

    small = lay.LayoutView()
    small.show_layout(picture, True)
    style = {1: (0x2f5f8f, 0x2f5f8f, 0), 2: (0xd08030, 0x805020, 0), 3: (0xffffff, 0x404040, 1)}
    layer = small.begin_layers()
    while not layer.at_end():
        properties = layer.current().dup()
        properties.fill_color, properties.frame_color, properties.dither_pattern = style[properties.source_layer]
        small.set_layer_properties(layer, properties)
        layer.next()
    small.set_config("background-color", "#ffffff")
    small.set_config("grid-visible", "false")
    small.max_hier()
    area = top.dbbox().enlarged(1, 1)
    width = 800
    small.save_image_with_options(sys.argv[3], width, round(width * area.height() / area.width()), 1, 3, 0, area, False)
