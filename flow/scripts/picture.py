# ===========================================================================
# picture.py : PNG of a placed layout through KLayout
# ===========================================================================
import os
import sys

import klayout.db as db
import klayout.lay as lay

boxes, image = sys.argv[1], sys.argv[2]

# ---------------------------------------------------------------------------
# picture layout
# ---------------------------------------------------------------------------
# Instances, M6 and M7 straps and pins come as boxes by kind, which draw far
# more clearly at this scale than the cells' own geometry.
styles = {
    "die": (0xffffff, 0x202020, 1),
    "cell": (0xa8b8d8, 0xa8b8d8, 0),
    "register": (0x4a70b8, 0x4a70b8, 0),
    "tap": (0xd0d0d0, 0xd0d0d0, 0),
    "macro": (0xe8a040, 0x804000, 0),
    "strap": (0xf0c8c8, 0xf0c8c8, 0),
    "pin": (0x108010, 0x108010, 0),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
with open(boxes) as file:
    for line in file:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(number) for number in numbers)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
die = top.dbbox()

# ---------------------------------------------------------------------------
# image
# ---------------------------------------------------------------------------
scratch = image + ".oas"
layout.write(scratch)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(scratch, True)
os.remove(scratch)
properties = ["<?xml version=\"1.0\" encoding=\"utf-8\"?>", "<layer-properties>"]
for index, (fill, frame, pattern) in enumerate(styles.values()):
    properties.append(
        f"<properties><frame-color>#{frame:06x}</frame-color><fill-color>#{fill:06x}</fill-color>"
        f"<dither-pattern>I{pattern}</dither-pattern><visible>true</visible>"
        f"<source>{index + 1}/0@1</source></properties>")
properties.append("</layer-properties>")
with open(scratch + ".lyp", "w") as file:
    file.write("\n".join(properties))
view.load_layer_props(scratch + ".lyp")
os.remove(scratch + ".lyp")
view.max_hier()
view.zoom_fit()
scale = min(1200 / die.width(), 900 / die.height())
view.save_image(image, int(scale * die.width()), int(scale * die.height()))
