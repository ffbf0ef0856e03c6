"""GDS of the routed block: the final DEF with the kit's cell and RAM layouts."""

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology of the kit (.lyt)")
parser.add_argument("--map", required=True, help="layer map of the kit")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="cell and RAM layouts")
parser.add_argument("--top", required=True)
parser.add_argument("--banned-layer", type=int, action="append", default=[],
                    help="GDS layer number that must stay empty")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# DEF with absolute LEF paths, so the vias come through wherever the DEF lies
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = args.map
lefdef.lef_files = args.lef
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# Cell abstracts from LEF are emptied and filled from the layouts. Via cells stay as the DEF made them.
masters = set()
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        masters.add(cell.name)
        cell.clear()
for path in args.gds:
    layout.read(path)

empty = sorted(name for name in masters if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
if empty:
    sys.exit(f"gds: no layout for {', '.join(empty)}")

# Only the design's own tree is written
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

for number in args.banned_layer:
    for index in result.layer_indexes():
        info = result.get_info(index)
        if info.layer == number and not result_top.begin_shapes_rec(index).at_end():
            sys.exit(f"gds: shapes on layer {info.layer}/{info.datatype}, which the block must leave free")

# No timestamps, so that a rebuild gives the same file byte for byte
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(args.output, options)
print(f"gds: {args.output} with {len(masters)} cell layouts from {len(args.gds)} files")
