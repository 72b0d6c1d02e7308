# Stream a routed DEF to GDS with the cells' own layouts (klayout -zz -r).
#
# Variables (-rd): def, out, tech (.lyt for the layer map), lefs and cells
# (space-separated paths), allow_empty (a regular expression for masters
# that have no layout, such as the SRAM abstracts).

import re
import sys

import pya

def_path = globals()["def"]
lef_paths = lefs.split()
gds_paths = cells.split()
empty_ok = re.compile(allow_empty) if allow_empty else None

# The technology's LEF paths count from the DEF's folder, and a DEF read
# from elsewhere silently loses its vias, so the LEFs are given in full.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# cell layouts
library = pya.Layout()
for path in gds_paths:
    library.read(path)

# The DEF reader draws the vias as cells of their own, named VIA_*.
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = library.cell(cell.name)
    if source is None:
        if empty_ok and empty_ok.fullmatch(cell.name):
            cell.clear()
            continue
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

if missing:
    print(f"merge_gds: no layout for {len(missing)} masters: {', '.join(sorted(missing)[:10])}")
    sys.exit(1)

vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
print(f"merge_gds: {layout.cells()} cells, {vias} via cells, top {top.name}")
if vias == 0:
    print("merge_gds: the DEF's vias were not read")
    sys.exit(1)

layout.write(out)
