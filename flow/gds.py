# Stream a routed DEF to GDS with the cells' own layouts

# KLayout batch script. Variables (-rd): def_path, out, top, lyt, lefs and gds (lists split
# on spaces), and allow_empty, a pattern of cells that may have no layout.

import re
import sys

import pya

lefs = lefs.split()
layouts = gds.split()
allowed = re.compile(allow_empty) if allow_empty else None

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
# Absolute LEF paths: the technology's own are taken from the DEF's folder, and a
# missing via LEF only warns.
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = layouts

layout = pya.Layout()
layout.read(def_path, options)

missing = []
for cell in layout.each_cell():
    if cell.name == top or cell.is_empty() is False:
        continue
    if allowed and allowed.fullmatch(cell.name):
        continue
    missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for " + ", ".join(sorted(missing)))

top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top]:
    sys.exit(f"gds: top cells {top_cells}, expected {top}")

layout.write(out)
print(f"gds: {out} with {layout.cells()} cells")
