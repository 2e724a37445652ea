# GDS of the final DEF: the cells' layouts merged in with KLayout, using the platform's layer map.
# Run as: klayout -zz -rd def=... -rd out=... -rd lyt=... -rd lefs="..." -rd gds="..." -rd empty=REGEX -r flow/stream.py
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Cells keep only what the DEF drew for them until their own layouts are read in; vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

# Only the design's tree goes out: cells read from the libraries but never placed are dropped.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

# The SRAM views of the kit have no layout, and go out as empty cells (black boxes for the checks).
allowed = re.compile(empty)
faults = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.cell_index() != result_top.cell_index():
        if allowed.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            faults += 1

result.write(out)
print(f"stream: wrote {out}")
sys.exit(1 if faults else 0)
