# GDS of the top: its routed DEF with the kit's cell layouts and the hardened blocks' own GDS
# klayout -zz -r scripts/top_gds.py -rd def=TOP.def -rd lefs='TECH.lef CELLS.lef BLOCK.lef ...'
#   -rd cells='CELLS.gds ...' -rd blocks='BLOCK.gds ...' -rd tech=KIT.lyt -rd gds=OUT.gds

import os
import sys

import pya

arguments = globals()
lef_paths = [os.path.abspath(path) for path in arguments["lefs"].split()]
cell_paths = [os.path.abspath(path) for path in arguments["cells"].split()]
block_paths = [os.path.abspath(path) for path in arguments["blocks"].split()]

# The kit's technology file gives the layer map. Its LEF paths count from the DEF's folder, so they
# are replaced by absolute ones, or the vias would be lost.
technology = pya.Technology()
technology.load(os.path.abspath(arguments["tech"]))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False

libraries = []
for path in cell_paths + block_paths:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(arguments["def"], options)
top = layout.top_cell()

# Shared cells
# A block's GDS holds its own copy of every kit cell that it uses, which comes in as NAME$1 beside
# the top's NAME. Each copy is checked against the top's cell and replaced by it, so that every cell
# of the kit appears once, under its own name.
copies = {}
for cell in layout.each_cell():
    name, _, suffix = cell.name.rpartition("$")
    original = layout.cell(name) if name and suffix.isdigit() else None
    if original is None:
        continue
    if cell.bbox() != original.bbox():
        print(f"error: {cell.name} differs from {name} ({cell.bbox()} against {original.bbox()})")
        sys.exit(1)
    copies[cell.cell_index()] = original.cell_index()
parents = {parent for index in copies for parent in layout.cell(index).each_parent_cell()}
for parent in parents:
    for instance in list(layout.cell(parent).each_inst()):
        if instance.cell_index in copies:
            instance.cell_index = copies[instance.cell_index]
for index in copies:
    if layout.cell(index).parent_cells():
        print(f"error: {layout.cell(index).name} is still placed")
        sys.exit(1)
layout.delete_cells(list(copies))
merged = len(copies)

# Every placed cell must have its layout
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        empty.append(cell.name)
if empty:
    print(f"error: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)

writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
layout.write(arguments["gds"], writer)
print(f"wrote {arguments['gds']}: top cell {top.name}, {sum(1 for _ in layout.each_cell())} cells, {merged} block copies of kit cells merged")
