# Top ECO picture
import os
import re
import sys

import klayout.db as db

# Take the shared helpers from beside this script, which KLayout runs by path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_picture import fail, new_canvas, read_routed_def, save_picture


print(f"Drawing {out} from {routed_def}", flush=True)

# Read the cells and nets that the ECO added or rerouted. The DEF reader drops the escapes of
# bracketed names, so names are compared without them.
added = set()
rerouted = set()
for line in open(cells):
    words = line.split()
    if len(words) >= 3 and words[0] == "added" and not re.match(r"^(FILLER|DECAP)", words[2]):
        added.add(words[1].replace("\\", ""))
    elif len(words) == 2 and words[0] == "rerouted":
        rerouted.add(words[1].replace("\\", ""))
if not added:
    fail(f"{cells} lists no added cell")

# Read outlines and routing
layout, top, options, die = read_routed_def(routed_def, lefs)
lefdef = options.lefdef_config

# Layers in drawing order, with fill, frame, hollow, frame width in pixels and key text
styles = {
    "die": ("#ffffff", "#808080", True, 1, None),
    "macros": ("#e8e8e8", "#404040", False, 1, "macro"),
    "cells": ("#c8c8c8", "#c8c8c8", False, 0, "cell"),
    "rerouted": ("#3a78c2", "#3a78c2", False, 1, "rerouted net"),
    "new_wires": ("#f0a000", "#f0a000", False, 2, "new net"),
    "new_cells": ("#e03020", "#a01000", False, 1, "new cell"),
    "labels": ("#202020", "#202020", False, 1, None),
}
picture, canvas, layers = new_canvas(layout, top, styles)
canvas.shapes(layers["die"]).insert(die)

# Sort the placed components into new cells, released cells and macros. New cells are
# drawn 1 um larger so that single gates stand out at this scale.
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
found = set()
region = None
for inst in top.each_inst():
    name = inst.property(lefdef.instance_property_name)
    master = layout.cell(inst.cell_index).name
    box = inst.dbbox()
    if name is None or physical.match(master):
        continue
    if name in added:
        found.add(name)
        canvas.shapes(layers["new_cells"]).insert(box.enlarged(1.0, 1.0))
        region = box if region is None else region + box
    elif box.width() > 20.0:
        canvas.shapes(layers["macros"]).insert(box)
    else:
        canvas.shapes(layers["cells"]).insert(box)
missing = added - found
if missing:
    fail(f"{len(missing)} added cells are not in the DEF, first {sorted(missing)[0]}")
print(f"Drawn: {len(found)} new cells", flush=True)

# Copy the wires of the new and the rerouted nets
wires = {"new_wires": 0, "rerouted": 0}
for metal in [f"M{number}" for number in range(1, 10)]:
    index = layout.find_layer(db.LayerInfo(metal))
    if index is None:
        continue
    for shape in top.shapes(index).each():
        net = str(shape.property(lefdef.net_property_name) or "")
        kind = "new_wires" if net.startswith("eco_") else "rerouted" if net in rerouted else None
        if kind:
            canvas.shapes(layers[kind]).insert(shape.dbbox())
            wires[kind] += 1
print(f"Wires: {wires['new_wires']} of new nets, {wires['rerouted']} of rerouted nets", flush=True)
if wires["new_wires"] == 0:
    fail("No wire of a new net")

# Frame the region of the new cells, and put a key below it
area = region.enlarged(12.0, 12.0) & die
key_y = area.bottom - 6.0
key_x = area.left + 2.0
key_step = area.width() / 5
for name, style in styles.items():
    if style[4] is None:
        continue
    canvas.shapes(layers[name]).insert(db.DBox(key_x, key_y - 1.5, key_x + 3.0, key_y + 1.5))
    text = db.DText(style[4], db.DTrans(key_x + 5.0, key_y))
    text.halign = db.DText.HAlignLeft
    text.valign = db.DText.VAlignCenter
    canvas.shapes(layers["labels"]).insert(text)
    key_x += key_step

# Save at 600 pixels across
save_picture(picture, styles, out, db.DBox(area.left, key_y - 4.0, area.right, area.top), 600)
