# Final layout stream
#
# Reads the routed DEF with the kit's technology and cell LEFs into the kit's database
# unit of 0.25 nm, which its cell layouts use too, replaces each cell
# by its layout from the kit's GDS, and writes the design's top cell and what it
# holds. Cells named by the pattern 'empty' (the SRAMs) have no layout in the kit
# and stay empty; any other cell left empty stops the stream. At the top, 'blocks'
# names each partition's own GDS (name=file), which fills its abstract.
import re
import sys

import klayout.db as db

try:
    blocks
except NameError:
    blocks = ""


# Stop with a non-zero status. Under the viewer's batch mode, sys.exit with a message
# exits with 0 and prints nothing, so make would take a failed stream for a good one.
def fail(message):
    print(f"ERROR: {message}", file=sys.stderr, flush=True)
    sys.exit(1)

print(f"Streaming {design} from {routed_def}", flush=True)

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.00025
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_via_geometry = True
lefdef.produce_pins = True
lefdef.pins_suffix = ".PIN"
lefdef.pins_datatype = 251
lefdef.produce_labels = True
lefdef.labels_suffix = ".LABEL"
lefdef.labels_datatype = 2
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_cell_outlines = False
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False
lefdef.produce_routing = True
lefdef.produce_net_names = True
lefdef.produce_inst_names = True

# Map the kit's layers to their GDS numbers, pins on datatype 251 as in the kit's cells
metals = {1: 19, 2: 20} | {number: 10 * number for number in range(3, 10)}
cuts = [18, 21, 25, 35, 45, 55, 65, 75, 85, 95]
lines = ["BOUNDARY : 100/0"]
for number, layer in metals.items():
    lines += [f"M{number} : {layer}/0", f"M{number}.PIN : {layer}/251", f"M{number}.LABEL : {layer}/2"]
for number, layer in enumerate(cuts):
    lines.append(f"V{number} : {layer}/0")
layer_map = db.LayerMap.from_string("\n".join(lines))
lefdef.layer_map = layer_map
lefdef.create_other_layers = False

layout = db.Layout()
layout.read(routed_def, options)
top = layout.cell(design)
if top is None:
    fail(f"The DEF holds no cell {design}")

# Place each partition from the DEF's own location and orientation. The reader finds no
# macro for a partition's abstract and puts a turned or mirrored partition at its location
# without the shift that keeps its outline there, so its transformation is set again from
# the size in the partition's LEF.
orientations = {"N": db.DTrans.R0, "S": db.DTrans.R180, "FS": db.DTrans.M0, "FN": db.DTrans.M90}
block_names = [entry.split("=", 1)[0] for entry in blocks.split()]
if block_names:
    sizes = {}
    for file in lefs.split():
        text = open(file).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    def_text = open(routed_def).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    components = {}
    for instance, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", def_text, re.M):
        if master in block_names:
            components[instance] = (master, int(x) / units, int(y) / units, orient)
    for inst in top.each_inst():
        master = layout.cell(inst.cell_index).name
        if master not in block_names:
            continue
        location = inst.dcplx_trans.disp
        matches = [key for key, (name, x, y, orient) in components.items()
                   if name == master and abs(x - location.x) < 1e-3 and abs(y - location.y) < 1e-3]
        if len(matches) != 1:
            fail(f"No single DEF component of {master} at {location}")
        name, x, y, orient = components.pop(matches[0])
        if orient not in orientations:
            fail(f"Orientation {orient} of {matches[0]} is not handled")
        turn = db.DTrans(orientations[orient], 0, 0)
        width, height = sizes[master]
        corner = turn * db.DBox(0, 0, width, height)
        inst.dcplx_trans = db.DCplxTrans(db.DTrans(orientations[orient], x - corner.left, y - corner.bottom))
        print(f"Placed {matches[0]} ({master}, {orient}) with {inst.dcplx_trans}")
    if components:
        fail(f"DEF components of partitions left unplaced: {sorted(components)}")

# Clear every cell but the top and the vias, then read the cells' layouts over them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for file in gds.split():
    print(f"Merging {file}", flush=True)
    layout.read(file)

# Merge each hardened partition's own final GDS into its abstract. Its via cells take the
# partition's name first, since a via of the same name can be drawn differently at another
# level, and its cell layouts are the kit's, which are read already.
kit_cells = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
skip_existing = db.LoadLayoutOptions()
skip_existing.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for entry in blocks.split():
    name, file = entry.split("=", 1)
    print(f"Merging partition {name} from {file}", flush=True)
    part = db.Layout()
    part.read(file)
    part_top = part.cell(name)
    if part_top is None or layout.cell(name) is None:
        fail(f"No cell {name} in {file} or in the DEF")
    for cell in part.each_cell():
        if cell.cell_index() != part_top.cell_index() and cell.name not in kit_cells and not re.match(empty, cell.name):
            cell.name = f"{name}_{cell.name}"
    renamed = f"{out}.{name}.gds"
    part.write(renamed)
    layout.cell(name).ghost_cell = True
    layout.read(renamed, skip_existing)
    if layout.cell(name).is_empty():
        fail(f"Partition {name} stayed empty")

# Keep the design's tree alone
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

allowed = re.compile(empty)
missing = []
for cell in final.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"Left empty: {cell.name}")
        else:
            missing.append(cell.name)
orphans = [cell.name for cell in final.each_cell() if cell.name != design and cell.parent_cells() == 0]
if missing:
    fail(f"No layout for {len(missing)} cells, first {missing[0]}")
if orphans:
    fail(f"Cells outside the design's tree: {orphans[:5]}")

final.write(out)
print(f"Wrote {out} with {final.cells()} cells, database unit {final.dbu} um")
