# ==============================================================================
# layout_picture.py    PNG of the layout from a box dump
# ==============================================================================

# Usage: $PYTHON_EXE scripts/layout_picture.py DUMP PNG [WIDTH] [cells]
# With 'cells' the grid straps are left out, for a small picture.

import sys

import klayout.db as db
import klayout.lay as lay

dump, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
cells_only = len(sys.argv) > 4 and sys.argv[4] == "cells"

# Kinds and colours
styles = {
    "core":  ("#808080", False),
    "macro": ("#4060c0", True),
    "seq":   ("#d04040", True),
    "comb":  ("#40a040", True),
    "buf":   ("#d0a000", True),
    "tap":   ("#a0a0a0", True),
    "M5":    ("#c0c0ff", False),
    "M6":    ("#ff9900", False),
    "M7":    ("#9900cc", False),
    "pin":   ("#000000", True),
    "marked": ("#ff00ff", True),
    "wire":  ("#000000", True),
    "die":   ("#000000", False),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(styles)}

count = 0
with open(dump) as stream:
    for line in stream:
        fields = line.split()
        kind = fields[0]
        name = fields[5] if kind == "strap" else kind
        if name not in layers:
            sys.exit(f"layout_picture: unknown kind in line: {line.strip()}")
        if cells_only and kind == "strap":
            continue
        top.shapes(layers[name]).insert(db.DBox(*map(float, fields[1:5])))
        count += 1
if count == 0:
    sys.exit(f"layout_picture: {dump} holds no shapes")

# View
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
for index, (name, (color, filled)) in enumerate(styles.items()):
    node = lay.LayerPropertiesNode()
    node.source = f"{index + 1}/0"
    node.frame_color = int(color[1:], 16)
    node.fill_color = int(color[1:], 16)
    node.dither_pattern = 0 if filled else 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()

bbox = view.active_cellview().layout().top_cell().dbbox()
view.zoom_box(bbox.enlarged(1.0, 1.0))
height = int(width * (bbox.height() + 2) / (bbox.width() + 2))
view.save_image(png, width, height)
