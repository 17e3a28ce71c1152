#!/usr/bin/env python3
"""Fails when a GDS holds any M1 to M5 shape in the die's north-east keep-out."""

import argparse
import os

import klayout.db as db

from check_gds_layers import CheckError, kit_folder, lyt_layers, plural, read_gds, run

KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]


def layer_numbers(kit):
    source = os.path.join(kit, "KLayout", "asap7.lyt")
    numbers = {}
    for name, number in lyt_layers(source):
        numbers.setdefault(name, set()).add(number)
    missing = [name for name in KEEPOUT_LAYERS + ["DIEAREA"] if name not in numbers]
    if missing:
        raise CheckError(f"layers {' '.join(missing)} not found in {source}")
    return numbers


# The die is the outline that the DEF reader draws on the DIEAREA layer of the top cell.
def die_box(layout, top, numbers):
    boxes = []
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).layer in numbers["DIEAREA"]:
            boxes += [shape.bbox() for shape in top.shapes(layer_index).each()]
    if len(boxes) != 1:
        raise CheckError(f"{plural(len(boxes), 'die outline')} in the top cell {top.name}, expected 1")
    return boxes[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--size", type=float, required=True, help="keep-out width and height in um")
    parser.add_argument("--kit", default=None, help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    options = parser.parse_args()

    numbers = layer_numbers(kit_folder(options.kit))
    layout = read_gds(options.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{plural(len(tops), 'top cell')} in {options.gds}, expected 1")
    top = tops[0]

    die = die_box(layout, top, numbers)
    size = int(round(options.size / layout.dbu))
    keepout = db.Box(die.right - size, die.top - size, die.right, die.top)
    print(f"GDS: {options.gds}, top cell {top.name}, die {die.to_dtype(layout.dbu)}")
    print(f"keep-out {keepout.to_dtype(layout.dbu)}")

    # Every datatype counts, and shapes inside cell instances too. A shape that only touches the
    # keep-out's edge is outside it.
    failures = 0
    for name in KEEPOUT_LAYERS:
        region = db.Region()
        for layer_index in layout.layer_indexes():
            if layout.get_info(layer_index).layer in numbers[name]:
                region += db.Region(top.begin_shapes_rec_touching(layer_index, keepout))
        inside = region & db.Region(keepout)
        if inside.is_empty():
            print(f"PASS  {name}: no shape in the keep-out")
            continue
        failures += 1
        first = inside.bbox().to_dtype(layout.dbu)
        print(f"FAIL  {name}: {plural(inside.count(), 'shape')} in the keep-out, within {first}")

    if failures:
        print(f"check-gds-keepout: {plural(failures, 'layer')} with shapes in the keep-out")
        return 1
    print("check-gds-keepout: no M1 to M5 shape in the keep-out")
    return 0


if __name__ == "__main__":
    run(main, "check-gds-keepout")
