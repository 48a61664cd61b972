# Top clock picture
import os
import re
import sys

import klayout.db as db

# Take the shared helpers from beside this script, which KLayout runs by path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_picture import fail, new_canvas, read_routed_def, save_picture


print(f"Drawing {out} from {routed_def}", flush=True)

# Read outlines and routing
layout, top, options, die = read_routed_def(routed_def, lefs)
lefdef = options.lefdef_config
print(f"Die {die.width():.2f} x {die.height():.2f} um", flush=True)

# Layers in drawing order, with fill, frame, hollow, frame width in pixels and key text
styles = {
    "die": ("#ffffff", "#808080", True, 1, None),
    "partitions": ("#ffffff", "#202020", True, 2, "partition"),
    "srams": ("#d0d0d0", "#202020", False, 2, "SRAM"),
    "cells": ("#3a78c2", "#3a78c2", False, 0, "top cell"),
    "htree_M6": ("#e03020", "#e03020", False, 3, "H-tree on M6"),
    "htree_M7": ("#f0a000", "#f0a000", False, 3, "H-tree on M7"),
    "htree_cells": ("#000000", "#000000", False, 1, "H-tree buffer"),
    "labels": ("#202020", "#202020", False, 1, None),
}
picture, canvas, layers = new_canvas(layout, top, styles)
canvas.shapes(layers["die"]).insert(die)


# Labels take a layer of their own, since a wide frame marks a text's origin
def label(text, x, y, halign, valign):
    shape = db.DText(text, db.DTrans(x, y))
    shape.halign = halign
    shape.valign = valign
    canvas.shapes(layers["labels"]).insert(shape)


# Sort the placed components, which alone carry a name, into the top's cells, its H-tree
# buffers, partitions and SRAMs. H-tree buffers are drawn 1 um larger to stand out.
partition_masters = partitions.split()
sram_masters = srams.split()
physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
counts = {"cells": 0, "htree_cells": 0, "partitions": 0, "srams": 0}
for inst in top.each_inst():
    name = inst.property(lefdef.instance_property_name)
    master = layout.cell(inst.cell_index).name
    box = inst.dbbox()
    if name is None or physical.match(master):
        continue
    if master in partition_masters:
        kind = "partitions"
        label(name, box.left + 3.0, box.top - 3.0, db.DText.HAlignLeft, db.DText.VAlignTop)
    elif master in sram_masters:
        kind = "srams"
    elif name.startswith("htree_"):
        kind = "htree_cells"
        box = box.enlarged(1.0, 1.0)
    else:
        kind = "cells"
    if box.empty():
        fail(f"No outline for {name} ({master})")
    canvas.shapes(layers[kind]).insert(box)
    counts[kind] += 1
print("Drawn: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()), flush=True)

# Copy the H-tree's wires on M6 and M7, from the nets that htree.tcl names
htree_net = re.compile(r"^htree_.*_(out|in)$")
for metal in ["M6", "M7"]:
    source = layout.find_layer(db.LayerInfo(metal))
    wires = 0
    if source is not None:
        for shape in top.shapes(source).each():
            if htree_net.match(str(shape.property(lefdef.net_property_name) or "")):
                canvas.shapes(layers[f"htree_{metal}"]).insert(shape.dbbox())
                wires += 1
    print(f"H-tree wires on {metal}: {wires}", flush=True)
    if wires == 0:
        fail(f"No H-tree wire on {metal}")

# Put a key below the die
key_y = die.bottom - 9.0
key_x = die.left + 4.0
key_step = die.width() / 6
for name, style in styles.items():
    if style[4] is None:
        continue
    canvas.shapes(layers[name]).insert(db.DBox(key_x, key_y - 2.5, key_x + 5.0, key_y + 2.5))
    label(style[4], key_x + 8.0, key_y, db.DText.HAlignLeft, db.DText.VAlignCenter)
    key_x += key_step

# Save at 800 pixels across
save_picture(picture, styles, out, db.DBox(die.left - 4.0, key_y - 6.0, die.right + 4.0, die.top + 4.0), 800)
