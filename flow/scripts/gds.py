# Stream the final DEF to GDS with the kit's cell and SRAM layouts merged in
#
# Run as: klayout -zz -r gds.py -rd design_def=FINAL.def -rd out_gds=FINAL.gds
#   -rd top=npv_gateway -rd tech=PLATFORM.lyt -rd lefs="..." -rd layouts="..."
# The LEF paths are given whole, because the .lyt's own paths count from
# the DEF's folder and a DEF streamed from elsewhere loses its vias.
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top_index = layout.cell(top).cell_index()

# Cell abstracts from the LEFs give way to the real layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts.split():
    layout.read(path)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in streamed.each_cell():
    if cell.is_empty():
        print(f"[ERROR] cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is not placed in {top}")
        errors += 1
via_cells = sum(1 for cell in streamed.each_cell() if cell.name.startswith("VIA_"))
if via_cells == 0:
    print("[ERROR] no via cells: the DEF's vias were not found")
    errors += 1
print(f"[INFO] {streamed.cells()} cells, {via_cells} via cells")

streamed.write(out_gds)
sys.exit(1 if errors else 0)
