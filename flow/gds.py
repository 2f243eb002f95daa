"""GDS stream"""
import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--empty", nargs="*", default=[])
arguments = parser.parse_args()

# Read the DEF with the technology's layer map and the named LEFs
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
print(f"Reading {arguments.def_file}")
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"no cell {arguments.top} in {arguments.def_file}")

# Empty the LEF abstracts, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the kit's cell layouts
for path in arguments.cells:
    print(f"Reading {path}")
    layout.read(path)

# Copy the top cell's tree alone, which drops the library cells it does not use
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(arguments.top)
stream_top.copy_tree(top)

# Refuse an empty cell other than the SRAMs, which have no layout
failures = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if cell.name in arguments.empty:
            print(f"Empty cell {cell.name}, an SRAM without layout")
        else:
            print(f"Error: cell {cell.name} has no layout")
            failures += 1
if failures:
    sys.exit(f"{failures} cells have no layout")

# Write as GDS, whatever the file name
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
stream.write(arguments.gds, save_options)
print(f"Wrote {arguments.gds}, {sum(1 for _ in stream.each_cell())} cells, unit {stream.dbu} um")
