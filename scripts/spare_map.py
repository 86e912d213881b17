import argparse
import json

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("geometry", help="JSON written by scripts/spare_list.py")
parser.add_argument("out", help="PNG")
parser.add_argument("--width", type=int, default=320, help="pixels")
args = parser.parse_args()

with open(args.geometry) as stream:
    geometry = json.load(stream)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(geometry["level"])
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
clusters = layout.layer(3, 0)
labels = layout.layer(4, 0)


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)


x0, y0, x1, y1 = geometry["die"]
width = x1 - x0
die = box(x0, y0, x1, y1)
frame_width = int(width * 0.005 / layout.dbu)
top.shapes(outline).insert(db.Region(die) - db.Region(die.enlarged(-frame_width, -frame_width)))
for macro in geometry["macros"]:
    top.shapes(macros).insert(box(*macro))

# CLUSTERS AND NUMBERS
# Markers and numbers scale with the outline's width, so that both levels
# read the same at the same picture width.
marker = width * 0.02
height = width * 0.045
font = db.TextGenerator.default_generator()
for cluster in geometry["clusters"]:
    x, y = cluster["x"], cluster["y"]
    top.shapes(clusters).insert(db.DPolygon.ellipse(db.DBox(x - marker, y - marker, x + marker, y + marker), 24)
                                .to_itype(layout.dbu))
    text = font.text(str(int(cluster["cluster"])), layout.dbu, 1.0)
    text.transform(db.ICplxTrans(height / font.dheight()))
    bounds = text.bbox()
    gap = marker + width * 0.012
    left = x + gap
    if left + bounds.width() * layout.dbu > x1:
        left = x - gap - bounds.width() * layout.dbu
    bottom = min(max(y - bounds.height() * layout.dbu / 2, y0 + width * 0.01), y1 - width * 0.01 - bounds.height() * layout.dbu)
    text.move(int(round(left / layout.dbu)) - bounds.left, int(round(bottom / layout.dbu)) - bounds.bottom)
    top.shapes(labels).insert(text)

# The level's name above the outline.
title = font.text(geometry["level"], layout.dbu, 1.0)
title.transform(db.ICplxTrans(height / font.dheight()))
title.move(int(round(x0 / layout.dbu)) - title.bbox().left, int(round((y1 + width * 0.02) / layout.dbu)) - title.bbox().bottom)
top.shapes(labels).insert(title)

# DRAWING
view = lay.LayoutView()
view.show_layout(layout, False)
view.add_missing_layers()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
styles = {(1, 0): ("#000000", 0), (2, 0): ("#b0b0b0", 1), (3, 0): ("#d01010", 0), (4, 0): ("#000000", 0)}
for layer in view.each_layer():
    colour, pattern = styles[(layer.source_layer, layer.source_datatype)]
    layer.fill_color = layer.frame_color = int(colour[1:], 16)
    layer.dither_pattern = pattern
    layer.width = 1
frame = db.DBox(x0 - width * 0.02, y0 - width * 0.02, x1 + width * 0.02, y1 + width * 0.09)
view.zoom_box(frame)
ratio = frame.height() / frame.width()
view.save_image(args.out, args.width, int(round(args.width * ratio)))
