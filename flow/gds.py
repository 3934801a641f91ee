#!/usr/bin/env python3
"""Streams the final DEF to GDS with the kit's cell layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def load_options(tech_file, lef_files):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    # The technology names its LEF files relative to the flow's own folder, so a DEF read from
    # anywhere else would lose its vias. Every LEF is given here with its full path instead.
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    options.lefdef_config = config
    return options


def copy_pins_to_drawing(layout, top):
    """Puts each pin shape of the top cell on its metal's drawing layer as well, so that the
    deck and the level above see metal there and not only a pin marker."""
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawing = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons):
            top.shapes(drawing).insert(shape)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--allow-empty", default="", help="cells without a layout, as a regex")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, load_options(args.tech, args.lef))
    top = layout.top_cell()

    # Cells from the LEF abstracts
    # Their abstract shapes are dropped and the layouts from the kit's GDS take their place.
    # Vias that the DEF defines keep the geometry that the reader made for them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    empty = []
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for instance in top.each_inst():
        cell = instance.cell
        if cell.is_empty() or cell.bbox().empty():
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        print(f"GDS: no layout for {len(set(empty))} cells, such as {sorted(set(empty))[:10]}")
        return 1

    # Cells that the GDS files bring but the design does not use
    used = {top.cell_index()}
    used.update(top.called_cells())
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used and cell.is_top():
            layout.delete_cell_rec(cell.cell_index())

    copy_pins_to_drawing(layout, top)
    layout.write(args.out)
    print(f"GDS: {args.out}, top cell {top.name}, {len(used) - 1} cells placed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
