import sys

import klayout.db as db
import klayout.lay as lay

boxes, picture = sys.argv[1:3]
colors = {
    "die": 0x202020, "other": 0x707070, "macro": 0x3050C0, "pin": 0xFF2020,
    "u_csr": 0xFFD000, "u_desc": 0x008B8B, "u_l1": 0x40E040, "u_l2": 0xFF8000, "u_merge": 0xE040E0,
    "u_miss": 0x9A5B2E, "u_req_in": 0xFFFFFF, "u_seg_out": 0xA0FFA0, "u_split": 0x80A0FF, "change": 0x00FFFF,
}
units = {
    "u_req_in": "request input", "u_desc": "descriptors", "u_split": "page splitter", "u_l1": "L1 cache",
    "u_l2": "L2 cache", "u_miss": "miss tracking", "u_seg_out": "segment output", "u_merge": "completion merger",
    "u_csr": "register port", "other": "clock tree, repair, fill", "macro": "SRAM macro", "pin": "port",
    "change": "cells added by the ECO",
}

# one layer a kind of box, named cells by their unit
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mrt")
layers = {}
labels = layout.layer(100, 0)


def layer(kind):
    if kind not in layers:
        layers[kind] = len(layers) + 1
    return layout.layer(layers[kind], 0)


# u_l2.u_data_way0_high.u_macro reads as "L2 data 0 high"
def macro_label(name):
    unit, memory = name.split(".")[:2]
    words = memory.removeprefix("u_").replace("way", "").replace("ram_", "").split("_")
    return " ".join([{"u_l1": "L1", "u_l2": "L2", "u_desc": "descriptor", "u_merge": "merge"}[unit], *words])


die = None
for line in open(boxes):
    kind, *fields = line.split()
    if kind == "label":
        left, bottom, right, upper, name = fields
        box = db.Box(int(left), int(bottom), int(right), int(upper))
        # a word a line in tall macros, one line in flat ones
        words = macro_label(name).split()
        lines = words if box.height() > box.width() else [" ".join(words)]
        for number, text in enumerate(lines):
            place = db.Trans(box.left + 2000, box.bottom + 3000 + 4000 * (len(lines) - 1 - number))
            top.shapes(labels).insert(db.Text(text, place))
        continue
    box = db.Box(*map(int, fields))
    if kind == "die":
        die = box
    # a single cell is a few pixels wide, so an added one is drawn 3 um across
    if kind == "change":
        box = box.enlarged(1500, 1500)
    top.shapes(layer(kind)).insert(box)

# a swatch only for kinds that the picture has
units = {kind: name for kind, name in units.items() if kind in layers}

# legend east of the die, one swatch a unit
step = die.height() // (len(units) + 1)
x = die.right + step // 2
y = die.top - step
for kind, name in units.items():
    top.shapes(layer(kind)).insert(db.Box(x, y, x + step * 2 // 3, y + step * 2 // 3))
    top.shapes(labels).insert(db.Text(name, db.Trans(x + step, y + step // 3)))
    y -= step
top.shapes(layer("frame")).insert(db.Box(die.left, die.bottom, die.right + step * 6, die.top))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "true")
view.set_config("text-color", "#ffffff")
view.set_config("text-font", "0")
view.set_config("text-lazy-rendering", "false")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
kinds = {number: kind for kind, number in layers.items()}
node = view.begin_layers()
while not node.at_end():
    source = node.current().source_layer
    kind = kinds.get(source, "other")
    color = 0xFFFFFF if source == 100 else colors.get(kind, 0x808080)
    node.current().fill_color = color
    node.current().frame_color = color
    node.current().dither_pattern = 1 if kind in ("die", "frame") else 0
    node.current().visible = kind != "frame"
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1800, 900)
