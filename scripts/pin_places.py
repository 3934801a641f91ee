#!/usr/bin/env python3
"""Writes the layer, centre and size of every signal pin of a layout, for a floorplan that keeps them."""
import argparse
import re
import sys
from pathlib import Path

HEADER = "pin,layer,x_um,y_um,width_um,height_um"


def pin_places(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        raise ValueError("no UNITS or PINS section")
    scale = float(units.group(1))
    rows = []
    for entry in section.group(1).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place or place.group(3) != "N":
            raise ValueError(f"pin {name} is not one shape placed in N")
        layer, x0, y0, x1, y1 = shapes[0]
        x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
        x, y = int(place.group(1)), int(place.group(2))
        rows.append("%s,%s,%.3f,%.3f,%.3f,%.3f" % (
            name, layer, (x + (x0 + x1) / 2) / scale, (y + (y0 + y1) / 2) / scale,
            (x1 - x0) / scale, (y1 - y0) / scale))
    if not rows:
        raise ValueError("no signal pin")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout whose pins are kept")
    parser.add_argument("--out", required=True, help="CSV to write")
    arguments = parser.parse_args()
    try:
        rows = pin_places(Path(arguments.layout).read_text())
    except (OSError, ValueError) as error:
        print(f"PIN PLACES FAIL: {arguments.layout}: {error}")
        return 1
    note = f"# Written by scripts/pin_places.py from {arguments.layout}; not edited by hand"
    Path(arguments.out).write_text("\n".join([note, HEADER] + rows) + "\n")
    print(f"{len(rows)} pins written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
