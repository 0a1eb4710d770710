"""Draws the global route's congestion report over the die and its macros as a PNG."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 5:
    sys.exit("usage: congestion_map.py LAYOUT.def MACROS.lef,... CONGESTION.rpt OUT.png")
def_path, lef_paths, report_path, picture_path = sys.argv[1:]

# macro sizes from their LEFs
sizes = {}
for lef_path in lef_paths.split(","):
    macro = None
    for line in open(lef_path):
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            macro = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and macro:
            sizes[macro] = (float(match.group(1)), float(match.group(2)))
if not sizes:
    sys.exit("congestion map: no macro size in " + lef_paths)

# die and macros from the DEF
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
macros = []
for match in re.finditer(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text):
    master = match.group(2)
    if master in sizes:
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)), int(match.group(4))
        macros.append((x, y, x + round(width * units), y + round(height * units)))
if not macros:
    sys.exit("congestion map: no macro in " + def_path)

# congested edges
report = open(report_path).read()
entries = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                     report, re.S)
if report.count("violation type:") != len(entries):
    sys.exit("congestion map: %d entries, %d parsed" % (report.count("violation type:"), len(entries)))

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
levels = [layout.layer(10 + level, 0) for level in range(3)]
top.shapes(die_layer).insert(db.Box(*die))
for box in macros:
    top.shapes(macro_layer).insert(db.Box(*box))
for direction, level, x0, y0, x1, y1 in entries:
    box = db.Box(*[round(float(value) * units) for value in (x0, y0, x1, y1)])
    # a single gcell is small at this scale, so each one is drawn 2 um wide
    box = box.enlarged(round(1.0 * units), round(1.0 * units))
    top.shapes(levels[min(int(level), 3) - 1]).insert(box)

view = lay.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
styles = {die_layer: (0x000000, 0xffffff), macro_layer: (0x707070, 0xd0d0d0),
          levels[0]: (0xe0a000, 0xffc000), levels[1]: (0xff4000, 0xff6000), levels[2]: (0xc00000, 0xc00000)}
for layer_index in [die_layer, macro_layer] + levels:
    node = lay.LayerProperties()
    node.source_layer_index = layer_index
    node.source_cellview = index
    node.frame_color, node.fill_color = styles[layer_index]
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(picture_path, 900, 380)
print("congestion map: %d congested gcell edges, %d macros, %s" % (len(entries), len(macros), picture_path))
