# Layout picture helpers
import os
import sys

import klayout.db as db
import klayout.lay as lay


# Stop with status 1. KLayout run in batch exits with status 0 from sys.exit with a message.
def fail(message):
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)


# Read cell outlines and routing from a routed DEF
# The caller keeps the options, since their DEF settings name the instance and net properties.
# The reader looks for a relative LEF path beside the DEF and leaves a macro that it doesn't find
# as an empty cell, so every path is made absolute.
def read_routed_def(routed_def, lefs):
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
    return layout, top, options, die


# Make the picture's own layout with one layer for each style, in drawing order
def new_canvas(layout, top, styles):
    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    layers = {name: picture.layer(number + 1, 0) for number, name in enumerate(styles)}
    return picture, canvas, layers


# Style the layers and save the area at the given width, oversampled to smooth the small cells
# Each style is fill, frame, hollow, frame width in pixels and key text.
def save_picture(picture, styles, out, area, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.show_layout(picture, False)
    view.clear_layers()
    for number, (name, (fill, frame, hollow, frame_width, _)) in enumerate(styles.items()):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0"
        node.name = name
        node.fill_color = int(fill[1:], 16)
        node.frame_color = int(frame[1:], 16)
        node.dither_pattern = 1 if hollow else 0
        node.width = frame_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    height = round(width * area.height() / area.width())
    view.save_image_with_options(out, width, height, 0, 3, 0, area, False)
    print(f"Wrote {out} ({width} x {height} pixels)", flush=True)
