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
# A floorplan drawn from the DEF's components and pins: macros, the standard
# cells coloured by unit, the bank channels and the pin groups of both edges.
# Most logic cells carry synthesis names without a hierarchy, so each takes
# the unit that most of its neighbours on small nets belong to, repeated
# until no cell changes. Tap, fill and decap cells are left out.
if len(sys.argv) <= 3:
    sys.exit(0)

UNITS = [
    ("request", 0x1f77b4, ["u_pipeline.u_request"]),
    ("tag", 0xff7f0e, ["u_pipeline.u_tag"]),
    ("slots", 0xd62728, ["u_pipeline.u_slots"]),
    ("pass queue", 0x17becf, ["u_pipeline.u_pass_queue"]),
    ("miss", 0x2ca02c, ["u_pipeline.u_miss"]),
    ("decoders and fill", 0xe8c547, ["u_fill"]),
    ("bank channels", 0x9467bd, ["u_fill.gen_row", "gen_bank"]),
    ("crossbar and output", 0xf7a1c4, ["u_pipeline.u_crossbar", "u_pipeline.u_output"]),
    ("registers", 0x8c564b, ["u_regs", "u_register_reset"]),
    ("BIST and TAP", 0x393b79, ["u_bist", "u_tap", "u_control", "u_core_reset"]),
]
PIN_GROUPS = [
    ("L1 request", ("l1_req_",)),
    ("L1 return", ("l1_rsp_",)),
    ("address unit", ("req_",)),
    ("filter unit", ("tex_",)),
    ("register port", ("reg_",)),
    ("clk", ("clk", "rst_n")),
    ("TAP and scan", ("tck", "trst_n", "tms", "tdi", "tdo", "scan_")),
]


def unit_of(name):
    best = None
    for index, (_, _, prefixes) in enumerate(UNITS):
        for prefix in prefixes:
            if (name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "[")) and \
                    (best is None or len(prefix) > best[1]):
                best = (index, len(prefix))
    return best[0] if best else None


sizes = {}
for path in lef_files:
    with open(path) as stream:
        for master, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", stream.read(), re.M | re.S):
            sizes[master] = (float(width), float(height))

# components, pins and the members of each net
components = {}
pins = {}
nets = []
section = None
net = None
with open(sys.argv[1]) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die_width, die_height = int(words[6]) / units, int(words[7]) / units
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", line)
            if placed:
                x, y, orientation = placed.groups()
                components[words[1].replace("\\", "")] = (words[2], int(x) / units, int(y) / units, orientation)
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1].replace("\\", "")
            placed = re.search(r"\+ PLACED \( (\S+) (\S+) \)", line)
            if placed:
                pins[pin] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
        elif section == "NETS":
            if words[0] == "-":
                net = []
                nets.append(net)
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if net is not None:
                head = line.split("+")[0].split(";")[0]
                net.extend(name.replace("\\", "") for name in re.findall(r"\( (\S+) \S+ \)", head) if name != "PIN")
                if "+" in line or ";" in line:
                    net = None

# unit of every logic cell
logic = {name: place for name, place in components.items()
         if not place[0].startswith(("TAPCELL", "FILLER", "DECAP", "fake"))}
label = {name: unit_of(name) for name in logic}
neighbours = {name: [] for name in logic}
for members in nets:
    members = [name for name in members if name in logic]
    if len(members) > 40:
        continue
    for name in members:
        if label[name] is None:
            neighbours[name].extend(member for member in members if member != name)
open_cells = [name for name in logic if label[name] is None]
while open_cells:
    found = {}
    for name in open_cells:
        votes = [label[member] for member in neighbours[name] if label[member] is not None]
        if votes:
            found[name] = max(set(votes), key=votes.count)
    if not found:
        break
    label.update(found)
    open_cells = [name for name in open_cells if name not in found]

# cell area of each unit in bins of four rows
bin_size = 1.08
columns, rows = int(die_width / bin_size) + 1, int(die_height / bin_size) + 1
bins = {}
for name, (master, x, y, orientation) in logic.items():
    width, height = sizes[master]
    key = (int((x + width / 2) / bin_size), int((y + height / 2) / bin_size))
    areas = bins.setdefault(key, [0.0] * (len(UNITS) + 1))
    areas[len(UNITS) if label[name] is None else label[name]] += width * height

picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("dobby_txd")
layer_style = {}


def layer(fill, frame, pattern=0, width=1):
    index = picture.layer(len(layer_style) + 1, 0)
    layer_style[len(layer_style) + 1] = (fill, frame, pattern, width)
    return index


def box(x0, y0, x1, y1):
    return db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


text_generator = db.TextGenerator.default_generator()


def text(target, string, x, y, size, anchor="centre", vertical=False):
    region = text_generator.text(string, picture.dbu, size)
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    bounds = region.bbox()
    left = {"left": bounds.left, "right": bounds.right}.get(anchor, bounds.center().x)
    region.move(round(x / picture.dbu) - left, round(y / picture.dbu) - bounds.center().y)
    top.shapes(target).insert(region)


unit_layers = [layer(colour, colour) for _, colour, _ in UNITS]
other_layer = layer(0xc8c8c8, 0xc8c8c8)
macro_layer = layer(0xf4f4f4, 0x303030, 0, 2)
outline_layer = layer(0xffffff, 0x303030, 1, 2)
channel_layer = layer(0xffffff, 0x404040, 1, 2)
pin_layers = [layer(0x303030, 0x303030), layer(0x909090, 0x909090)]
backing_layer = layer(0xffffff, 0xffffff)
ink_layer = layer(0x202020, 0x202020)

for (column, row), areas in bins.items():
    if sum(areas) < 0.05 * bin_size * bin_size:
        continue
    unit = max(range(len(areas)), key=lambda index: areas[index])
    top.shapes(other_layer if unit == len(UNITS) else unit_layers[unit]).insert(
        box(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size))
top.shapes(outline_layer).insert(box(0, 0, die_width, die_height))

# macros and the channel of each bank pair
banks = {}
for name, (master, x, y, orientation) in components.items():
    if not master.startswith("fake"):
        continue
    width, height = sizes[master]
    top.shapes(macro_layer).insert(box(x, y, x + width, y + height))
    index = re.search(r"gen_(?:bank|array)\[(\d+)\]", name).group(1)
    if master.startswith("fakeram"):
        banks[int(index)] = (x, y, x + width, y + height)
        text(ink_layer, f"bank {index}", x + width / 2, y + height / 2, 3.0, vertical=True)
    else:
        text(ink_layer, f"tag {index}", x + width / 2, y + height / 2, 3.0, vertical=True)
for pair in range(len(banks) // 2):
    left, right = banks[2 * pair], banks[2 * pair + 1]
    top.shapes(channel_layer).insert(box(left[2], left[1], right[0], left[3]))
    centre = (left[2] + right[0]) / 2
    top.shapes(backing_layer).insert(box(centre - 7.5, left[3] - 4.3, centre + 7.5, left[3] - 0.7))
    text(ink_layer, f"channel {pair}", centre, left[3] - 2.5, 2.4)

# pin groups as bars outside each edge
groups = {}
for pin, (x, y) in pins.items():
    group = next((name for name, prefixes in PIN_GROUPS if pin.startswith(prefixes)), None)
    if group:
        south = y < die_height / 2
        low, high = groups.get((group, south), (x, x))
        groups[(group, south)] = (min(low, x), max(high, x))
for index, ((group, south), (low, high)) in enumerate(sorted(groups.items(), key=lambda item: (item[0][1], item[1]))):
    edge = 0 if south else die_height
    side = -1 if south else 1
    top.shapes(pin_layers[index % 2]).insert(box(low - 0.2, edge + side * 0.8, high + 0.2, edge + side * 2.2))
    text(ink_layer, group, (low + high) / 2, edge + side * 4.6, 2.8)

# legend
entries = [(name, unit_layers[index]) for index, (name, _, _) in enumerate(UNITS)]
entries += [("other logic", other_layer), ("macro", macro_layer)]
per_row = 4
step = die_width / per_row
for index, (name, target) in enumerate(entries):
    x = (index % per_row) * step
    y = -11 - (index // per_row) * 5
    top.shapes(target).insert(box(x, y - 1.6, x + 3.2, y + 1.6))
    text(ink_layer, name, x + 4.6, y, 2.8, anchor="left")

small = lay.LayoutView()
small.show_layout(picture, True)
layer = small.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    style = layer_style[properties.source_layer]
    properties.fill_color, properties.frame_color, properties.dither_pattern, properties.width = style
    small.set_layer_properties(layer, properties)
    layer.next()
small.set_config("background-color", "#ffffff")
small.set_config("grid-visible", "false")
small.max_hier()
area = top.dbbox().enlarged(2, 2)
width = 1000
small.save_image_with_options(sys.argv[3], width, round(width * area.height() / area.width()), 1, 3, 0, area, False)
