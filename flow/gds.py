import os
import re
import sys

import klayout.db as db

level = os.environ["LEVEL"]
level_dir = os.environ["LEVEL_DIR"]
platform_dir = os.environ["PLATFORM_DIR"]
blocks = os.environ["BLOCKS"].split()

# TECHNOLOGY
# The platform's technology file gives the layer map. Its LEF paths count from the DEF's folder, so
# they are replaced by absolute ones: a LEF that is not found costs the vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.abspath(lef) for lef in os.environ["LEFS"].split()]
lefs += [os.path.abspath(os.path.join("build", block, block + ".lef")) for block in blocks]
for lef in lefs:
    if not os.path.isfile(lef):
        sys.exit(f"missing LEF {lef}")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# LAYOUT
layout = db.Layout()
layout.read(os.path.join(level_dir, "7_final.def"), options)
top = layout.cell(level)
if top is None:
    sys.exit(f"no cell {level} in the DEF")

# Cells keep only the vias that the DEF made. Their drawn layout comes from the cell libraries and
# the blocks' own GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
gds_files = os.environ["GDS_FILES"].split()
gds_files += [os.path.join("build", block, "7_final.gds") for block in blocks]
for gds in gds_files:
    print(f"reading {gds}")
    layout.read(gds)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(level)
final_top.copy_tree(layout.cell(level))

# CHECKS
# The SRAMs are abstracts with no drawn layout, so their cells alone may stay empty.
errors = 0
allowed_empty = re.compile(r"fakeram.*")
for cell in final.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"empty cell {cell.name} (abstract)")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    elif cell.name != level and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} errors, no GDS written")

final.write(os.path.join(level_dir, "7_final.gds"))
print(f"wrote {level_dir}/7_final.gds with {final.cells()} cells")
