# Top clock picture
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


# Stop with status 1. KLayout run in batch exits with status 0 from sys.exit with a message.
def fail(message):
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)


print(f"Drawing {out} from {routed_def}", flush=True)

# Read outlines and routing. The reader looks for a relative LEF path beside the DEF and
# leaves a macro that it doesn't find as an empty cell, so every path is made absolute.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(file) for file in lefs.split()]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.produce_routing = True
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_net_names = True
lefdef.produce_inst_names = True
for kind in ["obstructions", "blockages", "pins", "lef_pins", "labels", "regions", "placement_blockages"]:
    setattr(lefdef, f"produce_{kind}", False)

layout = db.Layout()
layout.read(routed_def, options)
top = layout.top_cell()
die = top.dbbox_per_layer(layout.find_layer(db.LayerInfo("OUTLINE")))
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
picture = db.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
layers = {name: picture.layer(number + 1, 0) for number, name in enumerate(styles)}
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

# Style the layers
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.show_layout(picture, False)
view.clear_layers()
for number, (name, (fill, frame, hollow, width, _)) in enumerate(styles.items()):
    node = lay.LayerPropertiesNode()
    node.source = f"{number + 1}/0"
    node.name = name
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()

# Save at 800 pixels across, oversampled to smooth the small cells
area = db.DBox(die.left - 4.0, key_y - 6.0, die.right + 4.0, die.top + 4.0)
width = 800
height = round(width * area.height() / area.width())
view.save_image_with_options(out, width, height, 0, 3, 0, area, False)
print(f"Wrote {out} ({width} x {height} pixels)", flush=True)
