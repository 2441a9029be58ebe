"""Small GDS with shapes on removed layers, for the layer census"""

import sys

import klayout.db as db

# Draw one M7 wire, which may stay, and one M8 wire and one V7 cut, which may not
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("census_bad")
top.shapes(layout.layer(70, 0)).insert(db.Box(0, 0, 4000, 400))
top.shapes(layout.layer(80, 0)).insert(db.Box(0, 0, 400, 4000))
top.shapes(layout.layer(75, 0)).insert(db.Box(0, 0, 400, 400))
layout.write(sys.argv[1])
print(f"layer_census_bad: wrote {sys.argv[1]}")
