import re
import sys

import pya

# LEF AND DEF
# The kit's .lyt names its technology LEF relative to the DEF's folder, so the DEF would
# lose its vias when read from elsewhere. The LEFs are given here with full paths.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# Cells read from LEF carry only pins and obstructions. They are emptied and filled from
# the kit's layouts, while the vias that the DEF defines stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in layouts.split(","):
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(layout.cell(top))

# CHECKS
errors = 0
allowed = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed")
        errors += 1
vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("stream: the layout has no via cells")
    errors += 1
if errors:
    sys.exit(1)

result.write(output)
print(f"stream: wrote {output} with {result.cells()} cells, {vias} of them vias")
