import os

import klayout.db as db
import klayout.lay as lay

settings = os.environ

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [settings["TECH_LEF"], settings["SC_LEF"], settings["SRAM_LEF"]]
lefdef.produce_cell_outlines = True
lefdef.macro_resolution_mode = 1
lefdef.cell_outline_layer = "OUTLINE (300/0)"
for attribute in ("produce_labels", "produce_lef_labels", "produce_pin_names", "produce_net_names", "produce_inst_names"):
    if hasattr(lefdef, attribute):
        setattr(lefdef, attribute, False)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(settings["PICTURE_DEF"], options, True)
view.active_cellview().cell.flatten(True)
view.max_hier()

# cell outlines, the two top grid layers and the pins
colors = {"OUTLINE": 0x606060, "Metal5": 0x2060FF, "TopMetal1": 0xE08000, "PIN": 0xD00000}
shown = settings.get("SHOW", "OUTLINE Metal5 TopMetal1").split()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    source = properties.source
    key = next((name for name in shown if name in source), None)
    if "PIN" in source:
        key = "PIN" if "PIN" in shown else None
    if any(word in source.upper() for word in ("VIA", "BLOCK", "OBS")):
        key = None
    properties.visible = key is not None
    if key:
        properties.fill_color = colors[key]
        properties.frame_color = colors[key]
        properties.dither_pattern = 1 if key == "OUTLINE" else 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(settings["PICTURE_PNG"], int(settings.get("WIDTH", "900")), int(settings.get("HEIGHT", "590")))
