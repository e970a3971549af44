#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

DBU = 0.00025
ACTIVE = (11, 0)
GATE = (7, 0)
M1 = (19, 0)
V1 = (21, 0)
M2 = (20, 0)
UNNAMED = (31, 0)


def box(layout, cell, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def build(change=None):
    """A top cell with two instances of one cell and a wire, with one change."""
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("mask_case")
    cell = layout.create_cell("case_cell")

    # the cell
    active_right = 0.270 if change == "base" else 0.216
    box(layout, cell, ACTIVE, 0.0, 0.081, active_right, 0.189)
    box(layout, cell, GATE, 0.081, 0.0, 0.099, 0.270)
    box(layout, cell, M1, 0.027, 0.108, 0.189, 0.126)

    # two instances and their wire
    second_x = 0.594 if change == "moved" else 0.540
    for x in (0.0, second_x):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))
    box(layout, top, V1, 0.090, 0.108, 0.108, 0.126)
    box(layout, top, V1, 0.630, 0.108, 0.648, 0.126)
    box(layout, top, M2, 0.072, 0.108, 0.666, 0.126)
    if change == "metal":
        via = layout.create_cell("case_via12")
        for layer in (M1, V1, M2):
            box(layout, via, layer, -0.009, -0.009, 0.009, 0.009)
        top.insert(db.DCellInstArray(via.cell_index(), db.DTrans(0.099, 0.225)))
        box(layout, top, M2, 0.072, 0.216, 0.666, 0.234)
    if change == "unnamed":
        box(layout, top, UNNAMED, 0.0, 0.0, 0.270, 0.270)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Writes small GDS pairs for the mask-layer comparison.")
    parser.add_argument("--out", required=True, help="folder for the GDS files")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, change in (("reference", None), ("identical", None), ("metal", "metal"), ("base", "base"),
                         ("moved", "moved"), ("unnamed", "unnamed")):
        build(change).write(os.path.join(args.out, f"{name}.gds"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
