"""A copy of a GDS with one more M5 shape, for the mask list's bad run."""
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
m5 = layout.layer(db.LayerInfo(50, 0))
box = top.bbox()
top.shapes(m5).insert(db.Box(box.left, box.bottom, box.left + 400, box.bottom + 400))
layout.write(sys.argv[2])
