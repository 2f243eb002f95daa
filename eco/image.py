"""Picture of the ECO's nets"""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--lef", nargs="+", required=True)
arguments = parser.parse_args()

with open(arguments.nets) as handle:
    nets = {line.strip().replace("\\", "") for line in handle if line.strip()}
with open(arguments.spares) as handle:
    spares = {line.split()[0] for line in handle if line.startswith("spare_")}

# Read the routed block with net names on its wires
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "NET"
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE (200/0)"
print(f"Reading {arguments.def_file}")
routed = db.Layout()
routed.read(arguments.def_file, options)
top = routed.top_cell()

# Draw macros and cells faintly, the used spares and the ECO's wires strongly
picture = db.Layout()
picture.dbu = routed.dbu
canvas = picture.create_cell("eco")
macro_layer = picture.layer(1, 0, "macros")
cell_layer = picture.layer(2, 0, "cells")
spare_layer = picture.layer(3, 0, "spares")
outline_layer = picture.layer(5, 0, "die")
wire_layers = {name: picture.layer(10 + index, 0, name) for index, name in enumerate(["M2", "M3", "M4", "M5"])}
macro_area = 100.0 / (routed.dbu * routed.dbu)
spare_margin = int(1.0 / routed.dbu)
for instance in top.each_inst():
    if "via" in instance.cell.name.lower():
        continue
    box = instance.bbox()
    canvas.shapes(macro_layer if box.area() > macro_area else cell_layer).insert(box)

# Mark the used spares at their places in the DEF
placements = {}
with open(arguments.def_file) as handle:
    in_components = False
    for line in handle:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif in_components and words[:1] == ["-"] and words[1] in spares and "(" in words:
            at = words.index("(")
            placements[words[1]] = (int(words[at + 1]), int(words[at + 2]))
for name, (x, y) in placements.items():
    point = db.Point(int(x * 1e-3 / routed.dbu), int(y * 1e-3 / routed.dbu))
    canvas.shapes(spare_layer).insert(db.Box(point, point).enlarged(spare_margin))

drawn = 0
for layer_index in routed.layer_indexes():
    info = routed.get_info(layer_index)
    if info.name not in wire_layers and f"M{info.layer}" not in wire_layers:
        continue
    target = wire_layers.get(info.name)
    if target is None:
        continue
    for shape in top.shapes(layer_index).each():
        net = shape.property("NET")
        if net is not None and str(net).replace("\\", "") in nets:
            canvas.shapes(target).insert(shape.polygon if shape.is_polygon() else shape.bbox())
            drawn += 1
canvas.shapes(outline_layer).insert(top.bbox())
print(f"{drawn} wire shapes of {len(nets)} nets, {len(placements)} spare cells")

# Render with fixed colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
styles = {
    (1, 0): (0xb8c8e0, 0x8aa0c0, 0),
    (2, 0): (0xeeeeee, 0xdddddd, 1),
    (5, 0): (0xffffff, 0x000000, 1),
    (10, 0): (0x2a9d4a, 0x2a9d4a, 0),
    (11, 0): (0xd08a10, 0xd08a10, 0),
    (12, 0): (0xc02020, 0xc02020, 0),
    (13, 0): (0x7030a0, 0x7030a0, 0),
    (3, 0): (0x000000, 0x000000, 0),
}
for (layer, datatype), (fill, frame, pattern) in styles.items():
    properties = lay.LayerProperties()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = 2 if layer >= 10 else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(arguments.png, 1200, 820)
print(f"Wrote {arguments.png}")
