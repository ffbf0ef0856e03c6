"""Base layers of two GDS files: every layer below Metal1, fill included, must be the same."""

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers that a metal-only change may redraw, by the kit's names
ROUTING = re.compile(r"^(Metal[1-5]|Via[1-4]|TopVia[12]|TopMetal[12])$")
LABELS = ("pin", "text", "label")


def kit_layers(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        match = re.match(r"^(\d+)/(\d+)", source or "")
        if name and match:
            names[(int(match.group(1)), int(match.group(2)))] = name
    if not names:
        raise RuntimeError(f"no layers named in {path}")
    return names


def compared(name):
    layer, _, purpose = name.partition(".")
    return not ROUTING.match(layer) and purpose not in LABELS and layer != "TEXT"


def used_layers(layout, top):
    found = {}
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
    return found


def main():
    parser = argparse.ArgumentParser(description="compare the layers below Metal1 of two GDS files")
    parser.add_argument("--kit-layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--top", required=True)
    parser.add_argument("released")
    parser.add_argument("changed")
    arguments = parser.parse_args()
    start = time.time()

    names = kit_layers(arguments.kit_layers)
    layouts = []
    for path in (arguments.released, arguments.changed):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(arguments.top)
        if top is None:
            sys.exit(f"check_base_layers: FAIL, no cell {arguments.top} in {path}")
        layouts.append((path, layout, top))
    if layouts[0][1].dbu != layouts[1][1].dbu:
        sys.exit("check_base_layers: FAIL, the two files have different database units")

    used = [used_layers(layout, top) for _, layout, top in layouts]
    unnamed = sorted(pair for pair in set(used[0]) | set(used[1]) if pair not in names)
    if unnamed:
        sys.exit("check_base_layers: FAIL, layers the kit does not name: "
                 + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed))

    pairs = sorted(pair for pair in set(used[0]) | set(used[1]) if compared(names[pair]))
    skipped = sorted(pair for pair in set(used[0]) | set(used[1]) if pair not in pairs)
    print("check_base_layers: not compared: " + ", ".join(f"{names[pair]} {pair[0]}/{pair[1]}" for pair in skipped))
    if not pairs:
        sys.exit("check_base_layers: FAIL, no layer below Metal1 in either file")
    faults = 0
    store = db.DeepShapeStore()
    for pair in pairs:
        name = names[pair]
        regions = []
        for (path, layout, top), found in zip(layouts, used):
            if pair in found:
                regions.append(db.Region(top.begin_shapes_rec(found[pair]), store))
            else:
                regions.append(db.Region())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            count = difference.count()
            faults += 1
            box = difference.bbox()
            print(f"check_base_layers: {name} {pair[0]}/{pair[1]} differs: {count} shapes of difference "
                  f"within ({box.left * layouts[0][1].dbu:.3f} {box.bottom * layouts[0][1].dbu:.3f}) - "
                  f"({box.right * layouts[0][1].dbu:.3f} {box.top * layouts[0][1].dbu:.3f})")
        else:
            print(f"check_base_layers: {name} {pair[0]}/{pair[1]} equal ({regions[0].hier_count()} shapes in the hierarchy)")

    seconds = time.time() - start
    if faults:
        sys.exit(f"check_base_layers: FAIL, {faults} of {len(pairs)} layers below Metal1 differ between "
                 f"{arguments.released} and {arguments.changed} ({seconds:.0f} s)")
    print(f"check_base_layers: PASS, {len(pairs)} layers below Metal1 equal, fill included ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
