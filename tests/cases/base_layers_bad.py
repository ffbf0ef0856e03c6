# Bad case of the base-layer check: one Activ fill piece of the top cell moved 2 um to the right
import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell(sys.argv[3])
index = layout.find_layer(1, 22)
if top is None or index is None or top.shapes(index).is_empty():
    sys.exit(f"base_layers_bad: no Activ fill in the top cell of {sys.argv[1]}")
shape = next(iter(top.shapes(index).each()))
shape.transform(db.Trans(int(round(2.0 / layout.dbu)), 0))
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[2], options)
print(f"base_layers_bad: moved the Activ fill piece at {shape.bbox()} in {sys.argv[2]}")
