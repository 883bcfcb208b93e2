# Stream a routed DEF to GDS with the platform's cell layouts, in KLayout
# Usage: klayout -zz -rd tech_file=... -rd def_file=... -rd lef_files="..."
#   -rd gds_files="..." -rd design=... -rd allow_empty=REGEX -rd out_file=... -r stream.py
import re
import sys

import pya

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The DEF reader makes a cell of each LEF macro. They are emptied here and
# filled from the platform's GDS, except the vias the DEF itself holds.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

# The register file ships no layout, so its cell stays an empty frame and
# sign-off treats it as a black box. Any other empty cell is an error.
errors = 0
allowed = re.compile(allow_empty)
for cell in final.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
for cell in final.top_cells():
    if cell.name != design:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

final.write(out_file)
print(f"stream: {final.top_cell().name} written to {out_file}")
sys.exit(1 if errors else 0)
