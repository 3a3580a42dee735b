import re
import sys

import pya

config = {name: globals()[name] for name in ("tech", "lefs", "def", "cells", "top", "empty", "out")}

technology = pya.Technology()
technology.load(config["tech"])
options = technology.load_layout_options

# the technology file names its LEF relative to the DEF, so the LEFs are given here with full paths
options.lefdef_config.lef_files = config["lefs"].split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(config["def"], options)
top_index = layout.cell(config["top"]).cell_index()

# cells keep only their name from LEF, and take their shapes from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in config["cells"].split(","):
    layout.read(name)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(config["top"])
top.copy_tree(layout.cell(config["top"]))

errors = 0
allowed = re.compile(config["empty"])
for cell in result.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != config["top"] and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

result.write(config["out"])
print(f"wrote {config['out']}: {sum(1 for _ in result.each_cell())} cells")
