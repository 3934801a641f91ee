#!/usr/bin/env python3
"""Compares two GDS files layer by layer and lists the masks that differ."""
import argparse
import csv
import fnmatch
import re
import resource
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


class CompareError(Exception):
    pass


def read_layer_names(path):
    """{(layer, datatype): name} from a KLayout layer properties file, with the number prefix
    that the kit puts in front of each name ("19 / 0  M1 drawing") taken off."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer names from {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", properties.findtext("source") or "")
        if source is None:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", properties.findtext("name") or "").strip()
        if name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise CompareError(f"{path} names no layer")
    return names


def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        listed = ", ".join(cell.name for cell in tops[:5])
        raise CompareError(f"{path} has {len(tops)} top cells ({listed}), not one")
    top = tops[0]
    if top.bbox().empty():
        raise CompareError(f"the top cell {top.name} of {path} is empty")
    return layout, top


def placements(layout, top):
    """How often each cell below the top is placed, arrays included."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return counts


def shape_count(layout, counts, index):
    if index is None:
        return 0
    return sum(count * layout.cell(cell).shapes(index).size() for cell, count in counts.items())


def text_count(layout, counts, index):
    if index is None:
        return 0
    return sum(count * sum(1 for _ in layout.cell(cell).shapes(index).each(db.Shapes.STexts))
               for cell, count in counts.items())


def flat_texts(layout, top, index):
    texts = Counter()
    if index is None:
        return texts
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def xor_area(before, after, key, tile_um, threads):
    """Area of the XOR of one layer, computed tile by tile on the flattened shapes."""
    processor = db.TilingProcessor()
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.dbu = before[0].dbu
    for name, (layout, top) in (("before", before), ("after", after)):
        index = layout.find_layer(*key)
        if index is None:
            processor.input(name, db.Region())
        else:
            processor.input(name, top.begin_shapes_rec(index))
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, before ^ after)")
    processor.execute("layer XOR")
    return difference.area()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layer-names", required=True, help="KLayout layer properties file (.lyp)")
    parser.add_argument("--masks", required=True, help="CSV of every layer and whether it differs")
    parser.add_argument("--unchanged", default="",
                        help="comma list of layer names or L/D that must not differ, glob patterns allowed")
    parser.add_argument("--tile-um", type=float, default=20.0)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    try:
        names = read_layer_names(args.layer_names)
        before = read_gds(args.before)
        after = read_gds(args.after)
    except CompareError as error:
        print(f"GDS COMPARE FAIL: {error}")
        return 1
    faults = []

    # Top cells
    if before[0].dbu != after[0].dbu:
        print(f"GDS COMPARE FAIL: database units {before[0].dbu} and {after[0].dbu} differ")
        return 1
    dbu = before[0].dbu
    print(f"before: {args.before}, top cell {before[1].name}")
    print(f"after:  {args.after}, top cell {after[1].name}")
    boxes = [top.dbbox() for _, top in (before, after)]
    if boxes[0] != boxes[1]:
        faults.append(f"the top cells' bounding boxes differ: {boxes[0]} and {boxes[1]}")
    print(f"bounding box: {boxes[0]}" + ("" if boxes[0] == boxes[1] else f" before, {boxes[1]} after"))

    # Layers of either file
    keys = set()
    for layout, _ in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    counts = [placements(layout, top) for layout, top in (before, after)]

    def label(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    # Layer by layer
    rows = []
    width = max([len(label(key)) for key in keys] + [10])
    for key in sorted(keys):
        indexes = [layout.find_layer(*key) for layout, _ in (before, after)]
        shapes = [shape_count(layout, count, index)
                  for (layout, _), count, index in zip((before, after), counts, indexes)]
        area = xor_area(before, after, key, args.tile_um, args.threads) * dbu * dbu
        texts = 0
        if any(text_count(layout, count, index)
               for (layout, _), count, index in zip((before, after), counts, indexes)):
            flat = [flat_texts(layout, top, index) for (layout, top), index in zip((before, after), indexes)]
            texts = sum(((flat[0] - flat[1]) + (flat[1] - flat[0])).values())
        differs = area > 0 or texts > 0
        rows.append((key, label(key), shapes, area, texts, differs))
        verdict = f"differs, XOR {area:.6g} um2" if differs else "same"
        if texts:
            verdict += f", {texts} texts differ"
        print(f"{label(key):<{width}}  {key[0]:>3}/{key[1]:<3}  {shapes[0]:>9} {shapes[1]:>9}  {verdict}",
              flush=True)

    # Mask list
    with open(args.masks, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layer", "layer_datatype", "differs", "xor_area_um2",
                         "shapes_before", "shapes_after", "texts_differing"])
        for key, name, shapes, area, texts, differs in rows:
            writer.writerow([name, f"{key[0]}/{key[1]}", "yes" if differs else "no", f"{area:.6f}",
                             shapes[0], shapes[1], texts])

    # Layers that must stay
    patterns = [pattern.strip() for pattern in args.unchanged.split(",") if pattern.strip()]
    for pattern in patterns:
        matched = [row for row in rows if fnmatch.fnmatchcase(row[1], pattern)
                   or fnmatch.fnmatchcase(f"{row[0][0]}/{row[0][1]}", pattern)]
        if not matched:
            faults.append(f"no layer in either file is named {pattern}")
        for key, name, _, area, texts, differs in matched:
            if differs:
                faults.append(f"{name} ({key[0]}/{key[1]}) must not change and differs "
                              f"(XOR {area:.6g} um2, {texts} texts)")
    faults = list(dict.fromkeys(faults))

    changed = [name for _, name, _, _, _, differs in rows if differs]
    usage = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"{len(rows)} layers compared in {time.time() - start:.0f} s, peak memory {usage:.0f} MB")
    print(f"changed masks: {', '.join(changed) if changed else 'none'}")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        more = f" (and {len(faults) - 1} more faults)" if len(faults) > 1 else ""
        print(f"GDS COMPARE FAIL: {faults[0]}{more}")
        return 1
    held = f"the layers of {len(patterns)} unchanged patterns are identical" if patterns else "no layer must stay"
    print(f"GDS COMPARE PASS: {held}, {len(changed)} of {len(rows)} layers differ "
          f"({', '.join(changed) if changed else 'none'})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        print(f"GDS COMPARE FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
