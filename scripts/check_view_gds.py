"""GDS of the hand-off views: one top cell, the product's (DESIGN_TOP), on the settings' die, with the expected layers."""

import os
import sys

import klayout.db as db

TOP = os.environ.get("DESIGN_TOP", "muskie_sync")

# Layers of the routed block, as GDS layer and datatype
EXPECTED = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (14, 0): "pSD", (16, 0): "DigiBnd",
    (25, 0): "SRAM", (31, 0): "NWell", (63, 0): "TEXT", (99, 31): "Recog.diode",
    (8, 0): "Metal1", (8, 2): "Metal1.pin", (8, 25): "Metal1.text", (8, 29): "Metal1.res",
    (19, 0): "Via1",
    (10, 0): "Metal2", (10, 2): "Metal2.pin", (10, 25): "Metal2.text", (10, 29): "Metal2.res",
    (29, 0): "Via2",
    (30, 0): "Metal3", (30, 2): "Metal3.pin", (30, 25): "Metal3.text", (30, 29): "Metal3.res",
    (49, 0): "Via3",
    (50, 0): "Metal4", (50, 2): "Metal4.pin", (50, 25): "Metal4.text",
    (66, 0): "Via4",
    (67, 0): "Metal5",
    (125, 0): "TopVia1",
    (126, 0): "TopMetal1", (126, 2): "TopMetal1.pin", (126, 25): "TopMetal1.text",
    (189, 4): "prBoundary",
}

# Metal fill may be added to the top cell later
FILL = {
    (1, 22): "Activ.filler", (5, 22): "GatPoly.filler",
    (8, 22): "Metal1.filler", (10, 22): "Metal2.filler", (30, 22): "Metal3.filler",
    (50, 22): "Metal4.filler", (67, 22): "Metal5.filler",
    (126, 22): "TopMetal1.filler", (134, 22): "TopMetal2.filler",
}


def fail(text):
    print(f"view_gds: FAIL, {text}")
    sys.exit(1)


def name(key):
    return f"{key[0]}/{key[1]} ({EXPECTED.get(key) or FILL.get(key) or 'not a layer of the block'})"


# The die of the settings comes as one argument, "WIDTH HEIGHT" in um
if len(sys.argv) != 3:
    fail("give the GDS file and the die of the settings")
path = sys.argv[1]
try:
    frozen_die = tuple(float(value) for value in sys.argv[2].split())
except ValueError:
    frozen_die = ()
if len(frozen_die) != 2 or min(frozen_die) <= 0:
    fail(f"no die from the settings: {sys.argv[2].strip() or 'nothing given'}")
layout = db.Layout()
try:
    layout.read(path)
except Exception as error:
    fail(f"cannot read {path}: {error}")

faults = []

tops = [cell.name for cell in layout.top_cells()]
if tops != [TOP]:
    faults.append(f"top cells {', '.join(tops) or 'none'}, where {TOP} alone is expected")
top = layout.cell(TOP)
if top is None:
    fail(f"no cell {TOP} in {path}")

# Outline in database units, so that rounding cannot hide a step of one grid point
box = top.bbox()
die = db.Box(0, 0, round(frozen_die[0] / layout.dbu), round(frozen_die[1] / layout.dbu))
if box != die:
    faults.append(f"bounding box {top.dbbox()} um, the frozen die is (0,0;{frozen_die[0]:.2f},{frozen_die[1]:.2f}) um")

held = set()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not top.begin_shapes_rec(index).at_end():
        held.add((info.layer, info.datatype))
for key in sorted(set(EXPECTED) - held):
    faults.append(f"layer {name(key)} is missing")
for key in sorted(held - set(EXPECTED) - set(FILL)):
    faults.append(f"layer {name(key)} is unexpected")

for fault in faults:
    print(f"view_gds: {fault}")
if faults:
    fail(f"{path} has {len(faults)} faults")
fill = sorted(held & set(FILL))
print(f"view_gds: PASS, {path}: top cell {TOP} alone, {frozen_die[0]:.2f} x {frozen_die[1]:.2f} um,"
      f" {len(held & set(EXPECTED))} expected layers, fill on {len(fill)} layers")
