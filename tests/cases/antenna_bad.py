# Bad case of the strict antenna check: an inverter whose input carries a bare Metal1 plate of
# 200 um2 (0.5 x 400 um), over 800 times its gate area, with no diode on the net
import os
import sys

import klayout.db as db

kit_gds = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
kit = db.Layout()
kit.read(kit_gds)

layout = db.Layout()
layout.dbu = kit.dbu
top = layout.create_cell("antenna_bad")
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(kit.cell("sg13g2_inv_1"))
top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))

# Input pin A on Metal1, found by its label
metal1 = layout.layer(8, 0)
label = None
for label_layer in (layout.find_layer(8, 2), layout.find_layer(8, 25)):
    if label_layer is None:
        continue
    for shape in inverter.shapes(label_layer).each():
        if shape.is_text() and shape.text_string == "A":
            label = shape.text_pos
if label is None:
    sys.exit("antenna_bad: no label A on sg13g2_inv_1")
if not any(shape.polygon.inside(label) for shape in inverter.shapes(metal1).each() if shape.is_polygon() or shape.is_box()):
    sys.exit("antenna_bad: no Metal1 shape under the label A")

# Plate from the pin to the left, narrow enough to miss the supply rails
half_width = int(0.25 / layout.dbu)
length = int(400.0 / layout.dbu)
top.shapes(metal1).insert(db.Box(label.x - length, label.y - half_width, label.x, label.y + half_width))
layout.write(sys.argv[1])
print(f"antenna_bad: wrote {sys.argv[1]}")
