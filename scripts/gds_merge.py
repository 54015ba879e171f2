# GDS of a routed level: its DEF, with the kit's cell layouts put in place of the LEF macros
# klayout -zz -r scripts/gds_merge.py -rd def=LAYOUT.def -rd lefs='TECH.lef CELLS.lef ...'
#   -rd cells='CELLS.gds ...' -rd tech=KIT.lyt -rd gds=OUT.gds [-rd allow_empty=REGEX]

import os
import re
import sys

import pya

arguments = globals()
def_path = arguments["def"]
lef_paths = [os.path.abspath(path) for path in arguments["lefs"].split()]
cell_paths = [os.path.abspath(path) for path in arguments["cells"].split()]
gds_path = arguments["gds"]
allow_empty = re.compile(arguments.get("allow_empty", "") or "$^")

# Layer map and reader options from the kit's technology file. Its LEF paths count from the DEF's
# folder, so they are replaced by absolute ones, or the vias would be lost.
technology = pya.Technology()
technology.load(os.path.abspath(arguments["tech"]))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False

# Cell layouts, looked up by macro name while the DEF is read
libraries = []
for path in cell_paths:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Every placed cell must have its layout
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        if not allow_empty.match(cell.name):
            empty.append(cell.name)
if empty:
    print(f"error: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

# Write
writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(gds_path, writer)
print(f"wrote {gds_path}: top cell {top.name}, {layout.cells()} cells")
