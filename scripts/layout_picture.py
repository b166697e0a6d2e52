import os

import klayout.db as db
import klayout.lay as lay

settings = os.environ

# legend order, label and colour of each unit
units = [
    ("event_in", "event input", 0x8C564B),
    ("binning", "binning", 0x1F77B4),
    ("scheduler", "scheduler", 0x17BECF),
    ("window", "window buffer", 0x9467BD),
    ("conv_array", "convolution array", 0xFF7F0E),
    ("neuron", "neurons", 0x2CA02C),
    ("spike_fifo", "spike FIFO", 0xD62728),
    ("regfile", "register file", 0xBCBD22),
    ("cfg_port", "configuration port", 0xE377C2),
    ("sram", "SRAM wrappers", 0x000080),
    ("bist", "BIST controller", 0xFF00FF),
    ("reset", "reset synchronizers", 0xFFD700),
    ("clock", "clock tree", 0x404040),
    ("other", "other", 0xC8C8C8),
]
known = {key for key, label, colour in units}
pin_colours = {"evt": 0x1F77B4, "spk": 0xD62728, "reg": 0xBCBD22, "scan": 0x9467BD, "clock": 0x000000}
banks = {
    "u_count_bank0": "count bank 0",
    "u_count_bank1": "count bank 1",
    "u_membrane_bank0": "membrane bank 0",
    "u_membrane_bank1": "membrane bank 1",
    "u_membrane_bank2": "membrane bank 2",
    "u_membrane_bank3": "membrane bank 3",
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(db.LayerInfo(len(layers) + 1, 0, name))
    return layers[name]


# Text is drawn as polygons, because the view's own text keeps one pixel size at every zoom.
def text(name, string, x, y, height, align="centre"):
    region = db.TextGenerator.default_generator().text(string, layout.dbu, height / 0.7)
    box = region.bbox()
    left = {"left": 0, "centre": -box.width() // 2, "right": -box.width()}[align]
    region.move(int(x / layout.dbu) + left, int(y / layout.dbu) - box.height() // 2)
    top.shapes(layer(name)).insert(region)
    return box.width() * layout.dbu


# shapes from the database
die = None
pins = []
for line in open(settings["PICTURE_SHAPES"]):
    kind, name, *coordinates = line.split()
    box = db.DBox(*map(float, coordinates))
    if kind == "die":
        die = box
        top.shapes(layer("die")).insert(box)
    elif kind == "cell":
        top.shapes(layer("unit " + (name if name in known else "other"))).insert(box)
    elif kind == "sram":
        top.shapes(layer("sram")).insert(box)
        text("sram text", banks.get(name, name), box.center().x, box.center().y, 40)
    elif kind == "strap":
        top.shapes(layer("strap")).insert(box)
    elif kind == "pin":
        pins.append((name, box))
    elif kind == "clock":
        # wires are widened to stay visible at the picture's scale
        grown = 2.5 - min(box.width(), box.height()) / 2
        top.shapes(layer("trunk")).insert(box.enlarged(max(grown, 0), max(grown, 0)))
    elif kind == "buffer":
        top.shapes(layer("trunk buffer")).insert(db.DBox(box.center(), box.center()).enlarged(9, 9))

# pins as ticks from their edge into the block
for group, box in pins:
    centre = box.center()
    if abs(centre.x - die.left) < 1:
        tick = db.DBox(die.left, centre.y - 1.5, die.left + 60, centre.y + 1.5)
    elif abs(centre.x - die.right) < 1:
        tick = db.DBox(die.right - 60, centre.y - 1.5, die.right, centre.y + 1.5)
    elif abs(centre.y - die.bottom) < 1:
        tick = db.DBox(centre.x - 0.5, die.bottom, centre.x + 0.5, die.bottom + 60)
    else:
        tick = db.DBox(centre.x - 0.5, die.top - 60, centre.x + 0.5, die.top)
    top.shapes(layer("pin " + group)).insert(tick)

# edge labels
south = [box.center().x for group, box in pins if abs(box.center().y - die.bottom) < 1]
text("edge text", "events in", die.left - 20, die.center().y, 30, "right")
text("edge text", "spikes out", die.right + 20, die.center().y, 30, "left")
text("edge text", "register port, scan, clocks, resets", sum(south) / len(south), die.bottom - 40, 30)

# legend below the block
legend = [("unit " + key, label) for key, label, colour in units if "unit " + key in layers]
legend.append(("trunk", "clock trunk and spine"))
legend_y = die.bottom - 110
x = die.left
for name, label in legend:
    if name == "trunk":
        top.shapes(layer(name)).insert(db.DBox(x, legend_y - 3, x + 30, legend_y + 3))
    else:
        top.shapes(layer(name)).insert(db.DBox(x, legend_y - 12, x + 30, legend_y + 12))
    x += 80 + text("legend text", label, x + 45, legend_y, 24, "left")
    if x > die.right - 400:
        x = die.left
        legend_y -= 50

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# drawing order, last on top
styles = [("die", 0x606060, None), ("sram", 0x606060, 0xE4E4E4), ("strap", 0xF2E6D0, 0xF2E6D0)]
styles += [("unit " + key, colour, colour) for key, label, colour in units]
styles += [("pin " + group, colour, colour) for group, colour in pin_colours.items()]
styles += [("trunk", 0x000000, 0x000000), ("trunk buffer", 0x000000, 0x000000)]
styles += [("sram text", 0x202020, 0x202020), ("edge text", 0x202020, 0x202020), ("legend text", 0x202020, 0x202020)]
for name, frame, fill in styles:
    if name not in layers:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layout.get_info(layers[name]).layer, index + 1)
    properties.frame_color = frame
    properties.fill_color = fill if fill is not None else frame
    properties.dither_pattern = 0 if fill is not None else 1
    properties.transparent = False
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

bounds = top.dbbox().enlarged(20, 20)
width = int(settings.get("WIDTH", "1600"))
height = int(width * bounds.height() / bounds.width())
view.save_image_with_options(settings["PICTURE_PNG"], width, height, 0, 1, 0, bounds, False)
