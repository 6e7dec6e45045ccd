# ============================================================================
# stream.py : GDS of the routed design with cell and macro layouts
# ============================================================================

import pya

# Run as: klayout -zz -r flow/stream.py -rd tech=FILE.lyt -rd lefs="A B"
#   -rd def=FILE -rd gds="A B" -rd top=NAME -rd out=FILE

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)

# The DEF gives each cell an abstract; the kit's layouts replace them
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top_index))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        print(f"stream: ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: ERROR: cell {cell.name} is not placed")
        errors += 1
if errors:
    raise SystemExit(1)

stream.write(out)
print(f"stream: wrote {out} with {stream.cells()} cells")
