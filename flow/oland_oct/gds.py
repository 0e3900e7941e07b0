import re
import sys

import pya

# SETTINGS
# klayout -zz -r gds.py sets these by -rd NAME=VALUE. cell_gds names the cell
# libraries' GDS files, separated by spaces.
names = ("tech_file", "in_def", "design_name", "cell_gds", "block_gds", "block_name", "allow_empty", "out_file")
missing = [name for name in names if name not in globals()]
if missing:
    print(f"[ERROR] missing settings: {', '.join(missing)}")
    sys.exit(1)
settings = {name: globals()[name] for name in names}
errors = 0


def fail(message):
    global errors
    print(f"[ERROR] {message}")
    errors += 1


def region_of(cell, layout):
    shapes = {}
    for layer in layout.layer_indexes():
        region = pya.Region(cell.begin_shapes_rec(layer))
        if not region.is_empty():
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = region
    return shapes


# DEF
# Every cell below the top is an abstract from a LEF. Each is emptied and made
# a ghost, so that reading the layouts below fills it, while a cell that
# already has its layout keeps it.
technology = pya.Technology()
technology.load(settings["tech_file"])
layout = pya.Layout()
layout.read(settings["in_def"], technology.load_layout_options)
top = layout.cell(settings["design_name"])
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
        cell.ghost_cell = True

# BLOCK GDS
# Cells that the block's GDS shares with the top by name, the DEF's vias
# among them, must be the same layout, since the top's copy is kept.
block = pya.Layout()
block.read(settings["block_gds"])
for cell in block.each_cell():
    if not layout.has_cell(cell.name) or layout.cell(layout.cell_by_name(cell.name)).is_ghost_cell():
        continue
    ours = region_of(layout.cell(layout.cell_by_name(cell.name)), layout)
    theirs = region_of(cell, block)
    if sorted(ours) != sorted(theirs) or any(not (ours[key] ^ theirs[key]).is_empty() for key in ours):
        fail(f"cell {cell.name} differs between the top and {settings['block_gds']}")

# MERGE
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in settings["cell_gds"].split() + [settings["block_gds"]]:
    print(f"[INFO] reading {path}")
    layout.read(path, options)

# CHECKS
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(settings["design_name"]).copy_tree(top)
empty = re.compile(settings["allow_empty"]) if settings["allow_empty"] else None
for cell in output.each_cell():
    if cell.is_empty() or cell.is_ghost_cell():
        if empty is not None and empty.fullmatch(cell.name):
            print(f"[WARNING] cell {cell.name} has no layout, as allowed")
        else:
            fail(f"cell {cell.name} has no layout")
    if cell.name != settings["design_name"] and cell.parent_cells() == 0:
        fail(f"orphan cell {cell.name}")
if not output.has_cell(settings["block_name"]) or output.cell(output.cell_by_name(settings["block_name"])).is_empty():
    fail(f"no layout of {settings['block_name']} in the top")
output.write(settings["out_file"])
print(f"[INFO] wrote {settings['out_file']} with {output.cells()} cells")
sys.exit(1 if errors else 0)
