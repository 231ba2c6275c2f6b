# usage: klayout -b -r stream_gds.py -rd tech=LYT -rd lefs='LEF...' -rd design=DEF -rd cells='GDS...' -rd allow_empty=REGEX -rd gds=OUT
import re
import sys

import pya

lefs = lefs.split()
cell_files = cells.split()

# The technology file names its LEFs relative to the DEF's folder, and a DEF read from
# elsewhere then loses its vias with only a warning. The LEFs are given in full instead.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# The DEF reader draws each cell from its LEF abstract. Those abstracts are emptied and
# the cells' own layouts are read into them by name.
masters = set()
for path in lefs:
    with open(path) as handle:
        masters.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for path in cell_files:
    layout.read(path)

empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        empty.append(cell.name)
if empty:
    print("stream: no layout for " + ", ".join(sorted(empty)))
    sys.exit(1)

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds, save)
print(f"stream: {top.name} with {len(top.called_cells())} cells written to {gds}")
