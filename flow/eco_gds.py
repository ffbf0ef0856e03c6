"""Activ fill of the released GDS, copied into the GDS of a metal-only change."""

import argparse
import sys

import klayout.db as db

# Activ filler, the only fill below Metal1
ACTIV_FILL = (1, 22)

parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True)
parser.add_argument("--input", required=True, help="GDS of the change with its metal fill")
parser.add_argument("--top", required=True)
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

released = db.Layout()
released.read(arguments.released)
layout = db.Layout()
layout.read(arguments.input)
source = released.cell(arguments.top)
target = layout.cell(arguments.top)
if source is None or target is None:
    sys.exit(f"eco gds: no cell {arguments.top} in {arguments.released} or {arguments.input}")
if released.dbu != layout.dbu:
    sys.exit("eco gds: the two files have different database units")

# The fill is drawn in the top cell alone
source_index = released.find_layer(*ACTIV_FILL)
if source_index is None or source.shapes(source_index).is_empty():
    sys.exit(f"eco gds: {arguments.released} has no Activ fill in {arguments.top}")
target_index = layout.layer(*ACTIV_FILL)
if not target.begin_shapes_rec(target_index).at_end():
    sys.exit(f"eco gds: {arguments.input} already has Activ fill")
target.shapes(target_index).insert(source.shapes(source_index))

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(arguments.output, options)
print(f"eco gds: {source.shapes(source_index).size()} Activ fill shapes copied from {arguments.released}")
