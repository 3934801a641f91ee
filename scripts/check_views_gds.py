#!/usr/bin/env python3
"""Compares the hand-off GDS with the abstract."""
import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db


class GdsError(Exception):
    pass


def read_lef(path):
    """Macro name, size, outline polygon and pin rectangles ({pin: [(layer, x0, y0, x1, y1)]}), in um."""
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    tokens = text.replace(";", " ; ").split()
    macro = None
    size = None
    outline = None
    pins = defaultdict(list)
    pin = None
    layer = None
    in_obs = False
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            if macro is not None:
                raise GdsError(f"{path} has more than one macro")
            macro = tokens[index + 1]
        elif token == "SIZE":
            size = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif token == "PIN":
            pin = tokens[index + 1]
            index += 1
        elif token == "OBS":
            in_obs = True
        elif token == "END" and index + 1 < len(tokens) and pin is not None and tokens[index + 1] == pin:
            pin = None
            index += 1
        elif token == "LAYER":
            layer = tokens[index + 1]
        elif token == "RECT" and pin is not None:
            values = [float(value) for value in tokens[index + 1:index + 5]]
            pins[pin].append((layer, *values))
            index += 4
        elif token == "POLYGON" and in_obs and layer == "OVERLAP":
            end = tokens.index(";", index)
            values = [float(value) for value in tokens[index + 1:end]]
            outline = list(zip(values[0::2], values[1::2]))
            index = end
        index += 1
    if macro is None or size is None:
        raise GdsError(f"{path} has no macro with a size")
    if outline is None:
        raise GdsError(f"{path} gives no OVERLAP polygon")
    if not pins:
        raise GdsError(f"{path} has no pins")
    return macro, size, outline, pins


def read_layer_map(tech_path):
    with open(tech_path) as handle:
        maps = re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", handle.read())
    layers = {}
    for entry in re.findall(r"'([^']+)'", "".join(maps)):
        name, numbers = (part.strip() for part in entry.split(":"))
        layer, datatype = (int(value) for value in numbers.split("/"))
        layers[name] = (layer, datatype)
    if not layers:
        raise GdsError(f"{tech_path} has no layer map")
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt), for its layer map")
    parser.add_argument("--top-layer", required=True, help="the block's top metal, such as M7")
    args = parser.parse_args()

    try:
        macro, size, outline, pins = read_lef(args.lef)
        layers = read_layer_map(args.tech)
        layout = db.Layout()
        layout.read(args.gds)
        if len(layout.top_cells()) != 1:
            raise GdsError(f"{args.gds} has {len(layout.top_cells())} top cells")
        top = layout.top_cell()
        if top.name != macro:
            raise GdsError(f"the GDS's top cell is {top.name}, the abstract's macro {macro}")
        dbu = layout.dbu

        def to_dbu(value):
            return round(value / dbu)

        def index_of(name):
            if name not in layers:
                raise GdsError(f"the layer map has no {name}")
            return layout.find_layer(*layers[name])
    except (GdsError, OSError, RuntimeError) as error:
        print(f"VIEWS GDS FAIL: {error}")
        return 1

    faults = []

    # Outline
    lef_outline = db.Polygon([db.Point(to_dbu(x), to_dbu(y)) for x, y in outline])
    outline_index = index_of("DIEAREA")
    drawn = [] if outline_index is None else [shape.polygon for shape in top.shapes(outline_index).each()]
    if len(drawn) != 1:
        faults.append(f"the GDS has {len(drawn)} outline shapes on DIEAREA, not one")
    elif (db.Region(drawn[0]) ^ db.Region(lef_outline)).area() != 0:
        faults.append(f"the GDS outline {drawn[0]} differs from the abstract's {lef_outline}")
    box = db.Box(0, 0, to_dbu(size[0]), to_dbu(size[1]))
    if lef_outline.bbox() != box:
        faults.append(f"the abstract's SIZE {size} is not the box of its outline")
    print(f"outline: {len(outline)} corners, {size[0]} x {size[1]} um")

    # Pin shapes
    lef_shapes = defaultdict(set)
    for pin, rects in pins.items():
        for layer, x0, y0, x1, y1 in rects:
            lef_shapes[layer].add((pin, db.Box(to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1))))
    pin_layers = sorted({name[:-4] for name in layers if name.endswith(".PIN")})
    matched = 0
    for layer in pin_layers:
        index = index_of(f"{layer}.PIN")
        gds_boxes = set()
        if index is not None:
            for shape in top.shapes(index).each():
                polygon = shape.polygon
                if not polygon.is_box():
                    faults.append(f"a pin shape on {layer} is no rectangle: {polygon}")
                gds_boxes.add(polygon.bbox())
        lef_boxes = {shape for _, shape in lef_shapes.get(layer, set())}
        for pin, shape in sorted(lef_shapes.get(layer, set()), key=lambda item: item[0]):
            if shape in gds_boxes:
                matched += 1
            else:
                faults.append(f"pin {pin}: no GDS pin shape on {layer} at {shape}")
        for shape in sorted(gds_boxes - lef_boxes, key=str):
            faults.append(f"GDS pin shape on {layer} at {shape} is not in the abstract")

    # Labels
    labelled = set()
    for layer in pin_layers:
        index = index_of(f"{layer}.LABEL")
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            inside = [pin for pin, box in lef_shapes.get(layer, set())
                      if pin == text.string and box.contains(text.trans.disp.to_p())]
            if inside:
                labelled.add(text.string)
            elif text.string in pins:
                faults.append(f"label {text.string} on {layer} lies outside its pin's shapes")
            else:
                faults.append(f"label {text.string} on {layer} names no pin of the abstract")
    for pin in sorted(set(pins) - labelled):
        faults.append(f"pin {pin} has no label")
    print(f"pins: {len(pins)} pins, {matched} of {sum(len(shapes) for shapes in lef_shapes.values())} shapes "
          f"found in the GDS, {len(labelled)} labelled")

    # Nothing in the notch, nothing above the top layer
    notch = db.Region(box) - db.Region(lef_outline)
    top_level = int(args.top_layer.lstrip("M"))
    stray = []
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if index is None or name in ("DIEAREA", "BOUNDARY"):
            continue
        match = re.fullmatch(r"([MV])(\d+)(\..*)?", name)
        above = match is not None and (int(match.group(2)) > top_level or
                                       (match.group(1) == "V" and int(match.group(2)) >= top_level))
        if above:
            count = sum(1 for _ in top.begin_shapes_rec(index).each())
            if count:
                stray.append(f"{count} shapes on {name}, above {args.top_layer}")
        for part in notch.each():
            iterator = top.begin_shapes_rec_overlapping(index, part.bbox().enlarged(-1, -1))
            count = sum(1 for _ in iterator.each())
            if count:
                stray.append(f"{count} shapes on {name} in the notch")
    faults += stray
    print(f"notch: {notch.area() * dbu * dbu:.1f} um2 checked on {len(layers)} layers")

    if faults:
        for fault in faults[:30]:
            print(f"  {fault}")
        print(f"VIEWS GDS FAIL: {len(faults)} differences between {args.gds} and {args.lef}")
        return 1
    print(f"VIEWS GDS PASS: outline, {matched} pin shapes and {len(labelled)} labels agree; the notch is empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
