# ===========================================================================
# lane_picture.py
# Placed picture with the lane pairs in colour
# ===========================================================================

# Run by KLayout's Python with LAYOUT_DEF, LAYOUT_PICTURE, PICTURE_WIDTH and
# the LEF files in LAYOUT_LEFS. Cells of each lane-pair region are drawn in
# a colour of their own, other cells in grey, SRAMs in green.

import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["LAYOUT_DEF"]
picture = os.environ["LAYOUT_PICTURE"]
width = int(os.environ.get("PICTURE_WIDTH", "1000"))
lef_files = os.environ["LAYOUT_LEFS"].split()

# ---------------------------------------------------------------------------
# Cell sizes from the LEFs
# ---------------------------------------------------------------------------

sizes = {}
for lef in lef_files:
    macro = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None

# ---------------------------------------------------------------------------
# Die and components from the DEF
# ---------------------------------------------------------------------------

units = None
die = []
components = []
component_line = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)(.*)$")
with open(def_file) as stream:
    in_components = False
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            die = [(int(x), int(y)) for x, y in points]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component_line.match(line)
            if match:
                name, master, x, y, orient, rest = match.groups()
                region = re.search(r"\+\s+REGION\s+(\S+)", rest)
                components.append((master, int(x), int(y), orient, region.group(1) if region else ""))

if units is None or not die or not components:
    sys.exit("lane_picture: the DEF has no units, die area or placed components")

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placed")

outline_layer = layout.layer(1, 0)
sram_layer = layout.layer(2, 0)
other_layer = layout.layer(3, 0)
pair_layers = [layout.layer(10 + pair, 0) for pair in range(5)]

if len(die) == 2:
    (x1, y1), (x2, y2) = die
    top.shapes(outline_layer).insert(db.Box(x1, y1, x2, y2))
else:
    top.shapes(outline_layer).insert(db.Polygon([db.Point(x, y) for x, y in die]))

missing = set()
for master, x, y, orient, region in components:
    if master not in sizes:
        missing.add(master)
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    box = db.Box(x, y, x + int(round(cell_width * units)), y + int(round(cell_height * units)))
    lane = re.match(r"lane_pair_(\d)$", region)
    if master.startswith("RM_IHPSG13"):
        layer = sram_layer
    elif lane:
        layer = pair_layers[int(lane.group(1))]
    elif master.startswith("sg13g2_fill"):
        continue
    else:
        layer = other_layer
    top.shapes(layer).insert(box)

if missing:
    sys.exit("lane_picture: no LEF size for " + ", ".join(sorted(missing)[:5]))

# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()

colours = {
    outline_layer: "#c0c0c0",
    sram_layer: "#80c040",
    other_layer: "#707070",
    pair_layers[0]: "#ff4040",
    pair_layers[1]: "#40a0ff",
    pair_layers[2]: "#ffd000",
    pair_layers[3]: "#ff40ff",
    pair_layers[4]: "#40ffd0",
}
for layer_index, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    if layer_index == outline_layer:
        properties.fill_color = 0x000000
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
box = top.bbox()
height = int(width * box.height() / box.width())
view.save_image(picture, width, height)

# ---------------------------------------------------------------------------
# Generator note
# ---------------------------------------------------------------------------

# A text chunk after the PNG header names the generator, since the image
# has no header line of its own.
text = b"Comment\0Generated by flow/lane_picture.py from " + os.path.basename(def_file).encode()
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text))
with open(picture, "rb") as stream:
    image = stream.read()
header_end = 8 + 8 + 13 + 4
with open(picture, "wb") as stream:
    stream.write(image[:header_end] + chunk + image[header_end:])
