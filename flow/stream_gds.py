# GDS merge

import re
import sys

import pya

# options from the command line (klayout -rd NAME=VALUE)
tech_file = globals()["tech"]
def_file = globals()["def"]
top_name = globals()["top"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
black_boxes = re.compile(globals().get("black_boxes", "^$"))
out_file = globals()["out"]

# read the DEF with the platform's layer map
# The LEF files are named in full, since the technology's own paths count from the DEF's folder.
# Cells get no LEF geometry: they stay empty until their GDS is read.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
layout = pya.Layout()
layout.read(def_file, options)
print(f"Read {def_file}: {layout.cells()} cells")

# read the cells' layouts into the empty cells
for gds_file in gds_files:
    layout.read(gds_file)
    print(f"Read {gds_file}")

# drop library cells that the design does not use
top = layout.cell(top_name)
used = set(top.called_cells()) | {top.cell_index()}
unused = [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]
for index in unused:
    layout.delete_cell(index)
print(f"Dropped {len(unused)} unused library cells")

# check that every cell has its layout
# Macros without a GDS stay empty, as black boxes with their pins in the LEF.
errors = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not (cell.is_ghost_cell() or cell.is_empty()):
        continue
    if black_boxes.match(cell.name):
        cell.ghost_cell = False
        print(f"Black box {cell.name}")
    else:
        print(f"ERROR: {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(1)

# write the stream
layout.write(out_file)
print(f"Wrote {out_file}")
