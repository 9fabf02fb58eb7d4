#!/usr/bin/env python3
# Faulty GDS files for the black-box check

# Writes a top with an empty cell that is no register file, and a top whose
# register file has been given nothing at all.

import sys

import klayout.db as db


def write(path, children):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("iod_top")
    top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000))
    for name in children:
        child = layout.create_cell(name)
        top.insert(db.CellInstArray(child.cell_index(), db.Trans(0, 0)))
    layout.write(path)


folder = sys.argv[1]
write(f"{folder}/stray_empty.gds", ["fakeregfile_128x64", "lost_macro"])
write(f"{folder}/no_blackbox.gds", [])
