"""Copy the top cell's pin shapes from datatype 16 to the drawing datatype 20, so that wires of the level above
reach them. Usage: gds_pins.py IN.gds OUT.gds"""
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != 16:
        continue
    drawing = layout.layer(info.layer, 20)
    shapes = top.shapes(index)
    top.shapes(drawing).insert(shapes)
    copied += shapes.size()
layout.write(target)
print(f"pin shapes copied to datatype 20: {copied}")
