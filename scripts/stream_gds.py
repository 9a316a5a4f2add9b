# Streams the final DEF to GDS with the kit's cell layouts, for KLayout (klayout -zz -r).
# Settings come as -rd values: design_def, out, tech (the platform's .lyt), lefs, gds, allow_empty.
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The .lyt names its LEF relative to its own folder, so the full paths are given here.
# Without them the DEF's vias come out empty, with only a warning.
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# cell layouts, merged into the empty cells that the DEF left by name
for name in gds.split():
    layout.read(name)

missing = []
for cell in top.each_child_cell():
    child = layout.cell(cell)
    if child.is_empty() and not re.fullmatch(allow_empty, child.name):
        missing.append(child.name)
if missing:
    print("stream: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

# Only the design stays, not the library's unused cells.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print("stream: wrote %s, top %s, %d cells" % (out, top.name, layout.cells()))
