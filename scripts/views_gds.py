# run as: GDS=build/views/antlia_sce.gds LEF=build/views/antlia_sce.lef LAYER_MAP=.../sg13g2.map \
#   $PYTHON_EXE scripts/views_gds.py
import os
import sys

import klayout.db as db

failures = 0


def result(status, item, figure):
    global failures
    if status == "FAIL":
        failures += 1
    print(f"{status:<4} {item:<30} {figure}")


def judge(ok, item, figure):
    result("PASS" if ok else "FAIL", item, figure)


def first(items):
    items = sorted(items)
    shown = items[:3] + ([f"... {len(items)} in all"] if len(items) > 3 else [])
    return " | ".join(shown)


def finish():
    print(f"views gds: {failures} failed" if failures else "views gds: passed")
    sys.exit(1 if failures else 0)


# layer numbers from the kit's map
pin_layers = {}
label_layers = {}
drawn_layers = {}
boundary = None
with open(os.environ["LAYER_MAP"]) as layer_map:
    for line in layer_map:
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        name, purposes, layer, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
        if name == "DIEAREA":
            boundary = (layer, datatype)
        elif name == "NAME" and purposes[0].endswith("/PIN"):
            label_layers[purposes[0].split("/")[0]] = (layer, datatype)
        elif "LEFPIN" in purposes and "NET" not in purposes:
            pin_layers[name] = (layer, datatype)
        elif "NET" in purposes:
            drawn_layers[name] = layer
if boundary is None or not pin_layers or not label_layers:
    result("FAIL", "layer map", f"no die area, pin or label layers in {os.environ['LAYER_MAP']}")
    finish()

# layout
layout = db.Layout()
layout.read(os.environ["GDS"])
tops = [cell.name for cell in layout.top_cells()]
if len(tops) != 1:
    result("FAIL", "layout top", f"top cells {tops}")
    finish()
top = layout.top_cells()[0]
judge(top.name == "antlia_sce", "layout top", f"{top.name}, {layout.cells()} cells")
boundary_layer = layout.find_layer(*boundary)
boundary_boxes = [] if boundary_layer is None else [shape.bbox() for shape in top.shapes(boundary_layer).each()]

# abstract
abstract = db.Layout()
options = db.LoadLayoutOptions()
options.lefdef_config.produce_pin_props = True
options.lefdef_config.pin_property_name = "pin"
abstract.read(os.environ["LEF"], options)
macro = abstract.cell("antlia_sce")
if macro is None:
    result("FAIL", "abstract read", f"no macro antlia_sce in {os.environ['LEF']}")
    finish()
result("PASS", "abstract read", f"{os.path.basename(os.environ['LEF'])} in KLayout")
abstract_scale = abstract.dbu / layout.dbu


def abstract_shapes(suffix):
    found = {}
    for index in abstract.layer_indexes():
        name = abstract.get_info(index).name
        if name.endswith(suffix):
            found[name[: -len(suffix)]] = [shape for shape in macro.shapes(index).each()]
    return found


outline = [shape.bbox().transformed(db.ICplxTrans(abstract_scale)) for index in abstract.layer_indexes()
           if abstract.get_info(index).name == "OUTLINE" for shape in macro.shapes(index).each()]
judge(len(boundary_boxes) == 1 and outline == boundary_boxes and top.bbox() == boundary_boxes[0], "outline",
      f"layout boundary {boundary_boxes}, layout extent {top.bbox()}, abstract {outline}")

# pins
# Each label names the pin shape under it. A supply net carries one label over many straps, so the straps
# are compared as shapes and the label only names its own.
abstract_pins = {}
for layer, shapes in abstract_shapes(".PIN").items():
    for shape in shapes:
        box = shape.bbox().transformed(db.ICplxTrans(abstract_scale))
        abstract_pins[(layer, box.left, box.bottom, box.right, box.top)] = shape.property("pin")
layout_pins = {}
labels = []
for layer, (number, datatype) in pin_layers.items():
    index = layout.find_layer(number, datatype)
    if index is not None:
        for shape in top.shapes(index).each():
            box = shape.bbox()
            layout_pins[(layer, box.left, box.bottom, box.right, box.top)] = None
    if layer in label_layers:
        index = layout.find_layer(*label_layers[layer])
        if index is not None:
            labels += [(layer, shape.text) for shape in top.shapes(index).each() if shape.is_text()]
missing = [f"{key[0]} {key[1:]}" for key in abstract_pins if key not in layout_pins]
extra = [f"{key[0]} {key[1:]}" for key in layout_pins if key not in abstract_pins]
judge(not missing and not extra, "pin shapes",
      f"{len(layout_pins)} in the layout, {len(abstract_pins)} in the abstract, "
      f"{len(missing)} only in the abstract {first(missing)}, {len(extra)} only in the layout {first(extra)}")
misnamed = []
named = set()
for layer, text in labels:
    point = text.trans.disp
    under = [key for key in layout_pins if key[0] == layer and key[1] <= point.x <= key[3] and key[2] <= point.y <= key[4]]
    if len(under) != 1 or abstract_pins.get(under[0]) != text.string:
        misnamed.append(f"{text.string} on {layer}")
    named.add(text.string)
unlabelled = set(abstract_pins.values()) - named
judge(not misnamed and not unlabelled, "pin labels",
      f"{len(labels)} labels, {len(misnamed)} not on their pin {first(misnamed)}, "
      f"{len(unlabelled)} pins without a label {first(unlabelled)}")

# the chip's layer
top_layer = "TopMetal2"
used = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == drawn_layers.get(top_layer) and not top.bbox_per_layer(index).empty():
        used.append(f"{info.layer}/{info.datatype}")
blocked = [name for name in abstract_shapes(".OBS") if name == top_layer]
judge(top_layer in drawn_layers and not used and not blocked, "free layers",
      f"{top_layer} shapes in the layout {used or 'none'}, in the abstract {blocked or 'none'}")

finish()
