import os
import re
from collections import defaultdict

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

# placed block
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


def text(string, colour, x, y, size, centred=False, rotation=0):
    label = db.Text(string, db.Trans(rotation, False, x, y))
    label.size = round(size * microns)
    label.font = 2
    if centred:
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
    else:
        label.valign = db.VAlign.VAlignBottom
    draw(colour, label, level=4)


# unit of each instance, first match wins
units = [
    ("spare cells, ringed", r"spare_", "#000000"),
    ("u_lookup", r"u_lookup\.", "#1f77b4"),
    ("u_recency", r"u_recency\.", "#9467bd"),
    ("u_snapshot", r"u_snapshot\.", "#8c564b"),
    ("u_history", r"u_history\.", "#ff7f0e"),
    ("u_record", r"u_record\.", "#d62728"),
    ("u_trainer", r"u_trainer\.", "#e377c2"),
    ("u_update_queue", r"u_update_queue\.", "#17becf"),
    ("u_large_0", r"u_large_0\.", "#393b79"),
    ("u_large_1", r"u_large_1\.", "#b8860b"),
    ("u_large_2", r"u_large_2\.", "#637939"),
    ("u_large_3", r"u_large_3\.", "#7b4173"),
    ("small_table[*].u_small", r"small_table\[", "#2ca02c"),
    ("u_sum", r"u_sum\.", "#ffd000"),
    ("u_regs", r"u_regs\.", "#bcbd22"),
    ("u_cfg_port", r"u_cfg_port\.", "#ff00ff"),
    ("reset synchronizers (ring)", r"u_\w+_reset_sync\.", "#000000"),
    ("clock tree", r"clkbuf", "#606060"),
    ("repair and port buffers", r"(hold|rebuffer|remap|load_slew|split|input|output)\d", "#b4b4b4"),
    ("top level, index hash", r"", "#aec7e8"),
]
hidden_masters = re.compile(r"(FILLER|DECAP|TAPCELL)")
macro_tints = {"u_large_0": "#c5c6e6", "u_large_1": "#f3dda6", "u_large_2": "#d7e3b4", "u_large_3": "#e3c3de",
               "u_snapshot": "#e2cbc0"}

# core area, faint
rows = [row.split() for row in re.findall(r"\nROW (.*) ;", def_text)]
row_bottoms = sorted({int(row[3]) for row in rows})
core = db.Box(min(int(row[2]) for row in rows), row_bottoms[0],
              max(int(row[2]) + int(row[6]) * int(row[10]) for row in rows),
              2 * row_bottoms[-1] - row_bottoms[-2])
draw("#f0f0f0", core, level=0)

# cells and macros
macros = []
small_tables = defaultdict(list)
synchronizers = defaultdict(list)
spare_clusters = defaultdict(list)
for words in statements("COMPONENTS"):
    name = words[1].replace("\\", "")
    master = words[2]
    if hidden_masters.match(master):
        continue
    at = words.index("(")
    x, y = int(words[at + 1]), int(words[at + 2])
    width, height = [round(size * microns) for size in sizes[master]]
    if words[at + 4] in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    unit, pattern, colour = next(unit for unit in units if re.match(unit[1], name))
    if height > 5 * microns:
        macros.append((name, unit, box))
        continue
    if unit.startswith("spare"):
        draw(colour, box, level=3)
        spare_clusters[name.split("_")[1]].append(box.center())
        continue
    draw(colour, box)
    if unit.startswith("small_table"):
        small_tables[int(name.split("[")[1].split("]")[0])].append(box.center())
    elif unit.startswith("reset"):
        synchronizers[name.split(".")[0]].append(box.center())

# macros, tinted by table
for name, unit, box in macros:
    draw(macro_tints.get(unit, "#d0d0d0"), box, level=2)
    draw("#202020", db.Region(box) - db.Region(box.enlarged(-250, -250)), level=3)
    label = name.rsplit(".", 1)[0]
    # a character of the stroke font is about 0.77 of the text size wide, so long labels shrink to fit
    size = min(2.2, 0.9 * box.height() / microns / (0.77 * len(label)))
    text(label, "#202020", box.center().x, box.center().y, size, centred=True, rotation=1)

# small table numbers at the middle of each table's cells
for number, points in small_tables.items():
    middle_x = sorted(point.x for point in points)[len(points) // 2]
    middle_y = sorted(point.y for point in points)[len(points) // 2]
    draw("#ffffff", db.Box(middle_x, middle_y, middle_x, middle_y).enlarged(3 * microns, 2 * microns), level=3)
    text(str(number), "#000000", middle_x, middle_y, 3.0, centred=True)

# the synchronizers are a few cells each, so a ring marks them
for points in synchronizers.values():
    centre = points[0]
    ring = db.Region(db.Polygon.ellipse(db.Box(centre, centre).enlarged(3 * microns, 3 * microns), 48))
    draw("#000000", ring - ring.sized(-600), level=3)

# a ring around each spare cluster
for points in spare_clusters.values():
    centre = db.Point(sum(point.x for point in points) // len(points), sum(point.y for point in points) // len(points))
    ring = db.Region(db.Polygon.ellipse(db.Box(centre, centre).enlarged(4 * microns, 4 * microns), 48))
    draw("#000000", ring - ring.sized(-400), level=3)

# pins on the outside of their edge
pin_groups = [
    ("lookup pins, lkp_", r"lkp_", "#1f77b4"),
    ("resolve pins, res_", r"res_", "#d62728"),
    ("prediction pins, prd_", r"prd_", "#2ca02c"),
    ("register port, cfg_", r"cfg_", "#ff00ff"),
    ("clocks, resets, scan", r"", "#000000"),
]
pin_depth = 3 * microns
pin_half_width = microns * 3 // 10
for words in statements("PINS"):
    if "POWER" in words or "GROUND" in words:
        continue
    at = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED"))
    x, y = int(words[at + 2]), int(words[at + 3])
    colour = next(group[2] for group in pin_groups if re.match(group[1], words[1]))
    side = min((x - die.left, "west"), (die.right - x, "east"), (y - die.bottom, "south"), (die.top - y, "north"))[1]
    if side == "west":
        box = db.Box(die.left - pin_depth, y - pin_half_width, die.left, y + pin_half_width)
    elif side == "east":
        box = db.Box(die.right, y - pin_half_width, die.right + pin_depth, y + pin_half_width)
    elif side == "south":
        box = db.Box(x - pin_half_width, die.bottom - pin_depth, x + pin_half_width, die.bottom)
    else:
        box = db.Box(x - pin_half_width, die.top, x + pin_half_width, die.top + pin_depth)
    draw(colour, box, level=3)

# die outline
draw("#000000", db.Region(die.enlarged(200, 200)) - db.Region(die), level=3)

# legend below the block
entries = [(label, colour) for label, pattern, colour in units + pin_groups]
columns = 4
rows_per_column = -(-len(entries) // columns)
for index, (label, colour) in enumerate(entries):
    x = die.left + (index // rows_per_column) * die.width() // columns
    y = die.bottom - 9 * microns - (index % rows_per_column) * 5 * microns
    draw(colour, db.Box(x, y, x + 6 * microns, y + 3 * microns), level=3)
    text(label, "#000000", x + 8 * microns, y, 2.4)

# picture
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
    # a text layer drawn with a frame width gets a dot at each text's origin
    properties.width = 0 if level == 4 else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = top.bbox().enlarged(2 * microns, 2 * microns)
width = 1400
height = round(width * frame.height() / frame.width())
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 1, 0, frame.to_dtype(layout.dbu), False)
