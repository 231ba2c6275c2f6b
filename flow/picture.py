import re
from collections import Counter

import pya

# units and colours
units = [
    ("host", "host ports, command mirror", 0xE69F00),
    ("history", "command history", 0x8C510A),
    ("write", "write buffer, encoders", 0x56B4E9),
    ("channel0", "channel 0 return buffer", 0x009E73),
    ("channel1", "channel 1 return buffer", 0x98D98E),
    ("compare", "decode, compare, checker", 0xD55E00),
    ("line", "line buffer", 0xF0E442),
    ("retry", "retry and fence", 0xCC79A7),
    ("registers", "register bank, AHB slave", 0x0072B2),
    ("test", "TAP, memory BIST", 0x6A3D9A),
]
other_colour = 0xBDBDBD
spare_colour = 0x000000
macro_colour = 0x303030
text_colour = 0x202020

# Synthesis is flat and keeps hierarchical names on registers, clock gates and macros only.
# The first matching prefix gives the unit. The read slots and the deskew go with the
# compare, which they feed.
prefixes = [
    ("u_cmd_path.u_write_buffer.", "write"),
    ("u_cmd_path.g_encoder[", "write"),
    ("u_cmd_path.u_retry.", "retry"),
    ("u_cmd_path.u_history.", "history"),
    ("u_cmd_path.", "host"),
    ("u_read_path.g_channel[0].", "channel0"),
    ("u_read_path.g_channel[1].", "channel1"),
    ("u_read_path.u_line_buffer.", "line"),
    ("u_read_path.", "compare"),
    ("u_regbank.", "registers"),
    ("u_ahb_slave.", "registers"),
    ("u_tap.", "test"),
    ("u_mbist.", "test"),
]
logic_name = re.compile(r"^(_\d+_|remap\d+)$")
write_macro = re.compile(r"u_write_buffer\.g_macro\[(\d)\]")
return_macro = re.compile(r"g_channel\[(\d)\]\.u_return_buffer\.g_macro\[(\d)\]")

# pin groups, labelled outside the edge that holds them
pin_groups = [
    ("scheduler", r"^sch_"),
    ("AHB-Lite, err", r"^(ahb_|err_|hclk$|hresetn$)"),
    ("DFI channel 0", r"^dfi0_"),
    ("DFI channel 1", r"^dfi1_"),
    ("clk", r"^(clk|rst_n)$"),
    ("TAP, scan", r"^(tck|trst_n|tms|tdi|tdo|scan_)"),
]


def unit_of(name):
    for prefix, unit in prefixes:
        if name.startswith(prefix):
            return unit
    return None


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "class": "", "outputs": set(), "clocks": set()}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                master["outputs"].add(pin)
            elif pin and words[0] == "USE" and words[1] == "CLOCK":
                master["clocks"].add(pin)
    return masters


def statements(text, section):
    start = text.index("\n" + section + " ")
    end = text.index("\nEND " + section, start)
    return text[text.index(";", start) + 1:end].split(";")


# design
text = open(design).read()
masters = read_lefs(lefs.split())
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

cells = {}
placement = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", re.S)
for statement in statements(text, "COMPONENTS"):
    found = placement.search(statement)
    if not found:
        continue
    name, master, x, y, orientation = found.groups()
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = int(x) / scale
    y = int(y) / scale
    cells[name.replace("\\", "")] = {"master": master, "box": (x, y, x + width, y + height), "unit": None}

pins = {}
pin_place = re.compile(r"-\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", re.S)
for statement in statements(text, "PINS"):
    found = pin_place.search(statement)
    if found:
        pins[found.group(1).replace("\\", "")] = (int(found.group(2)) / scale, int(found.group(3)) / scale)

# connectivity, leaving out clock nets
drivers = {}
loads = {}
clock_driven = set()
pin_pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
for statement in statements(text, "NETS"):
    connections = statement.split("+", 1)[0]
    ends = [(cell.replace("\\", ""), pin) for cell, pin in pin_pair.findall(connections) if cell != "PIN"]
    ends = [(cell, pin) for cell, pin in ends if cell in cells]
    outputs = [cell for cell, pin in ends if pin in masters[cells[cell]["master"]]["outputs"]]
    inputs = [(cell, pin) for cell, pin in ends if pin not in masters[cells[cell]["master"]]["outputs"]]
    clock = "USE CLOCK" in statement.split("ROUTED")[0] or any(
        pin in masters[cells[cell]["master"]]["clocks"] or pin in ("rclk", "wclk") for cell, pin in inputs)
    if clock:
        clock_driven.update(outputs)
        continue
    for cell in outputs:
        loads.setdefault(cell, []).extend(load for load, pin in inputs)
    for cell, pin in inputs:
        drivers.setdefault(cell, []).extend(outputs)

# kinds
for name, cell in cells.items():
    master = masters[cell["master"]]
    if master["class"].startswith("CORE SPACER"):
        cell["kind"] = "fill"
    elif name.startswith("spare_"):
        cell["kind"] = "spare"
    elif master["class"] == "BLOCK":
        cell["kind"] = "macro"
        cell["unit"] = unit_of(name)
    elif master["class"].startswith("CORE WELLTAP") or cell["master"].startswith("TAPCELL"):
        cell["kind"] = "tap"
    elif name in clock_driven and not cell["master"].startswith("ICG"):
        cell["kind"] = "clock"
    elif unit_of(name):
        cell["kind"] = "named"
        cell["unit"] = unit_of(name)
    elif logic_name.match(name):
        cell["kind"] = "logic"
    elif name.startswith("u_"):
        cell["kind"] = "unmapped"
    else:
        cell["kind"] = "repair"

# Logic takes the unit of the nearest register that it feeds, found in waves back from the
# registers, so a cone shared by two units goes to the one with more loads. What feeds only
# ports takes the unit of its drivers. Buffers pass the unit on but are drawn grey.
for neighbours in (loads, drivers):
    while True:
        wave = {}
        for name, cell in cells.items():
            if cell["unit"] or cell["kind"] in ("fill", "tap", "clock", "macro", "spare"):
                continue
            votes = Counter(cells[other]["unit"] for other in neighbours.get(name, ()) if cells[other]["unit"])
            if votes:
                wave[name] = votes.most_common(1)[0][0]
        if not wave:
            break
        for name, unit in wave.items():
            cells[name]["unit"] = unit

# figures for the documents
print(f"die {die[2]:.3f} x {die[3]:.3f} um")
print("unit       cells  named   all cells: x0     y0     x1     y1    middle 90%: x0     y0     x1     y1")
for key, title, colour in units:
    members = [cell for cell in cells.values() if cell["unit"] == key and cell["kind"] in ("named", "logic")]
    if not members:
        raise RuntimeError(f"picture: no cell of unit {key}")
    named = sum(1 for cell in members if cell["kind"] == "named")
    xs = sorted((cell["box"][0] + cell["box"][2]) / 2 for cell in members)
    ys = sorted((cell["box"][1] + cell["box"][3]) / 2 for cell in members)
    low = int(0.05 * len(xs))
    high = len(xs) - 1 - low
    print(f"{key:<10} {len(members):>5} {named:>6}  "
          f"{xs[0]:17.1f} {ys[0]:6.1f} {xs[-1]:6.1f} {ys[-1]:6.1f}  "
          f"{xs[low]:17.1f} {ys[low]:6.1f} {xs[high]:6.1f} {ys[high]:6.1f}")
kinds = Counter(cell["kind"] for cell in cells.values())
unmapped = sum(1 for cell in cells.values() if cell["kind"] in ("named", "logic") and not cell["unit"])
if kinds["spare"]:
    print(f"black: {kinds['spare']} spare cells")
print(f"grey: {kinds['clock']} clock tree, {kinds['repair']} repair and hold, {kinds['tap']} tap, "
      f"{kinds['unmapped']} named outside the table, {unmapped} logic of no unit")

# drawing
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {"other": (layout.layer(20, 0), other_colour)}
for index, (key, title, colour) in enumerate(units):
    layers[key] = (layout.layer(index + 1, 0), colour)
spares = kinds["spare"]
if spares:
    layers["spare"] = (layout.layer(21, 0), spare_colour)
die_layer = layout.layer(30, 0)
macro_layer = layout.layer(31, 0)
text_layer = layout.layer(32, 0)

# Unit cells are drawn a little larger than they are, so that a unit reads as one area at
# about 6 pixels a micron. Grey cells keep their size and lie underneath.
bleed = 0.2
for name, cell in cells.items():
    if cell["kind"] in ("fill", "macro"):
        continue
    if cell["kind"] == "spare":
        top.shapes(layers["spare"][0]).insert(pya.DBox(*cell["box"]))
    elif cell["kind"] in ("named", "logic") and cell["unit"]:
        top.shapes(layers[cell["unit"]][0]).insert(pya.DBox(*cell["box"]).enlarged(bleed, bleed))
    else:
        top.shapes(layers["other"][0]).insert(pya.DBox(*cell["box"]))

top.shapes(die_layer).insert(pya.DBox(*die))


def label(string, x, y, size, rotation=pya.DTrans.R0, halign=1):
    text = pya.DText(string, pya.DTrans(rotation, x, y))
    text.size = size
    text.font = 2
    text.halign = halign
    text.valign = 1
    top.shapes(text_layer).insert(text)


macros = 0
for name, cell in cells.items():
    if cell["kind"] != "macro":
        continue
    if write_macro.search(name):
        tag = "WB" + write_macro.search(name).group(1)
    elif return_macro.search(name):
        tag = "RB{}.{}".format(*return_macro.search(name).groups())
    else:
        raise RuntimeError(f"picture: macro {name} belongs to no buffer")
    box = pya.DBox(*cell["box"])
    top.shapes(macro_layer).insert(box)
    label(tag, box.center().x, box.center().y, 3.2, pya.DTrans.R90)
    macros += 1
if macros != 10:
    raise RuntimeError(f"picture: {macros} macros found, 10 expected")

offset = 2.2
for title, pattern in pin_groups:
    places = [place for name, place in pins.items() if re.match(pattern, name)]
    if not places:
        raise RuntimeError(f"picture: no pin for {title}")
    x = (min(place[0] for place in places) + max(place[0] for place in places)) / 2
    y = (min(place[1] for place in places) + max(place[1] for place in places)) / 2
    edges = {"west": x, "east": die[2] - x, "south": y, "north": die[3] - y}
    edge = min(edges, key=edges.get)
    if edge == "north":
        label(title, x, die[3] + offset, 3.0)
    elif edge == "south":
        label(title, x, -offset, 3.0)
    elif edge == "west":
        label(title, -offset, y, 3.0, pya.DTrans.R90)
    else:
        label(title, die[2] + offset, y, 3.0, pya.DTrans.R270)

# legend
entries = [(key, title) for key, title, colour in units]
entries += [("other", "clock tree, repair buffers, taps"), ("macro", "register file")]
if spares:
    entries.append(("spare", "spare cells"))
columns = 2
column_width = die[2] / columns
row_height = 4.6
legend_top = -6.5
for index, (key, title) in enumerate(entries):
    x = (index % columns) * column_width
    y = legend_top - (index // columns + 1) * row_height
    swatch = pya.DBox(x, y + 0.8, x + 3.4, y + 4.2)
    top.shapes(macro_layer if key == "macro" else layers[key][0]).insert(swatch)
    label("  " + title, swatch.right, swatch.center().y, 2.7, halign=0)
legend_bottom = legend_top - ((len(entries) + columns - 1) // columns) * row_height - 1.0

# image
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.clear_layers()


def show(layer, colour, fill, width):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for key, (layer, colour) in layers.items():
    show(layer, colour, True, 0)
show(macro_layer, macro_colour, False, 2)
show(die_layer, 0x606060, False, 1)
show(text_layer, text_colour, True, 1)
view.max_hier()

margin = 6.0
world = pya.DBox(-margin, legend_bottom, die[2] + margin, die[3] + margin)
width = int(image_width)
height = int(round(width * world.height() / world.width()))
view.save_image_with_options(png, width, height, 0, 1, 0, world, False)
print(f"picture: {png}, {width} x {height} px, {macros} macros")
