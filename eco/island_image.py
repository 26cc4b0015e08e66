"""Picture of the layout with its spare-cell islands marked in red, and the spares that a
metal-only change uses in blue.

    $PYTHON_EXE eco/island_image.py LAYOUT.gds islands.json OUT.png
"""
import json
import sys

import klayout.db as db
import klayout.lay as lay

MARK_LAYER = 250
USED_LAYER = 251
MARK_MARGIN = 8.0  # um round each island's cells, so that it shows at 1000 pixels

gds, islands_file, out = sys.argv[1:4]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.load_layout(gds, True)
layout = view.active_cellview().layout()
top = layout.top_cell()

islands = json.load(open(islands_file))["islands"]
if not islands:
    sys.exit(f"{islands_file} lists no islands")
marker = layout.layer(db.LayerInfo(MARK_LAYER, 0))
for island in islands:
    xs = [cell["x"] for cell in island["cells"]] + [cell["x"] + cell["width"] for cell in island["cells"]]
    ys = [cell["y"] for cell in island["cells"]] + [cell["y"] + cell["height"] for cell in island["cells"]]
    top.shapes(marker).insert(db.DBox(min(xs) - MARK_MARGIN, min(ys) - MARK_MARGIN,
                                      max(xs) + MARK_MARGIN, max(ys) + MARK_MARGIN))

used = layout.layer(db.LayerInfo(USED_LAYER, 0))
used_count = 0
for island in islands:
    for cell in island["cells"]:
        if "used" in cell:
            used_count += 1
            top.shapes(used).insert(db.DBox(cell["x"] - MARK_MARGIN / 2, cell["y"] - MARK_MARGIN / 2,
                                            cell["x"] + cell["width"] + MARK_MARGIN / 2,
                                            cell["y"] + cell["height"] + MARK_MARGIN / 2))

view.add_missing_layers()
view.max_hier()
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    colour = {MARK_LAYER: 0xd01010, USED_LAYER: 0x1030e0}.get(properties.source_layer)
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    layers.next()
view.zoom_fit()
view.save_image(out, 1000, 667)
print(f"image: {out}, {len(islands)} islands and {used_count} used spares marked")
