"""Layout picture"""
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

# Read the placement with the kit's abstracts
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE (200/0)"
print(f"Reading {def_file}")
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# Draw macros, cells and pins as plain boxes, pins enlarged to be seen
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("ime")
macro_layer = picture.layer(1, 0, "macros")
cell_layer = picture.layer(2, 0, "cells")
pin_layer = picture.layer(3, 0, "pins")
outline_layer = picture.layer(5, 0, "die")
macro_area = 100.0 / (placed.dbu * placed.dbu)
pin_margin = int(0.4 / placed.dbu)
for instance in top.each_inst():
    if "via" in instance.cell.name.lower():
        continue
    box = instance.bbox()
    canvas.shapes(macro_layer if box.area() > macro_area else cell_layer).insert(box)
for layer_name, target in (("M4.PIN", pin_layer), ("M5.PIN", pin_layer)):
    source = placed.find_layer(db.LayerInfo.from_string(layer_name))
    if source is not None:
        for shape in top.shapes(source).each():
            canvas.shapes(target).insert(shape.bbox().enlarged(pin_margin))
canvas.shapes(outline_layer).insert(top.bbox())

# Render with fixed colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
styles = {
    (1, 0): (0x4a78b0, 0x1f3f66, 0),
    (2, 0): (0xc8c8c8, 0xa0a0a0, 1),
    (3, 0): (0xd03030, 0xd03030, 0),
    (5, 0): (0xffffff, 0x000000, 1),
}
for (layer, datatype), (fill, frame, pattern) in styles.items():
    properties = lay.LayerProperties()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 820)
print(f"Wrote {png_file}")
