#!/usr/bin/env python3
"""Writes a small GDS for the tests of the layer comparison: a row of one cell with M2 wiring."""
import argparse

import klayout.db as db

SITE = 0.054
CELL_WIDTH = 4 * SITE
CELL_HEIGHT = 0.270
ROW = 6


def draw_cell(layout):
    cell = layout.create_cell("TESTINV")

    def box(layer, x0, y0, x1, y1):
        cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    box((1, 0), 0, CELL_HEIGHT / 2, CELL_WIDTH, CELL_HEIGHT)
    for row in range(10):
        box((2, 0), 0, 0.0135 + row * 0.027 - 0.004, CELL_WIDTH, 0.0135 + row * 0.027 + 0.004)
    for gate in range(4):
        centre = SITE / 2 + gate * SITE
        box((7, 0), centre - 0.008, 0, centre + 0.008, CELL_HEIGHT)
    box((11, 0), 0.027, 0.036, 0.189, 0.099)
    box((11, 0), 0.027, 0.171, 0.189, 0.234)
    box((19, 0), 0.099, 0.063, 0.117, 0.207)
    cell.shapes(layout.layer(19, 251)).insert(db.DText("A", db.DTrans(0.108, 0.135)))
    box((100, 0), 0, 0, CELL_WIDTH, CELL_HEIGHT)
    return cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--add-m2-wire", action="store_true")
    parser.add_argument("--move-cell", type=int, help="index of the cell in the row to move right")
    parser.add_argument("--dx", type=float, default=SITE)
    parser.add_argument("--rename-label", action="store_true", help="the first cell's pin text reads B")
    parser.add_argument("--as-array", action="store_true", help="the row as an array of pairs of cells")
    parser.add_argument("--dbu", type=float, default=0.00025)
    parser.add_argument("--wider", action="store_true", help="outline one site wider")
    parser.add_argument("--empty", action="store_true", help="top cell without shapes or cells")
    parser.add_argument("--second-top", action="store_true")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = args.dbu
    top = layout.create_cell("block")
    if not args.empty:
        cell = draw_cell(layout)

        # Row of cells
        if args.as_array:
            pair = layout.create_cell("PAIR")
            for index in range(2):
                pair.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(index * CELL_WIDTH, 0)))
            top.insert(db.DCellInstArray(pair.cell_index(), db.DTrans(), db.DVector(2 * CELL_WIDTH, 0),
                                         db.DVector(0, CELL_HEIGHT), ROW // 2, 1))
        for index in range(0 if args.as_array else ROW):
            x = index * CELL_WIDTH + (args.dx if index == args.move_cell else 0)
            top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0)))
        if args.rename_label:
            renamed = layout.create_cell("TESTINV_B")
            renamed.copy_shapes(cell)
            renamed.shapes(layout.layer(19, 251)).clear()
            renamed.shapes(layout.layer(19, 251)).insert(db.DText("B", db.DTrans(0.108, 0.135)))
            first = next(instance for instance in top.each_inst() if instance.dcplx_trans.disp.x == 0)
            first.cell_index = renamed.cell_index()

        # Wiring and outline
        m2 = layout.layer(20, 0)
        v1 = layout.layer(21, 0)
        top.shapes(m2).insert(db.DBox(0, 0.126, ROW * CELL_WIDTH, 0.144))
        for index in range(ROW):
            x = index * CELL_WIDTH + 0.099
            top.shapes(v1).insert(db.DBox(x, 0.126, x + 0.018, 0.144))
        if args.add_m2_wire:
            top.shapes(m2).insert(db.DBox(0, 0.396, 1.0, 0.414))
        width = ROW * CELL_WIDTH + (SITE if args.wider else 0)
        top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, width, 2 * CELL_HEIGHT))
    if args.second_top:
        other = layout.create_cell("stray")
        other.shapes(layout.layer(20, 0)).insert(db.DBox(0, 0, 0.1, 0.1))
    layout.write(args.out)


if __name__ == "__main__":
    main()
