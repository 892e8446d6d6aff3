# Placement picture of one level: cells coloured by unit, macros grey
# klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd lef_files=A.lef,B.lef -rd png=OUT.png
#   -rd units=u_tag,u_ring,...  (instance-name prefixes, one colour each; the rest light grey)
#   -rd spares=spare_  (optional: cells of that prefix in black, each cluster framed 3 um out)
import re

import pya

COLOURS = [0xe41a1c, 0x377eb8, 0x4daf4a, 0x984ea3, 0xff7f00, 0xa6a600, 0xa65628, 0xf781bf, 0x17becf, 0x1b5e20]
MACRO_COLOUR = 0x505050
OTHER_COLOUR = 0xd0d0d0


def lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["CLASS"] and name and name not in classes:
                classes[name] = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, classes


def read_def(path):
    text = open(path).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = []
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section):
        name, master, x, y, orient = match.groups()
        found.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    return die, found


sizes, classes = lef_sizes(lef_files.split(","))
die, placed = read_def(def_file)
prefixes = [unit for unit in units.split(",") if unit]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = [layout.layer(index + 10, 0) for index in range(len(prefixes))]
macro_layer = layout.layer(1, 0)
other_layer = layout.layer(2, 0)
die_layer = layout.layer(3, 0)

spare_prefix = globals().get("spares", "")

spare_layer = layout.layer(4, 0)
cluster_layer = layout.layer(5, 0)
clusters = {}
top.shapes(die_layer).insert(pya.DBox(die[0], die[1], die[2], die[3]))
for name, master, x, y, orient in placed:
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    if classes.get(master) == "BLOCK":
        top.shapes(macro_layer).insert(box)
        continue
    if spare_prefix and name.startswith(spare_prefix):
        top.shapes(spare_layer).insert(box)
        cluster = re.match(r"(.*?_\d+)_", name).group(1)
        clusters[cluster] = box if cluster not in clusters else clusters[cluster] + box
        continue
    for index, prefix in enumerate(prefixes):
        if name.startswith(prefix):
            top.shapes(layers[index]).insert(box)
            break
    else:
        top.shapes(other_layer).insert(box)

for frame in clusters.values():
    top.shapes(cluster_layer).insert(frame.enlarged(3, 3))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "picture"


def show(layer_number, colour, dither, outline=False):
    props = pya.LayerPropertiesNode()
    props.source = f"{layer_number}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.width = 2 if outline else 0
    view.insert_layer(view.end_layers(), props)


show(3, 0x000000, 1, True)
show(2, OTHER_COLOUR, 0)
for number in range(len(prefixes)):
    show(number + 10, COLOURS[number % len(COLOURS)], 0)
show(1, MACRO_COLOUR, 0)
show(4, 0x000000, 0)
show(5, 0x000000, 1, True)
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
height = 900
width = int(height * (die[2] - die[0] + 4) / (die[3] - die[1] + 4))
view.save_image(png, width, height)
