import re
import sys

import pya

# Run as: klayout -zz -r flow/stream_gds.py -rd top=... -rd def_file=...
# -rd lyt=... -rd lefs="..." -rd gds_files="..." -rd blackboxes=REGEX -rd out=...

# READ THE ROUTED DEF
# The kit's technology gives the layer map; the LEFs are named with their
# full paths, so that vias are found wherever the DEF lies.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {def_file}")

# CELL LAYOUTS
# Every cell but the top and the vias is emptied and filled again from the
# kit's GDS. The macros have no layout in the kit and stay empty, as black
# boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(top_cell)

# CHECKS
errors = 0
blackbox = re.compile(blackboxes)
for cell in stream.each_cell():
    if cell.is_empty() and not blackbox.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is placed nowhere")
        errors += 1
empty = sorted({cell.name for cell in stream.each_cell() if cell.is_empty()})
print(f"[INFO] {stream.cells()} cells, black boxes: {' '.join(empty)}")
if errors:
    sys.exit(f"{errors} errors, no GDS written")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
stream.write(out, options)
print(f"[INFO] wrote {out}")
