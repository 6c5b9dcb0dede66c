import argparse
import glob
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("window_unit", "#1f77b4"),
    ("gather", "#ff7f0e"),
    ("line_buffer", "#2ca02c"),
    ("resample", "#d62728"),
    ("detail", "#9467bd"),
    ("grid_interp", "#8c564b"),
    ("input_unit", "#e377c2"),
    ("config_unit", "#17becf"),
    ("output_unit", "#bcbd22"),
]
OTHER_COLOUR = "#c8c8c8"
MACRO_COLOUR = "#505050"
CLOCK_COLOUR = "#000000"
SPARE_COLOUR = "#ff00ff"
DIE_COLOUR = "#000000"

parser = argparse.ArgumentParser()
parser.add_argument("def_file", help="placed or routed DEF")
parser.add_argument("picture", help="PNG to write")
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

# cell sizes from the kit's lef views
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
sizes = {}
for path in glob.glob(os.path.join(platform, "lef/*.lef")):
    master = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# die and placed instances from the def
text = open(arguments.def_file).read()
units_per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units_per_micron for value in
       re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placement = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(UNITS)}
other_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
die_layer = layout.layer(102, 0)
clock_layer = layout.layer(103, 0)
spare_layer = layout.layer(104, 0)

counts = {}
clusters = {}
for name, master, x, y, orientation in placement.findall(components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = int(x) / units_per_micron
    bottom = int(y) / units_per_micron
    spare = re.match(r"spare_(.+_\d+)_", name)
    if spare:
        box = db.DBox(left, bottom, left + width, bottom + height)
        clusters[spare.group(1)] = clusters.get(spare.group(1), db.DBox()) + box
        layer = spare_layer
    elif master.startswith("fakeram"):
        layer = macro_layer
    elif name.startswith("clock_") or master.startswith("ICG"):
        layer = clock_layer
    else:
        unit = name.replace("\\", "").split(".")[0]
        layer = layers.get(unit, other_layer)
    counts[layer] = counts.get(layer, 0) + 1
    top.shapes(layer).insert(db.DBox(left, bottom, left + width, bottom + height))

# spare clusters framed, since each is only a few microns wide
for box in clusters.values():
    frame = box.enlarged(1.5, 1.5)
    top.shapes(spare_layer).insert(db.DPath([frame.p1, db.DPoint(frame.right, frame.bottom), frame.p2,
                                             db.DPoint(frame.left, frame.top), frame.p1], 0.8))

die_box = db.DBox(die[0], die[1], die[2], die[3])
top.shapes(die_layer).insert(db.DPath([die_box.p1, db.DPoint(die_box.right, die_box.bottom), die_box.p2,
                                       db.DPoint(die_box.left, die_box.top), die_box.p1], 0.6))

# render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# the view reads layouts from files only
shapes_file = os.path.join(tempfile.mkdtemp(), "picture.oas")
layout.write(shapes_file)
index = view.load_layout(shapes_file, True)
view.clear_layers()
styles = [(layers[name], colour) for name, colour in UNITS]
styles += [(other_layer, OTHER_COLOUR), (clock_layer, CLOCK_COLOUR), (macro_layer, MACRO_COLOUR),
           (die_layer, DIE_COLOUR), (spare_layer, SPARE_COLOUR)]
for layer, colour in [(other_layer, OTHER_COLOUR)] + styles[:-5] + styles[-4:]:
    node = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(die_box.enlarged(2.0, 2.0))

height = max(1, int(arguments.width * (die_box.height() + 4.0) / (die_box.width() + 4.0)))
view.save_image(arguments.picture, arguments.width, height)
print(f"{len(clusters)} spare clusters drawn")
print(f"wrote {arguments.picture}: {arguments.width} x {height}, die {die_box.width():.1f} x {die_box.height():.1f} um")
