import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]

# LEF paths are taken from the DEF's folder unless they are absolute
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
)] + [os.path.abspath("views/rflink_phy.lef")]
placed = db.Layout()
placed.read(definition, options)
top = placed.top_cell()

# macro sizes from the LEF files, since the reader draws no outline for them
sizes = {}
for path in options.lefdef_config.lef_files:
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = db.Box(0, 0, round(float(words[1]) / placed.dbu), round(float(words[3]) / placed.dbu))

# one layer for each kind of instance, drawn as boxes
picture_layout = db.Layout()
picture_layout.dbu = placed.dbu
canvas = picture_layout.create_cell("placed")
kinds = ("die", "cells", "taps", "keep_out", "sram", "phy", "pins")
layers = {kind: picture_layout.layer(number, 0) for number, kind in enumerate(kinds)}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        kind = "sram"
    elif name == "rflink_phy":
        kind = "phy"
    elif name.startswith(("FILLER", "DECAP")):
        continue
    elif name.startswith("TAPCELL"):
        kind = "taps"
    elif "_ASAP7_75t_" in name:
        kind = "cells"
    else:
        continue
    canvas.shapes(layers[kind]).insert(sizes[name].transformed(instance.trans))
for name, kind in (("PLACEMENT_BLK", "keep_out"), ("M4.PIN", "pins"), ("M6.PIN", "pins")):
    index = placed.find_layer(db.LayerInfo(name))
    if index is not None:
        canvas.shapes(layers[kind]).insert(top.begin_shapes_rec(index))

view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                   ("cell-box-visible", "false")):
    view.set_config(key, value)
view.show_layout(picture_layout, False)
view.add_missing_layers()
colours = {"die": 0x404040, "cells": 0x9dbbe0, "taps": 0x9dbbe0, "keep_out": 0xd04040,
           "sram": 0x2a9d4a, "phy": 0xe08a00, "pins": 0x000000}
patterns = {"die": 1, "cells": 0, "taps": 0, "keep_out": 2, "sram": 0, "phy": 0, "pins": 0}
entries = view.begin_layers()
while not entries.at_end():
    properties = entries.current().dup()
    kind = kinds[properties.source_layer]
    properties.frame_color = colours[kind]
    properties.fill_color = colours[kind]
    properties.dither_pattern = patterns[kind]
    view.set_layer_properties(entries, properties)
    entries.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, 800, 520)
