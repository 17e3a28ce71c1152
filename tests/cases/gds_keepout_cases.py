#!/usr/bin/env python3
"""Writes the GDS cases for check_gds_keepout.py into the folder given."""

import os
import sys

import klayout.db as db

# GDS layer numbers of the ASAP7 layer map
DIEAREA = db.LayerInfo(235, 0)
M3 = db.LayerInfo(30, 0)
M6 = db.LayerInfo(60, 0)

DIE = db.DBox(0.0, 0.0, 100.0, 140.0)


def write_case(path, die, shapes):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("keepout_case")
    if die:
        top.shapes(layout.layer(DIEAREA)).insert(DIE)
    # The wires sit in a child cell, so the check must look into instances.
    child = layout.create_cell("keepout_wires")
    for info, box in shapes:
        child.shapes(layout.layer(info)).insert(box)
    top.insert(db.DCellInstArray(child.cell_index(), db.DTrans()))
    layout.write(path)


out = sys.argv[1]
os.makedirs(out, exist_ok=True)

# clean: an M6 wire across the keep-out and an M3 wire that ends on its west edge
write_case(os.path.join(out, "clean.gds"), True,
           [(M6, db.DBox(80.0, 135.0, 100.0, 135.1)), (M3, db.DBox(80.0, 130.0, 88.0, 130.1))])

# bad_m3: the same M3 wire runs 0.5 um into the keep-out
write_case(os.path.join(out, "bad_m3.gds"), True,
           [(M6, db.DBox(80.0, 135.0, 100.0, 135.1)), (M3, db.DBox(80.0, 130.0, 88.5, 130.1))])

# no_die: the clean wires without a die outline
write_case(os.path.join(out, "no_die.gds"), False, [(M6, db.DBox(80.0, 135.0, 100.0, 135.1))])
