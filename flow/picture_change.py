import os
import re

import klayout.db as db
import klayout.lay as lay

# cell sizes
sizes = {}
for lef_path in os.environ["PICTURE_LEFS"].split():
    macro = None
    for line in open(lef_path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["END"] and words[1:] == [macro]:
            macro = None
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# nets and spares of the change
change_nets = {}
for line in open(os.environ["PICTURE_NETS"]):
    kind, name = line.split()
    change_nets[name] = kind
used_spares = {line.split()[0] for line in open(os.environ["PICTURE_SPARES"])}
if not change_nets or not used_spares:
    raise SystemExit("no nets or no spares of the change")

def_text = open(os.environ["PICTURE_DEF"]).read()
microns = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die = db.Box(*[int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", def_text).groups()])


def statements(section):
    body = def_text[def_text.index("\n" + section + " "):def_text.index("\nEND " + section)]
    return [statement.split() for statement in body.split(";")[1:] if statement.split()]


layout = db.Layout()
layout.dbu = 1.0 / microns
top = layout.create_cell("bpu")
layers = {}


def draw(colour, shape, level=1):
    if (level, colour) not in layers:
        layers[(level, colour)] = layout.layer(len(layers), 0)
    top.shapes(layers[(level, colour)]).insert(shape)


def text(string, colour, x, y, size):
    label = db.Text(string, db.Trans(0, False, x, y))
    label.size = round(size * microns)
    label.font = 2
    label.valign = db.VAlign.VAlignBottom
    draw(colour, label, level=4)


# cells faint, macros grey, spares of the change in black
placed = {}
for words in statements("COMPONENTS"):
    name, master = words[1], words[2]
    if re.match(r"(FILLER|DECAP|TAPCELL)", master):
        continue
    at = words.index("(")
    x, y = int(words[at + 1]), int(words[at + 2])
    width, height = [round(size * microns) for size in sizes[master]]
    box = db.Box(x, y, x + width, y + height)
    placed[name] = box
    if name in used_spares:
        draw("#000000", box.enlarged(microns // 5, microns // 5), level=3)
    elif height > 5 * microns:
        draw("#c8c8c8", box, level=0)
    elif name.startswith("spare_"):
        draw("#b0b0b0", box, level=1)
    else:
        draw("#e6e6e6", box, level=1)
missing = used_spares - set(placed)
if missing:
    raise SystemExit(f"spares of the change missing from the layout: {sorted(missing)}")

# wiring of the change by layer, widened so that it shows at this scale
layer_colours = {"M1": "#7f7f7f", "M2": "#1f77b4", "M3": "#d62728", "M4": "#2ca02c", "M5": "#ff7f0e",
                 "M6": "#9467bd", "M7": "#8c564b"}
half = microns // 4
found = set()
for words in statements("NETS"):
    name = words[1]
    if name not in change_nets:
        continue
    found.add(name)
    layer = None
    previous = None
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            previous = None
            index += 2
            continue
        if word == "RECT":
            index += 6
            continue
        if word == "(" and layer:
            x, y = words[index + 1], words[index + 2]
            x = int(previous[0] if x == "*" else x)
            y = int(previous[1] if y == "*" else y)
            if previous is not None and layer in layer_colours:
                draw(layer_colours[layer], db.Box(min(x, previous[0]) - half, min(y, previous[1]) - half,
                                                  max(x, previous[0]) + half, max(y, previous[1]) + half), level=2)
            previous = (x, y)
            index += 4 if words[index + 3] == ")" else 5
            continue
        index += 1
if found != set(change_nets):
    raise SystemExit(f"nets of the change without wiring in the layout: {sorted(set(change_nets) - found)}")

# die outline and legend
draw("#000000", db.Region(die.enlarged(200, 200)) - db.Region(die), level=3)
entries = [(f"wire on {name}", colour) for name, colour in layer_colours.items() if name in ("M2", "M3", "M4")]
entries += [("spare cells used by the change", "#000000"), ("unused spare cells", "#b0b0b0"), ("memories", "#c8c8c8")]
for index, (label, colour) in enumerate(entries):
    x = die.left + (index % 3) * die.width() // 3
    y = die.bottom - 8 * microns - (index // 3) * 5 * microns
    draw(colour, db.Box(x, y, x + 5 * microns, y + 3 * microns), level=3)
    text(label, "#000000", x + 6 * microns, y, 2.2)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
for (level, colour), layer in sorted(layers.items(), key=lambda item: (item[0][0], item[1])):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0 if level == 4 else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = top.bbox().enlarged(2 * microns, 2 * microns)
width = 1400
height = round(width * frame.height() / frame.width())
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 1, 0, frame.to_dtype(layout.dbu), False)
