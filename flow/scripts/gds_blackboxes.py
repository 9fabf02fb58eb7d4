#!/usr/bin/env python3
# Black boxes of a hand-off GDS

# Lists every cell of a level's GDS that holds no shape of its own and no
# child, and fails unless each is an expected black box (the kit's register
# files, whose views carry no layout). Writes the list beside the GDS.

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--expect", default="fakeregfile_*", help="name pattern of the allowed black boxes")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(options.gds)
    except Exception as error:
        print(f"blackboxes: FAIL {options.gds} can't be read: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        print(f"blackboxes: FAIL {options.gds} has {len(tops)} top cells")
        return 1

    # Count the places of each empty cell in the whole hierarchy
    top = layout.top_cell()
    empty = {}
    for cell in layout.each_cell():
        if cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes()):
            empty[cell.cell_index()] = cell.name
    places = {name: 0 for name in empty.values()}
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        index = iterator.inst_cell().cell_index()
        if index in empty:
            places[empty[index]] += 1
        iterator.next()

    unexpected = sorted(name for name in places if not fnmatch.fnmatch(name, options.expect))
    with open(options.output, "w") as handle:
        handle.write(f"# Cells of {tops[0]} that hold no layout, written by flow/scripts/gds_blackboxes.py\n")
        for name in sorted(places):
            handle.write(f"{name}\t{places[name]}\n")
    for name in sorted(places):
        print(f"blackboxes: {tops[0]} {name} {places[name]} places")
    if unexpected:
        print(f"blackboxes: FAIL {tops[0]} holds empty cells that are no register file: {' '.join(unexpected)}")
        return 1
    if not places:
        print(f"blackboxes: FAIL {tops[0]} holds no black box, yet its register files have no layout")
        return 1
    print(f"blackboxes: PASS {tops[0]}, {sum(places.values())} places of {len(places)} black boxes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
