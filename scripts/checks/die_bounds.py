"""Holds every layer of a stream file inside the die that the layout database gives."""
import sys

import klayout.db as db

path, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
layout = db.Layout()
layout.read(path)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"error: {path} has {len(tops)} top cells")
top = tops[0]

# Each layer's extent, cells and macros included.
layers = 0
outside = 0
for index in layout.layer_indexes():
    box = top.dbbox_per_layer(index)
    if box.empty():
        continue
    layers += 1
    if box.left < 0 or box.bottom < 0 or box.right > width + 1e-6 or box.top > height + 1e-6:
        outside += 1
        print(f"  outside: layer {layout.get_info(index)} spans {box}")
if layers == 0:
    sys.exit(f"error: {path} has no shapes")
print(f"{top.name}: {layers} layers in the stream file, {outside} reaching outside (0 0) ({width} {height})")
sys.exit(1 if outside else 0)
