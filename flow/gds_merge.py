# ===========================================================================
# gds_merge.py
# Final GDS with the kit's cell layouts merged
# ===========================================================================

import os
import sys

try:
    import pya as db
except ImportError:
    import klayout.db as db


def setting(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"Error: {name} is not set")
    return value


def fail(message):
    sys.exit(f"Error: {message}")


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

# Each file list is separated by spaces.
def_file = setting("GDS_DEF")
gds_file = setting("GDS_OUTPUT")
map_file = setting("GDS_LAYER_MAP")
lef_files = setting("GDS_LEFS").split()
cell_files = setting("GDS_CELLS").split()

for path in [def_file, map_file, *lef_files, *cell_files]:
    if not os.path.isfile(path):
        fail(f"no file {path}")

# ---------------------------------------------------------------------------
# Cell layouts
# ---------------------------------------------------------------------------

cell_layouts = []
for path in cell_files:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The layer map puts each pin on its layer's drawing and pin datatypes and
# its label on the text datatype. Every macro is taken from the cell
# layouts, never from its LEF abstract.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

design = db.Layout()
design.read(def_file, options)

tops = design.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in the merged layout")
top = tops[0]

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# A placed cell without shapes or instances has no layout in the kit's
# files. Cells inside the SRAM's own layout are left as the kit has them.
placed = {instance.cell_index for instance in top.each_inst()}
empty = sorted(design.cell(index).name for index in placed if design.cell(index).is_empty())
if empty:
    fail(f"cells without a layout: {', '.join(empty[:10])}")

# Every port needs a label on a text datatype of the map.
labels = set()
for layer in design.layer_indexes():
    for shape in top.shapes(layer).each(db.Shapes.STexts):
        labels.add(shape.text.string)
ports = []
with open(def_file) as stream:
    inside = False
    for line in stream:
        words = line.split()
        if words[:1] == ["PINS"]:
            inside = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif inside and words[:1] == ["-"]:
            ports.append(words[1].replace("\\", ""))
unlabelled = [port for port in ports if port not in labels]
if unlabelled:
    fail(f"{len(unlabelled)} ports without a label, among them {', '.join(unlabelled[:5])}")

# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

# Without time stamps the same layout always gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
design.write(gds_file, save)
print(f"Wrote {gds_file}: top cell {top.name}, {len(list(design.each_cell()))} cells, "
      f"{len(ports)} ports labelled")
