# The changed area of an ECO: cells that the ECO layout adds in red, cells of the start layout
# that it removes in blue at their old places, the rest grey and the macros outlined.
# klayout -zz -r scripts/eco_picture.py -rd start=DEF -rd design=DEF -rd lefs='LEF ...' -rd png=PNG
import re

import pya

added_colour = 0xD7191C
removed_colour = 0x2C7BB6
other_colour = 0xD0D0D0
macro_colour = 0x303030


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) > 3 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_cells(path, sizes):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    body = text[start:text.index("\nEND COMPONENTS", start)]
    cells = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", re.S)
    for statement in body.split(";"):
        found = pattern.search(statement)
        if not found:
            continue
        name, master, x, y, orientation = found.groups()
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        cells[name.replace("\\", "")] = (master, pya.DBox(x, y, x + width, y + height))
    if not cells:
        raise RuntimeError(f"eco_picture: no placed cell in {path}")
    return cells


sizes = read_sizes(lefs.split())
before = read_cells(start, sizes)
after = read_cells(design, sizes)


def is_fill(master):
    return master.startswith(("FILLER", "DECAP", "TAPCELL"))


added = [box for name, (master, box) in after.items() if name not in before and not is_fill(master)]
removed = [box for name, (master, box) in before.items() if name not in after and not is_fill(master)]
if not added or not removed:
    raise RuntimeError("eco_picture: the two layouts differ by no cell")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco")
layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(("other", "removed", "added", "macro"))}
for name, (master, box) in after.items():
    if master.startswith("fakeregfile"):
        top.shapes(layers["macro"]).insert(box)
    elif not is_fill(master) and name in before:
        top.shapes(layers["other"]).insert(box)
for box in removed:
    top.shapes(layers["removed"]).insert(box)
for box in added:
    top.shapes(layers["added"]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for key, colour, fill in (("other", other_colour, True), ("removed", removed_colour, True),
                          ("added", added_colour, True), ("macro", macro_colour, False)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = 0 if fill else 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# the window holds every added and removed cell, with a margin
window = pya.DBox()
for box in added + removed:
    window += box
window = window.enlarged(5.0, 5.0)
width = 900
height = int(round(width * window.height() / window.width()))
view.save_image_with_options(png, width, height, 0, 1, 0, window, False)
print(f"eco_picture: {len(added)} added, {len(removed)} removed, window {window.left:.1f} {window.bottom:.1f} "
      f"{window.right:.1f} {window.top:.1f} um, {png}")
