import re

import pya

tech = pya.Technology()
tech.load(tech_file)
layout = pya.Layout()
layout.read(in_def, tech.load_layout_options)
top_index = layout.cell(design_name).cell_index()

# cells that the DEF names are emptied and take the layouts read below
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

kit_cells = set()
for name in cell_files.split():
    kit = pya.Layout()
    kit.read(name)
    kit_cells.update(cell.name for cell in kit.each_cell())
    layout.read(name)

# The partition's GDS carries its own copy of the kit cells and of the vias
# that both levels take from the technology, which replace the same layouts.
# A via of the same name and another outline, or any other shared name,
# would merge two different cells, so it stops the merge.
errors = 0
for name in block_files.split():
    block = pya.Layout()
    block.read(name)
    tops = [cell.name for cell in block.top_cells()]
    for cell in block.each_cell():
        if cell.name in kit_cells or cell.name in tops or not layout.has_cell(cell.name):
            continue
        same_via = cell.name.startswith("VIA_") and layout.cell(cell.name).dbbox() == cell.dbbox()
        if not same_via:
            print("[ERROR] cell %s of %s is also in the top" % (cell.name, name))
            errors += 1
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(name, options)

output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(design_name)
top.copy_tree(layout.cell(design_name))

allowed = re.compile(empty_cells)
for cell in output.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print("[INFO] cell %s has no layout in the kit and stays empty" % cell.name)
        else:
            print("[ERROR] cell %s has no layout" % cell.name)
            errors += 1
    if cell.name != design_name and cell.parent_cells() == 0:
        print("[ERROR] orphan cell %s" % cell.name)
        errors += 1

if errors:
    raise SystemExit(1)
output.write(out_file)
print("[INFO] wrote %s" % out_file)
