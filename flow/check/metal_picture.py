#!/usr/bin/env python3
# ============================================================================
# metal_picture.py: picture of the ECO's area with the used spares
# ============================================================================

import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draws the metal ECO's area of the top with its used spares.")
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--patch", required=True)
parser.add_argument("--branches", required=True, help="DEF of the routed branches")
parser.add_argument("--lefs", nargs="+", required=True)
parser.add_argument("--area", nargs=4, type=float, required=True)
parser.add_argument("--width", type=int, default=600)
parser.add_argument("--out", required=True)
args = parser.parse_args()

used = sorted({line.split()[1] for line in Path(args.patch).read_text().splitlines() if line.startswith("spare ")})

# cell sizes and the used spares' places
sizes = {}
for lef in args.lefs:
    macro = None
    for line in Path(lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            sizes[macro] = (float(words[1]), float(words[3]))
places = {}
text = Path(args.def_file).read_text()
for name in used:
    found = re.search(rf"^    - {name} (\S+) \+ \w+ \( (\d+) (\d+) \)", text, re.MULTILINE)
    if not found:
        raise SystemExit(f"metal picture: {name} is not placed in {args.def_file}")
    width, height = sizes[found.group(1)]
    x, y = int(found.group(2)) / 1000, int(found.group(3)) / 1000
    places[name] = db.DBox(x, y, x + width, y + height)

view = lay.LayoutView()
view.load_layout(args.gds)
layout = view.cellview(0).layout()
marker = layout.layer(1000, 0)
for box in places.values():
    view.cellview(0).cell.shapes(marker).insert(box.enlarged(0.1, 0.1))

# the new branches, drawn wider than they are so that they show
branch = layout.layer(1001, 0)
routed = Path(args.branches).read_text().split("\nNETS", 1)[1]
for record in re.findall(r"\+ ROUTED(.*?);", routed, re.DOTALL):
    for element in record.split("NEW"):
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: \S+)? \)", element.split("RECT")[0])
        if len(points) != 2:
            continue
        (ax, ay), (bx, by) = points
        bx = ax if bx == "*" else bx
        by = ay if by == "*" else by
        box = db.DBox(int(ax) / 1000, int(ay) / 1000, int(bx) / 1000, int(by) / 1000)
        view.cellview(0).cell.shapes(branch).insert(box.enlarged(0.06, 0.06))

# M2 to M4 dimmed, the branches and the used spares on top
shown = {(20, 0): "#c8d0ff", (30, 0): "#c8f0c8", (40, 0): "#ffe0c0", (1001, 0): "#0000c0"}
for (number, datatype), colour in shown.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.frame_color = 0xff0000
properties.fill_color = 0xff0000
properties.dither_pattern = 1
properties.width = 2
view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.max_hier()
x1, y1, x2, y2 = args.area
view.zoom_box(db.DBox(x1, y1, x2, y2))
height = int(args.width * (y2 - y1) / (x2 - x1))
view.save_image(args.out, args.width, height)
print(f"metal picture: {len(places)} used spares marked in {args.out}")
