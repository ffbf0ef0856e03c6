# Metal and Activ fill for the block's GDS, as floating shapes on the kit's filler datatypes
import argparse
import multiprocessing
import os
import sys
import tempfile
import time

import klayout.db as db

FILL_DATATYPE = 22
DRAWING = 0
PIN = 2

# Fill layers: drawn layer number, fill width range, keep-out from drawn shapes on the same layer,
# grid pitch and gap. The gap cuts the free area into pieces no wider than pitch - gap, which keeps
# the filler under its width limit and an empty 800 um window under the local maximum.
LAYERS = {
    "Activ": dict(layer=1, width=(1.0, 5.0), space=0.42, keepout=0.42, pitch=5.0, gap=1.6, macros=True),
    "Metal1": dict(layer=8, width=(1.0, 5.0), space=0.42, keepout=0.6, pitch=5.0, gap=1.0, macros=True),
    "Metal2": dict(layer=10, width=(1.0, 5.0), space=0.42, keepout=0.6, pitch=5.0, gap=1.0, macros=True),
    "Metal3": dict(layer=30, width=(1.0, 5.0), space=0.42, keepout=0.6, pitch=5.0, gap=1.0, macros=True),
    "Metal4": dict(layer=50, width=(1.0, 5.0), space=0.42, keepout=0.6, pitch=5.0, gap=1.0, macros=True),
    "Metal5": dict(layer=67, width=(1.0, 5.0), space=0.42, keepout=0.6, pitch=5.0, gap=1.0, macros=False),
    "TopMetal1": dict(layer=126, width=(5.0, 10.0), space=3.0, keepout=3.0, pitch=10.0, gap=3.0, macros=False),
}
CLEANUP_ROUNDS = 4

# Narrower gaps for one product's layer, by top cell. The derivative's Metal2 reached 34.96% against
# the kit's global minimum of 35% (rule M2.j) with the 1.0 um gap; 0.8 um pieces leave an empty
# 800 um window at 70.6% of fill, under the local maximum of 75%. The main product keeps 1.0 um, so
# its released GDS does not change.
TOP_GAPS = {"muskie_sync_512": {"Metal2": 0.8}}

# Activ filler keeps 1.1 um from Cont and GatPoly and 1.0 um from NWell. It never goes over a cell,
# so every cell and RAM outline is kept out by the larger of the two. Via cells are not kept out:
# the Activ fill then follows the placement alone, and a metal-only change leaves it as it was.
CELL_KEEPOUT = 1.1
CELL_PREFIXES = ("sg13g2_", "RM_IHPSG13")
EDGE_KEEPOUT = 1.0
GRID = 0.005


def microns(value, dbu):
    return int(round(value / dbu))


def cut_boxes(faults, margin, grid):
    boxes = db.Region()
    for pair in faults.each():
        box = pair.bbox().enlarged(margin, margin)
        boxes.insert(db.Box(box.left // grid * grid, box.bottom // grid * grid,
                            -(-box.right // grid) * grid, -(-box.top // grid) * grid))
    return boxes


def grid_lines(box, pitch, gap):
    lines = db.Region()
    x = box.left
    while x < box.right:
        lines.insert(db.Box(x, box.bottom, x + gap, box.top))
        x += pitch
    y = box.bottom
    while y < box.top:
        lines.insert(db.Box(box.left, y, box.right, y + gap))
        y += pitch
    return lines


def fill_layer(arguments):
    gds, top_name, name, output = arguments
    settings = dict(LAYERS[name])
    settings["gap"] = TOP_GAPS.get(top_name, {}).get(name, settings["gap"])
    start = time.time()
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    dbu = layout.dbu
    die = top.bbox()
    area = db.Region(die).sized(-microns(EDGE_KEEPOUT, dbu))

    # Keep-out
    blocked = db.Region()
    for datatype in (DRAWING, PIN):
        index = layout.find_layer(settings["layer"], datatype)
        if index is not None:
            blocked += db.Region(top.begin_shapes_rec(index))
    blocked = blocked.sized(microns(settings["keepout"], dbu))
    outlines = db.Region()
    for instance in top.each_inst():
        if (name == "Activ" and instance.cell.name.startswith(CELL_PREFIXES)) or \
                (settings["macros"] and instance.cell.name.startswith("RM_IHPSG13")):
            outlines.insert(instance.bbox())
    if name == "Activ":
        outlines = outlines.sized(microns(CELL_KEEPOUT, dbu))
    free = area - blocked - outlines

    # Pieces between the grid lines, without slivers under the minimum width
    pitch = microns(settings["pitch"], dbu)
    gap = microns(settings["gap"], dbu)
    pieces = free - grid_lines(die, pitch, gap)
    half_width = microns(settings["width"][0] / 2.0, dbu)
    pieces = pieces.sized(-half_width).sized(half_width) & pieces
    pieces.merge()

    # The opening leaves steps and notches that the kit's fill rules measure corner to corner.
    # Cut out a box on the drawing grid around every place that breaks the minimum width or space
    # and open again. Pieces that still break a rule after the last round are dropped whole.
    width = microns(settings["width"][0], dbu)
    space = microns(settings["space"], dbu)
    grid = microns(GRID, dbu)

    def faults_of(region):
        found = region.width_check(width, False, db.Region.Euclidian)
        found += region.space_check(space, False, db.Region.Euclidian)
        return found

    for attempt in range(CLEANUP_ROUNDS):
        faults = faults_of(pieces)
        if faults.is_empty():
            break
        pieces -= cut_boxes(faults, half_width, grid)
        pieces = pieces.sized(-half_width).sized(half_width) & pieces
        pieces.merge()
    faults = faults_of(pieces)
    if not faults.is_empty():
        pieces -= pieces.interacting(cut_boxes(faults, 0, grid))
        faults = faults_of(pieces)
    if not faults.is_empty():
        raise RuntimeError(f"fill: {name} still has {faults.count()} width or space faults")
    off_grid = pieces.grid_check(grid, grid)
    if not off_grid.is_empty():
        raise RuntimeError(f"fill: {name} has {off_grid.count()} vertices off the {GRID} um grid")

    result = db.Layout()
    result.dbu = dbu
    cell = result.create_cell(top_name)
    cell.shapes(result.layer(settings["layer"], FILL_DATATYPE)).insert(pieces)
    result.write(output)
    fraction = pieces.area() / db.Region(die).area()
    return name, pieces.count(), fraction, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="add floating fill to the top cell of a GDS")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layers", nargs="+", choices=list(LAYERS), default=list(LAYERS))
    arguments = parser.parse_args()

    with tempfile.TemporaryDirectory(dir=os.path.dirname(os.path.abspath(arguments.output))) as work:
        jobs = [(arguments.input, arguments.top, name, os.path.join(work, name + ".gds")) for name in arguments.layers]
        with multiprocessing.Pool(arguments.threads) as pool:
            results = pool.map(fill_layer, jobs)
        for name, count, fraction, seconds in results:
            print(f"fill: {name} {count} shapes, {100 * fraction:.1f}% of the die, {seconds:.0f} s")

        layout = db.Layout()
        layout.read(arguments.input)
        top = layout.cell(arguments.top)
        if top is None or len(layout.top_cells()) != 1:
            sys.exit(f"fill: {arguments.input} has no single top cell {arguments.top}")
        for job in jobs:
            part = db.Layout()
            part.read(job[3])
            source = part.cell(arguments.top)
            for index in part.layer_indexes():
                info = part.get_info(index)
                top.shapes(layout.layer(info.layer, info.datatype)).insert(source.shapes(index))
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(arguments.output, options)


if __name__ == "__main__":
    main()
